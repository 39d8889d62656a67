// Four-state reset check: no control output is unknown once both resets have acted
`timescale 1ns/1ps

module reset_xcheck_tb;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;

  logic hdr_in_valid;
  logic hdr_in_ready;
  logic [511:0] hdr_in_data;
  logic [5:0] hdr_in_type;
  logic hdr_out_valid;
  logic hdr_out_ready;
  logic [511:0] hdr_out_data;
  logic meta_out_valid;
  logic meta_out_ready;
  logic [255:0] meta_out_data;
  logic cfg_req;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  int errors = 0;
  int checked = 0;
  // +chains: scan chains are stitched, so scan_out is the last register of a chain (data, not control)
  bit chains;

  issue_unit dut (.*);

  always #0.5714 core_clk = ~core_clk;
  always #5.0 cfg_clk = ~cfg_clk;

  // Data inputs stay unknown throughout, so only the design's own resets can make the controls known
  initial begin
    chains = $test$plusargs("chains");
    hdr_in_valid = 1'b0;
    hdr_in_data = 'x;
    hdr_in_type = 'x;
    hdr_out_ready = 1'b1;
    meta_out_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;

    #3.3;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #60;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #60;

    repeat (200) begin
      @(negedge core_clk);
      check_core();
    end
    repeat (10) begin
      @(negedge cfg_clk);
      check_cfg();
    end

    $display("reset_xcheck: %0d samples, %0d unknown", checked, errors);
    if (errors == 0 && checked > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  task automatic check_core();
    checked++;
    if ($isunknown(hdr_in_ready) || $isunknown(hdr_out_valid) || $isunknown(meta_out_valid)) begin
      errors++;
      if (errors < 10)
        $display("unknown control at %0t: hdr_in_ready=%b hdr_out_valid=%b meta_out_valid=%b",
                 $time, hdr_in_ready, hdr_out_valid, meta_out_valid);
    end
  endtask

  task automatic check_cfg();
    checked++;
    if ($isunknown(cfg_ack) || (!chains && $isunknown(scan_out))) begin
      errors++;
      if (errors < 10)
        $display("unknown control at %0t: cfg_ack=%b scan_out=%b", $time, cfg_ack, scan_out);
    end
  endtask

endmodule

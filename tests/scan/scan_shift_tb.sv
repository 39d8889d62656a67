// Scan shift through every chain of a netlist: each scan output must repeat its input stream after a fixed delay
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CYCLES = 1400;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic hdr_in_valid = 1'b0;
  logic hdr_in_ready;
  logic [511:0] hdr_in_data = '0;
  logic [5:0] hdr_in_type = '0;
  logic hdr_out_valid;
  logic hdr_out_ready = 1'b0;
  logic [511:0] hdr_out_data;
  logic meta_out_valid;
  logic meta_out_ready = 1'b0;
  logic [255:0] meta_out_data;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  bit sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int expected_flops;
  int total;
  int errors;
  int seed = 7;

  issue_unit dut (.*);

  // Shift at 100 MHz on both clocks, in phase, as the shift mode defines
  always #5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  initial begin
    if (!$value$plusargs("flops=%d", expected_flops)) begin
      $display("SCAN FAIL: no +flops= given");
      $finish;
    end
    void'($urandom(seed));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(0, 1);
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge core_clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
    end

    total = 0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);
    $display("scan: %0d flops found on %0d chains, %0d scan flops in the netlist", total, CHAINS, expected_flops);
    if (total != expected_flops)
      errors++;
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  // The delay d and polarity under which the output repeats the input from cycle d on. The output is
  // sampled just after the edge that the input met, so a chain of n flops shows a delay of n - 1.
  task automatic check_chain(int chain);
    int found = -1;
    int polarity = 0;
    for (int delay = 0; delay < CYCLES - 200 && found < 0; delay++) begin
      for (int invert = 0; invert < 2 && found < 0; invert++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++)
          if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert[0]))
            match = 1'b0;
        if (match) begin
          found = delay;
          polarity = invert;
        end
      end
    end
    if (found < 0) begin
      $display("chain %0d: output never repeats the input stream", chain);
      errors++;
    end else begin
      $display("chain %0d: %0d flops, %s", chain, found + 1, polarity ? "inverted" : "true");
      total += found + 1;
    end
  endtask

endmodule

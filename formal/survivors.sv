// Invariants behind the mutants that no test can catch, on the whole unit
module survivors (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         cfg_clk,
  input logic         cfg_rst_n,
  input logic         hdr_in_valid,
  input logic [511:0] hdr_in_data,
  input logic [5:0]   hdr_in_type,
  input logic         hdr_out_ready,
  input logic         meta_out_ready,
  input logic         cfg_req,
  input logic         cfg_write,
  input logic [15:0]  cfg_addr,
  input logic [31:0]  cfg_wdata,
  input logic         test_mode,
  input logic [8:0]   scan_in
);
  logic       write_valid, contexts_empty, running, turn;
  logic [1:0] context_ready;
  logic       staged, staged_second, staged_context, issue_valid, issue_context;
  logic [1:0] handed;
  logic       lookup_due;

  // Probes and cut points come from prep.ys. Both clocks are free inputs (multiclock), and the
  // SRAM outputs, stall, mask-table hold, run bit, compare flags and store access are free in
  // every step.
  issue_unit dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .hdr_in_valid(hdr_in_valid), .hdr_in_ready(), .hdr_in_data(hdr_in_data), .hdr_in_type(hdr_in_type),
    .hdr_out_valid(), .hdr_out_ready(hdr_out_ready), .hdr_out_data(),
    .meta_out_valid(), .meta_out_ready(meta_out_ready), .meta_out_data(),
    .cfg_req(cfg_req), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(), .cfg_rdata(), .scan_en(1'b0), .test_mode(test_mode), .scan_in(scan_in), .scan_out(),
    .write_valid_probe(write_valid), .contexts_empty_probe(contexts_empty), .running_probe(running),
    .turn_probe(turn), .context_ready_probe(context_ready),
    .staged_probe(staged), .staged_second_probe(staged_second), .staged_context_probe(staged_context),
    .issue_valid_probe(issue_valid), .issue_context_probe(issue_context), .handed_probe(handed),
    .lookup_due_probe(lookup_due)
  );

  // Start in reset
  logic [2:0] age = 3'd0;
  always @(posedge core_clk)
    if (age != 3'd7)
      age <= age + 3'd1;
  always @(*)
    if (age < 3'd5)
      assume (!core_rst_n && !test_mode);

  // context 0 between its first and second beat loads
  logic partial = 1'b0;
  always @(posedge core_clk)
    if (staged && staged_context == 1'b0)
      partial <= !staged_second;

  logic lookup_last = 1'b0;
  always @(posedge core_clk)
    lookup_last <= lookup_due;

  // Each REACH_ variant asserts that its state never occurs, and must fail.
  always @(*) begin
    if (age == 3'd7) begin
`ifdef REACH_WRITE_BACK
      // a write-back with a context loaded
      assert (!(write_valid && !contexts_empty));
`elsif REACH_RUN_TURN0
      // fetch running context 0 with context 1 ready
      assert (!(running && turn == 1'b0 && context_ready[1]));
`elsif REACH_RUN_TURN1
      // fetch running context 1 with context 0 ready
      assert (!(running && turn == 1'b1 && context_ready[0]));
`elsif REACH_PARTIAL_ISSUE
      // a context-1 bundle in the issue register while context 0 waits for its second beat
      assert (!(partial && issue_valid && issue_context == 1'b1));
`elsif REACH_PARTIAL_HANDED
      // context 1 handed to the output while context 0 waits for its second beat
      assert (!(partial && handed[1]));
`elsif REACH_SECOND_BEAT
      // the second beat of context 0 staged after its first
      assert (!(partial && staged && staged_second && staged_context == 1'b0));
`else
      // seed 2, mutant 12: idle without !write_valid
      assert (!(write_valid && contexts_empty));
      // seed 1, mutant 98: idle_skip without !running
      assert (!(running && context_ready[turn]));
      // seed 4, mutant 109: context 0's high bytes loaded with the first beat too
      if (partial) begin
        assert (!(issue_valid && issue_context == 1'b0));
        assert (!handed[0]);
      end
      // assumed by capture.sv
      assert (!(lookup_last && lookup_due));
`endif
    end
  end
endmodule

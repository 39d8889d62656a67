// Seed 3, mutant 97: access_data loaded in every core cycle except the capture cycle
module capture (
  input logic        core_clk,
  input logic        cfg_clk,
  input logic        core_reset_pin,
  input logic        cfg_reset_pin,
  input logic        cfg_req,
  input logic        cfg_write,
  input logic [15:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        lookup_due,
  input logic [63:0] store_read_half,
  input logic [63:0] mask_read_half,
  input logic [20:0] entry_read,
  input logic        issue,
  input logic        stall,
  input logic        header_sent,
  input logic        nested_control,
  input logic        invalid_entry,
  input logic        idle
);
  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_ACCESS = 2'd1;

  // resets, each changing at its own clock
  logic core_reset, cfg_reset;
  always @(posedge core_clk)
    core_reset <= core_reset_pin;
  always @(posedge cfg_clk)
    cfg_reset <= cfg_reset_pin;

  logic [1:0]  core_state;
  logic        request_sync;
  logic [31:0] wdata_q, staging;
  logic [63:0] access_data;

  config_port dut (
    .cfg_clock(cfg_clk), .cfg_reset(cfg_reset), .core_clock(core_clk), .core_reset(core_reset),
    .cfg_req(cfg_req), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(), .cfg_rdata(),
    .lookup_due(lookup_due), .store_access(), .store_write(), .store_bundle(), .store_half(),
    .store_data(), .store_read_half(store_read_half), .mask_access(), .mask_write(), .mask_row(),
    .mask_half(), .mask_read_half(mask_read_half), .entry_access(), .entry_write(), .entry_index(),
    .entry_data(), .entry_read(entry_read), .run_next(), .issue(issue), .stall(stall),
    .header_sent(header_sent), .nested_control(nested_control), .invalid_entry(invalid_entry),
    .idle(idle),
    .core_state_probe(core_state), .request_sync_probe(request_sync), .wdata_q_probe(wdata_q),
    .staging_probe(staging), .access_data_probe(access_data)
  );

  // edges, seen in global time
  (* gclk *) logic global_clock;
  logic core_clk_last = 1'b0;
  logic cfg_clk_last = 1'b0;
  always @(posedge global_clock) begin
    core_clk_last <= core_clk;
    cfg_clk_last <= cfg_clk;
  end
  logic core_rise, cfg_rise;
  assign core_rise = core_clk && !core_clk_last;
  assign cfg_rise = cfg_clk && !cfg_clk_last;

  // Both clocks are free (multiclock) except for this bound. The interface gives 8.75 core
  // cycles a cfg_clk cycle; the proof fails at one.
  logic [1:0] core_rises = 2'd0;
  always @(posedge global_clock)
    if (cfg_rise)
      core_rises <= 2'd0;
    else if (core_rise && core_rises != 2'd2)
      core_rises <= core_rises + 2'd1;
  always @(*)
    if (cfg_rise)
      assume (core_rises == 2'd2);

  // A lookup is due only in the cycle after a first beat, never in two cycles in a row
  // (asserted in survivors.sv). Without this bound an entry access could wait forever.
  logic lookup_last = 1'b0;
  always @(posedge core_clk)
    lookup_last <= lookup_due;
  always @(*)
    assume (!(lookup_last && lookup_due));

  // Start in reset. After that the core reset is free, but the register-port reset stays low:
  // during an odd store write that the core has already seen, it clears the staging register,
  // and the interface leaves the half that the access writes undefined until the host writes
  // both of its words again.
  logic [1:0] cfg_age = 2'd0;
  logic [1:0] core_age = 2'd0;
  always @(posedge cfg_clk)
    if (cfg_age != 2'd3)
      cfg_age <= cfg_age + 2'd1;
  always @(posedge core_clk)
    if (cfg_age == 2'd3 && core_age != 2'd3)
      core_age <= core_age + 2'd1;
  logic started;
  assign started = core_age == 2'd3;
  always @(*) begin
    if (!started)
      assume (cfg_reset_pin && core_reset_pin);
    else
      assume (!cfg_reset_pin);
  end

  // the mutant's register, used only in the access state
  logic [63:0] mutant_data;
  always @(posedge core_clk)
    if (!((core_state == CORE_IDLE) && request_sync))
      mutant_data <= {wdata_q, staging};

  // Each REACH_ variant asserts that its state never occurs, and must fail.
  always @(*) begin
    if (started) begin
`ifdef REACH_ACCESS_AFTER_RESET
      // an access in the first cycles after a core reset that met a request
      assert (!(core_state == CORE_ACCESS && request_sync && core_reset_seen));
`elsif REACH_BLOCKED
      // an entry-table access that waits a cycle for a lookup
      assert (!(core_state == CORE_ACCESS && access_waited));
`elsif REACH_DIFFERENT
      // the mutant's register apart from access_data
      assert (mutant_data == access_data);
`else
      if (core_state == CORE_ACCESS)
        assert (mutant_data == access_data);
`endif
    end
  end

  // states for the reach tasks
  logic core_reset_seen = 1'b0;
  logic access_waited = 1'b0;
  always @(posedge core_clk) begin
    if (started && core_reset && request_sync)
      core_reset_seen <= 1'b1;
    access_waited <= core_state == CORE_ACCESS && !core_reset;
  end
endmodule

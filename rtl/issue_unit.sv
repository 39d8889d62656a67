// Issue unit of the packet-header engine
module issue_unit
  import issue_pkg::*;
#(
  parameter int WINDOW_BYTES = 112
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // header input
  input  logic         hdr_in_valid,
  output logic         hdr_in_ready,
  input  logic [511:0] hdr_in_data,
  input  logic [5:0]   hdr_in_type,

  // header output
  output logic         hdr_out_valid,
  input  logic         hdr_out_ready,
  output logic [511:0] hdr_out_data,

  // metadata output
  output logic         meta_out_valid,
  input  logic         meta_out_ready,
  output logic [255:0] meta_out_data,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan inputs are connected when the chains are stitched after synthesis.
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int GROUPS = (WINDOW_BYTES + 7) / 8;

  // resets
  logic core_reset;
  logic cfg_reset;

  reset_sync u_core_reset (
    .clock(core_clk),
    .reset_n(core_rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  reset_sync u_cfg_reset (
    .clock(cfg_clk),
    .reset_n(cfg_rst_n),
    .test_mode(test_mode),
    .reset(cfg_reset)
  );

  assign scan_out = 9'b0;

  // fetch and issue
  logic                              fetch_valid;
  logic [BUNDLE_USED-1:0]            fetch_bundle;
  logic [8:0]                        fetch_address;
  logic                              fetch_context;
  logic                              fetch_last;
  logic                              consumed;
  logic                              issue;
  logic                              stall;
  logic                              mask_hold;
  logic                              nested_control;
  logic                              running;

  logic                              issue_valid;
  logic                              issue_context;
  logic [8:0]                        issue_address;
  logic [6:0]                        issue_offset0;
  logic [3:0]                        issue_enables0;
  logic [6:0]                        issue_offset1;
  logic [3:0]                        issue_enables1;
  logic [BUNDLE_USED-1:CONTROL_BASE] issue_control;
  logic [WINDOW_BYTES-1:0]           read_mask;
  logic [READ_BYTES*8-1:0]           select_low;
  logic [READ_BYTES*GROUPS-1:0]      select_high;
  logic [2*READ_SLOTS-1:0]           read_length;

  logic                              execute_valid;
  logic                              execute_context;
  logic [CONTROL_BASE-1:MODIFY_BASE] execute_fields;
  logic [2:0]                        execute_flags;

  logic                              write_valid;
  logic                              write_context;
  logic                              write_last;

  // contexts and lookup
  logic [1:0]                        context_ready;
  logic [1:0]                        context_start;
  logic [1:0]                        context_skip;
  logic [1:0]                        handed;
  logic [1:0]                        context_release;
  logic                              contexts_empty;
  logic                              lookup_due;
  logic [5:0]                        lookup_type;
  logic                              lookup_context;
  logic                              lookup_return;
  logic                              lookup_return_context;
  logic [10:0]                       entry_tag;

  // register port
  logic                              store_access;
  logic                              store_write;
  logic [8:0]                        store_bundle;
  logic                              store_half;
  logic [63:0]                       store_data;
  logic [63:0]                       store_read_half;
  logic                              mask_access;
  logic                              mask_write;
  logic [7:0]                        mask_row;
  logic                              mask_half;
  logic [63:0]                       mask_read_half;
  logic                              entry_access;
  logic                              entry_write;
  logic [5:0]                        entry_index;
  logic [20:0]                       entry_data;
  logic [20:0]                       entry_read;
  logic                              run_next;
  logic                              header_sent;

  assign mask_hold = mask_access;

  fetch u_fetch (
    .clock(core_clk),
    .reset(core_reset),
    .fetch_valid(fetch_valid),
    .fetch_bundle(fetch_bundle),
    .fetch_address(fetch_address),
    .fetch_context(fetch_context),
    .fetch_last(fetch_last),
    .consumed(consumed),
    .issue(issue),
    .issue_address(issue_address),
    .issue_control(issue_control[CONTROL_BASE +: 2]),
    .issue_flag_select(issue_control[FLAG_SELECT_BASE +: 3]),
    .issue_target(issue_control[TARGET_BASE +: 9]),
    .execute_flags(execute_flags),
    .nested_control(nested_control),
    .running(running),
    .context_ready(context_ready),
    .context_start(context_start),
    .context_skip(context_skip),
    .lookup_due(lookup_due),
    .lookup_type(lookup_type),
    .lookup_context(lookup_context),
    .lookup_return(lookup_return),
    .lookup_return_context(lookup_return_context),
    .entry_tag(entry_tag),
    .store_access(store_access),
    .store_write(store_write),
    .store_bundle(store_bundle),
    .store_half(store_half),
    .store_data(store_data),
    .store_read_half(store_read_half),
    .entry_access(entry_access),
    .entry_write(entry_write),
    .entry_index(entry_index),
    .entry_data(entry_data),
    .entry_read(entry_read)
  );

  issue_register #(
    .WINDOW_BYTES(WINDOW_BYTES)
  ) u_issue_register (
    .clock(core_clk),
    .reset(core_reset),
    .fetch_valid(fetch_valid),
    .fetch_bundle(fetch_bundle),
    .fetch_address(fetch_address),
    .fetch_context(fetch_context),
    .fetch_last(fetch_last),
    .stall(stall),
    .mask_hold(mask_hold),
    .issue(issue),
    .consumed(consumed),
    .issue_valid(issue_valid),
    .issue_context(issue_context),
    .issue_address(issue_address),
    .issue_offset0(issue_offset0),
    .issue_enables0(issue_enables0),
    .issue_offset1(issue_offset1),
    .issue_enables1(issue_enables1),
    .issue_control(issue_control),
    .read_mask(read_mask),
    .select_low(select_low),
    .select_high(select_high),
    .read_length(read_length),
    .execute_valid(execute_valid),
    .execute_context(execute_context),
    .execute_fields(execute_fields),
    .write_valid(write_valid),
    .write_context(write_context),
    .write_last(write_last)
  );

  byte_interlock #(
    .WINDOW_BYTES(WINDOW_BYTES)
  ) u_byte_interlock (
    .clock(core_clk),
    .consumed(consumed),
    .fetch_context(fetch_context),
    .issue_valid(issue_valid),
    .issue_context(issue_context),
    .read_mask(read_mask),
    .offset0(issue_offset0),
    .enables0(issue_enables0),
    .offset1(issue_offset1),
    .enables1(issue_enables1),
    .execute_valid(execute_valid),
    .execute_context(execute_context),
    .write_valid(write_valid),
    .stall(stall)
  );

  // datapath
  logic [8*WINDOW_BYTES-1:0] context0;
  logic [8*WINDOW_BYTES-1:0] context1;
  logic [32*READ_SLOTS-1:0]  values;
  logic [127:0]              row_words;
  logic [31:0]               result0;
  logic [31:0]               result1;
  logic [31:0]               write_result0;
  logic [31:0]               write_result1;
  logic [6:0]                write_offset0;
  logic [6:0]                write_offset1;
  logic [3:0]                write_enables0;
  logic [3:0]                write_enables1;
  logic [WINDOW_BYTES-1:0]   byte_write;
  logic [8*WINDOW_BYTES-1:0] byte_data;

  read_crossbar #(
    .WINDOW_BYTES(WINDOW_BYTES)
  ) u_read_crossbar (
    .clock(core_clk),
    .context0(context0),
    .context1(context1),
    .issue_context(issue_context),
    .select_low(select_low),
    .select_high(select_high),
    .read_length(read_length),
    .values(values)
  );

  mask_table u_mask_table (
    .clock(core_clk),
    .issue_valid(issue_valid),
    .issue_row(issue_control[ROW_BASE +: 8]),
    .row_words(row_words),
    .port_access(mask_access),
    .port_write(mask_write),
    .port_row(mask_row),
    .port_half(mask_half),
    .port_data(store_data),
    .port_read_half(mask_read_half)
  );

  compare_slot u_compare0 (
    .value(values[31:0]),
    .row_words(row_words),
    .word_select(execute_fields[SELECT_BASE +: SELECT_FIELD]),
    .flag(execute_flags[0])
  );

  compare_slot u_compare1 (
    .value(values[63:32]),
    .row_words(row_words),
    .word_select(execute_fields[SELECT_BASE+SELECT_FIELD +: SELECT_FIELD]),
    .flag(execute_flags[1])
  );

  compare_slot u_compare2 (
    .value(values[95:64]),
    .row_words(row_words),
    .word_select(execute_fields[SELECT_BASE+2*SELECT_FIELD +: SELECT_FIELD]),
    .flag(execute_flags[2])
  );

  modify_slot u_modify0 (
    .clock(core_clk),
    .values(values),
    .row_words(row_words),
    .word_select(execute_fields[SELECT_BASE+3*SELECT_FIELD +: SELECT_FIELD]),
    .fields(execute_fields[MODIFY_BASE +: MODIFY_FIELD]),
    .result(result0),
    .write_result(write_result0),
    .write_offset(write_offset0),
    .write_enables(write_enables0)
  );

  modify_slot u_modify1 (
    .clock(core_clk),
    .values(values),
    .row_words(row_words),
    .word_select(execute_fields[SELECT_BASE+4*SELECT_FIELD +: SELECT_FIELD]),
    .fields(execute_fields[MODIFY_BASE+MODIFY_FIELD +: MODIFY_FIELD]),
    .result(result1),
    .write_result(write_result1),
    .write_offset(write_offset1),
    .write_enables(write_enables1)
  );

  write_crossbar #(
    .WINDOW_BYTES(WINDOW_BYTES)
  ) u_write_crossbar (
    .result0(write_result0),
    .offset0(write_offset0),
    .enables0(write_enables0),
    .result1(write_result1),
    .offset1(write_offset1),
    .enables1(write_enables1),
    .byte_write(byte_write),
    .byte_data(byte_data)
  );

  // header contexts and output
  logic [1:0] meta_done;
  logic [1:0] meta_finish_ready;
  logic [1:0] meta_finish_stalled;
  logic       header_busy;
  logic       meta_busy;

  header_buffer #(
    .WINDOW_BYTES(WINDOW_BYTES)
  ) u_header_buffer (
    .clock(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .hdr_in_valid(hdr_in_valid),
    .hdr_in_ready(hdr_in_ready),
    .hdr_in_data(hdr_in_data),
    .hdr_in_type(hdr_in_type),
    .run_next(run_next),
    .lookup_due(lookup_due),
    .lookup_type(lookup_type),
    .lookup_context(lookup_context),
    .context_ready(context_ready),
    .context_start(context_start),
    .context_skip(context_skip),
    .handover(write_valid && write_last),
    .handover_context(write_context),
    .handed(handed),
    .context_release(context_release),
    .contexts_empty(contexts_empty),
    .write_valid(write_valid),
    .write_context(write_context),
    .byte_write(byte_write),
    .byte_data(byte_data),
    .context0(context0),
    .context1(context1),
    .hdr_out_ready(hdr_out_ready),
    .hdr_out_valid(hdr_out_valid),
    .hdr_out_data(hdr_out_data),
    .meta_out_ready(meta_out_ready),
    .meta_done(meta_done),
    .meta_finish_ready(meta_finish_ready),
    .meta_finish_stalled(meta_finish_stalled),
    .header_sent(header_sent),
    .header_busy(header_busy)
  );

  metadata u_metadata (
    .clock(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .lookup_return(lookup_return),
    .lookup_return_context(lookup_return_context),
    .entry_tag(entry_tag),
    .execute_fields(execute_fields[META_BASE +: META_WRITES*META_FIELD]),
    .values(values),
    .result0(result0),
    .result1(result1),
    .row_word3(row_words[127:96]),
    .flags(execute_flags),
    .write_valid(write_valid),
    .write_context(write_context),
    .handed(handed),
    .context_release(context_release),
    .meta_out_ready(meta_out_ready),
    .meta_out_valid(meta_out_valid),
    .meta_out_data(meta_out_data),
    .meta_done(meta_done),
    .meta_finish_ready(meta_finish_ready),
    .meta_finish_stalled(meta_finish_stalled),
    .meta_busy(meta_busy)
  );

  // register port
  logic idle;

  assign idle = contexts_empty && !header_busy && !meta_busy
             && !running && !fetch_valid && !issue_valid && !execute_valid && !write_valid;

  config_port u_config_port (
    .cfg_clock(cfg_clk),
    .cfg_reset(cfg_reset),
    .core_clock(core_clk),
    .core_reset(core_reset),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .lookup_due(lookup_due),
    .store_access(store_access),
    .store_write(store_write),
    .store_bundle(store_bundle),
    .store_half(store_half),
    .store_data(store_data),
    .store_read_half(store_read_half),
    .mask_access(mask_access),
    .mask_write(mask_write),
    .mask_row(mask_row),
    .mask_half(mask_half),
    .mask_read_half(mask_read_half),
    .entry_access(entry_access),
    .entry_write(entry_write),
    .entry_index(entry_index),
    .entry_data(entry_data),
    .entry_read(entry_read),
    .run_next(run_next),
    .issue(issue),
    .stall(stall),
    .header_sent(header_sent),
    .nested_control(nested_control),
    .invalid_entry(|context_skip),
    .idle(idle)
  );

endmodule

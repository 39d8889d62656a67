// Header buffer: input staging, loader, the two header contexts, their state
// and the header output path. Windows load into contexts 0, 1, 0 and so on.
// A context is ready once its second beat is written, is handed to the output
// after its program ends (or at once for a type without a valid entry), and is
// empty again when both output paths have copied it. Bytes sit in groups of
// eight behind one clock gate each, so a load or a write-back clocks only the
// groups that it touches.
module header_buffer #(
  parameter int WINDOW_BYTES = 128
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      scan_en,

  // header input
  input  logic                      hdr_in_valid,
  output logic                      hdr_in_ready,
  input  logic [511:0]              hdr_in_data,
  input  logic [5:0]                hdr_in_type,
  input  logic                      run_next,

  // entry lookup
  output logic                      lookup_due,
  output logic [5:0]                lookup_type,
  output logic                      lookup_context,

  // context state
  output logic [1:0]                context_ready,
  input  logic [1:0]                context_start,
  input  logic [1:0]                context_skip,
  input  logic                      handover,
  input  logic                      handover_context,
  output logic [1:0]                handed,
  output logic [1:0]                context_release,
  output logic                      contexts_empty,

  // write-back
  input  logic                      write_valid,
  input  logic                      write_context,
  input  logic [WINDOW_BYTES-1:0]   byte_write,
  input  logic [8*WINDOW_BYTES-1:0] byte_data,

  // read crossbar
  output logic [8*WINDOW_BYTES-1:0] context0,
  output logic [8*WINDOW_BYTES-1:0] context1,

  // header output
  input  logic                      hdr_out_ready,
  output logic                      hdr_out_valid,
  output logic [511:0]              hdr_out_data,
  input  logic                      meta_out_ready,
  input  logic [1:0]                meta_done,
  input  logic [1:0]                meta_finish_ready,
  input  logic [1:0]                meta_finish_stalled,
  output logic                      header_sent,
  output logic                      header_busy
);

  localparam int GROUPS = (WINDOW_BYTES + 7) / 8;

  // input beats
  logic         accept;
  logic         second_beat;
  logic         load_context;
  logic         staged;
  logic         staged_second;
  logic         staged_context;
  logic [511:0] stage_data;
  logic [5:0]   stage_type;
  logic         stage_clock;

  assign accept = hdr_in_valid && hdr_in_ready;

  clock_gate u_stage_gate (
    .clock(clock),
    .enable(hdr_in_ready || reset),
    .scan_en(scan_en),
    .gated_clock(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= hdr_in_data;
    stage_type <= hdr_in_type;
  end

  always_ff @(posedge clock) begin
    staged_second <= second_beat;
    staged_context <= load_context;
  end

  assign lookup_due = staged && !staged_second;
  assign lookup_type = stage_type;
  assign lookup_context = staged_context;

  // context state
  logic [1:0] empty;
  logic [1:0] empty_next;
  logic [1:0] header_done;
  logic [1:0] header_finish_ready;
  logic [1:0] header_finish_stalled;
  logic [1:0] header_finish;
  logic [1:0] meta_finish;

  assign header_finish = hdr_out_ready ? header_finish_ready : header_finish_stalled;
  assign meta_finish = meta_out_ready ? meta_finish_ready : meta_finish_stalled;

  for (genvar index = 0; index < 2; index++) begin : gen_state
    logic first_load;
    logic ready;
    logic given;

    assign first_load = accept && !second_beat && (load_context == 1'(index));
    assign context_release[index] = handed[index]
                                 && (header_done[index] || header_finish[index])
                                 && (meta_done[index] || meta_finish[index]);
    assign empty_next[index] = (empty[index] && !first_load) || context_release[index];

    always_ff @(posedge clock) begin
      if (reset) begin
        ready <= 1'b0;
        given <= 1'b0;
      end else begin
        if (staged && staged_second && (staged_context == 1'(index))) begin
          ready <= 1'b1;
        end else if (context_start[index] || context_skip[index]) begin
          ready <= 1'b0;
        end
        if (context_skip[index] || (handover && (handover_context == 1'(index)))) begin
          given <= 1'b1;
        end else if (context_release[index]) begin
          given <= 1'b0;
        end
      end
    end

    assign context_ready[index] = ready;
    assign handed[index] = given;
  end

  assign contexts_empty = &empty;

  // hdr_in_ready is a register, so its next value has to include this cycle's
  // accept and releases. Those depend on hdr_in_valid, hdr_out_ready and
  // meta_out_ready, so we compute it for each of their eight values from
  // registers and let the pins select last, the latest one outermost.
  logic [7:0] ready_choice;

  for (genvar choice = 0; choice < 8; choice++) begin : gen_choice
    localparam bit ACCEPT = (choice % 2) == 1;
    localparam bit HEADER_READY = ((choice / 2) % 2) == 1;
    localparam bit META_READY = (choice / 4) == 1;
    logic [1:0] release_here;
    logic [1:0] empty_here;
    logic       second_here;
    logic       context_here;

    for (genvar index = 0; index < 2; index++) begin : gen_context
      assign release_here[index] = handed[index]
        && (header_done[index] || (HEADER_READY ? header_finish_ready[index] : header_finish_stalled[index]))
        && (meta_done[index] || (META_READY ? meta_finish_ready[index] : meta_finish_stalled[index]));
      assign empty_here[index] = (empty[index] && !(ACCEPT && hdr_in_ready && !second_beat && (load_context == 1'(index))))
                              || release_here[index];
    end

    assign second_here = second_beat ^ (ACCEPT && hdr_in_ready);
    assign context_here = load_context ^ (ACCEPT && hdr_in_ready && second_beat);
    assign ready_choice[choice] = second_here || (run_next && empty_here[context_here]);
  end

  logic [3:0] ready_by_accept;
  logic [1:0] ready_by_header;
  logic       ready_next;

  for (genvar choice = 0; choice < 4; choice++) begin : gen_accept
    assign ready_by_accept[choice] = hdr_in_valid ? ready_choice[2*choice+1] : ready_choice[2*choice];
  end

  assign ready_by_header[0] = hdr_out_ready ? ready_by_accept[1] : ready_by_accept[0];
  assign ready_by_header[1] = hdr_out_ready ? ready_by_accept[3] : ready_by_accept[2];
  assign ready_next = meta_out_ready ? ready_by_header[1] : ready_by_header[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      second_beat <= 1'b0;
      load_context <= 1'b0;
      staged <= 1'b0;
      empty <= 2'b11;
      hdr_in_ready <= 1'b0;
    end else begin
      second_beat <= second_beat ^ accept;
      load_context <= load_context ^ (accept && second_beat);
      staged <= accept;
      empty <= empty_next;
      hdr_in_ready <= ready_next;
    end
  end

  // context bytes
  logic [16*WINDOW_BYTES-1:0] context_bytes;

  for (genvar index = 0; index < 2; index++) begin : gen_context
    logic load_low;
    logic load_high;
    logic write_here;

    assign load_low = staged && !staged_second && (staged_context == 1'(index));
    assign load_high = staged && staged_second && (staged_context == 1'(index));
    assign write_here = write_valid && (write_context == 1'(index));

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      localparam int FIRST = 8 * group;
      localparam int COUNT = (WINDOW_BYTES - FIRST < 8) ? WINDOW_BYTES - FIRST : 8;
      logic load_group;
      logic group_clock;

      assign load_group = (FIRST < 64) ? load_low : load_high;

      clock_gate u_gate (
        .clock(clock),
        .enable(load_group || (write_here && |byte_write[FIRST +: COUNT]) || reset),
        .scan_en(scan_en),
        .gated_clock(group_clock)
      );

      for (genvar position = 0; position < COUNT; position++) begin : gen_byte
        localparam int INDEX = FIRST + position;
        logic [7:0] value;

        always_ff @(posedge group_clock) begin
          if (load_group) begin
            value <= stage_data[8*(INDEX%64) +: 8];
          end else if (write_here && byte_write[INDEX]) begin
            value <= byte_data[8*INDEX +: 8];
          end
        end

        assign context_bytes[8*WINDOW_BYTES*index+8*INDEX +: 8] = value;
      end
    end
  end

  assign context0 = context_bytes[8*WINDOW_BYTES-1:0];
  assign context1 = context_bytes[16*WINDOW_BYTES-1:8*WINDOW_BYTES];

  // header output
  logic [511:0] beat_data;
  logic         pointer_context;
  logic         pointer_beat;

  for (genvar position = 0; position < 64; position++) begin : gen_beat
    logic [7:0] low_byte;
    logic [7:0] high_byte;

    assign low_byte = pointer_context ? context1[8*position +: 8] : context0[8*position +: 8];

    if (64 + position < WINDOW_BYTES) begin : gen_high
      assign high_byte = pointer_context ? context1[8*(64+position) +: 8] : context0[8*(64+position) +: 8];
    end else begin : gen_zero
      assign high_byte = 8'b0;
    end

    assign beat_data[8*position +: 8] = pointer_beat ? high_byte : low_byte;
  end

  output_path #(
    .WIDTH(512)
  ) u_output (
    .clock(clock),
    .reset(reset),
    .scan_en(scan_en),
    .handed(handed),
    .context_release(context_release),
    .beat_data(beat_data),
    .pointer_context(pointer_context),
    .pointer_beat(pointer_beat),
    .done(header_done),
    .finish_ready(header_finish_ready),
    .finish_stalled(header_finish_stalled),
    .out_ready(hdr_out_ready),
    .out_valid(hdr_out_valid),
    .out_data(hdr_out_data),
    .second_taken(header_sent),
    .busy(header_busy)
  );

endmodule

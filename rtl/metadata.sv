// Metadata: 16 x 32-bit registers per context and the metadata output path.
// The entry lookup of a window loads register 0 with the type tag and clears
// the rest. The two metadata writes of a bundle pick their values in EX and
// land at the end of WB, write 1 over write 0. Each register has its own clock
// gate, since a bundle writes at most two of the 32.
module metadata
  import issue_pkg::*;
(
  input  logic                           clock,
  input  logic                           reset,
  input  logic                           scan_en,

  // entry lookup
  input  logic                           lookup_return,
  input  logic                           lookup_return_context,
  input  logic [10:0]                    entry_tag,

  // EX stage sources
  input  logic [META_WRITES*META_FIELD-1:0] execute_fields,
  input  logic [32*READ_SLOTS-1:0]       values,
  input  logic [31:0]                    result0,
  input  logic [31:0]                    result1,
  input  logic [31:0]                    row_word3,
  input  logic [2:0]                     flags,

  // WB stage
  input  logic                           write_valid,
  input  logic                           write_context,

  // output path
  input  logic [1:0]                     handed,
  input  logic [1:0]                     context_release,
  input  logic                           meta_out_ready,
  output logic                           meta_out_valid,
  output logic [255:0]                   meta_out_data,
  output logic [1:0]                     meta_done,
  output logic [1:0]                     meta_finish_ready,
  output logic [1:0]                     meta_finish_stalled,
  output logic                           meta_busy
);

  // value select in EX, registered into WB
  logic [32*META_WRITES-1:0] write_value;
  logic [4*META_WRITES-1:0]  write_register;
  logic [META_WRITES-1:0]    write_enable;

  for (genvar port = 0; port < META_WRITES; port++) begin : gen_select
    logic [7:0]  field;
    logic [31:0] selected;
    logic [31:0] value;
    logic [3:0]  number;
    logic        enable;

    assign field = execute_fields[META_FIELD*port +: META_FIELD];

    always_comb begin
      case (field[META_SOURCE +: 3])
        3'd0: selected = values[31:0];
        3'd1: selected = values[63:32];
        3'd2: selected = values[95:64];
        3'd3: selected = result0;
        3'd4: selected = result1;
        3'd5: selected = row_word3;
        3'd6: selected = {29'b0, flags};
        default: selected = 32'b0;
      endcase
    end

    always_ff @(posedge clock) begin
      value <= selected;
      number <= field[META_REGISTER +: 4];
      enable <= field[META_ENABLE];
    end

    assign write_value[32*port +: 32] = value;
    assign write_register[4*port +: 4] = number;
    assign write_enable[port] = enable;
  end

  // registers
  logic [2*32*16-1:0] registers;

  for (genvar index = 0; index < 2; index++) begin : gen_context
    logic initialize;
    logic write_here;

    assign initialize = lookup_return && (lookup_return_context == 1'(index));
    assign write_here = write_valid && (write_context == 1'(index));

    for (genvar number = 0; number < 16; number++) begin : gen_register
      logic        hit0;
      logic        hit1;
      logic        register_clock;
      logic [31:0] value;

      assign hit0 = write_here && write_enable[0] && (write_register[3:0] == 4'(number));
      assign hit1 = write_here && write_enable[1] && (write_register[7:4] == 4'(number));

      clock_gate u_gate (
        .clock(clock),
        .enable(initialize || hit0 || hit1 || reset),
        .scan_en(scan_en),
        .gated_clock(register_clock)
      );

      always_ff @(posedge register_clock) begin
        if (initialize) begin
          value <= (number == 0) ? {21'b0, entry_tag} : 32'b0;
        end else if (hit1) begin
          value <= write_value[63:32];
        end else if (hit0) begin
          value <= write_value[31:0];
        end
      end

      assign registers[512*index+32*number +: 32] = value;
    end
  end

  // output path
  logic [255:0] beat_data;
  logic         pointer_context;
  logic         pointer_beat;
  logic         unused_second;

  assign beat_data = registers[512*pointer_context+256*pointer_beat +: 256];

  output_path #(
    .WIDTH(256)
  ) u_output (
    .clock(clock),
    .reset(reset),
    .scan_en(scan_en),
    .handed(handed),
    .context_release(context_release),
    .beat_data(beat_data),
    .pointer_context(pointer_context),
    .pointer_beat(pointer_beat),
    .done(meta_done),
    .finish_ready(meta_finish_ready),
    .finish_stalled(meta_finish_stalled),
    .out_ready(meta_out_ready),
    .out_valid(meta_out_valid),
    .out_data(meta_out_data),
    .second_taken(unused_second),
    .busy(meta_busy)
  );

endmodule

// Read crossbar: three read slots of four window bytes each, into EX.
// The context is chosen first, once for all selects. Window byte j of a slot
// (header byte offset + j) is then the OR of the bytes picked by its one-hot
// selects, first within every 8-byte group and then across the groups, and is
// zero for an empty select. The slot's length finally places bytes offset to
// offset + length at the low end of the value, the last of them in bits 7:0.
module read_crossbar
  import issue_pkg::*;
#(
  parameter int WINDOW_BYTES = 128
) (
  input  logic                                        clock,
  input  logic [8*WINDOW_BYTES-1:0]                   context0,
  input  logic [8*WINDOW_BYTES-1:0]                   context1,
  input  logic                                        issue_context,
  input  logic [READ_BYTES*8-1:0]                     select_low,
  input  logic [READ_BYTES*((WINDOW_BYTES+7)/8)-1:0]  select_high,
  input  logic [2*READ_SLOTS-1:0]                     read_length,
  output logic [32*READ_SLOTS-1:0]                    values
);

  localparam int GROUPS = (WINDOW_BYTES + 7) / 8;

  // context select
  logic [8*WINDOW_BYTES-1:0] header;

  assign header = issue_context ? context1 : context0;

  // window bytes
  logic [8*READ_BYTES-1:0] window_bytes;

  for (genvar lane = 0; lane < READ_BYTES; lane++) begin : gen_lane
    logic [8*GROUPS-1:0] group_bytes;
    logic [7:0]          lane_byte;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [63:0] terms;
      logic [7:0]  group_byte;

      for (genvar position = 0; position < 8; position++) begin : gen_position
        if (8 * group + position < WINDOW_BYTES) begin : gen_byte
          assign terms[8*position +: 8] = {8{select_low[8*lane+position]}} & header[8*(8*group+position) +: 8];
        end else begin : gen_none
          assign terms[8*position +: 8] = 8'b0;
        end
      end

      always_comb begin
        group_byte = 8'b0;
        for (int position = 0; position < 8; position++) begin
          group_byte = group_byte | terms[8*position +: 8];
        end
      end

      assign group_bytes[8*group +: 8] = group_byte;
    end

    always_comb begin
      lane_byte = 8'b0;
      for (int group = 0; group < GROUPS; group++) begin
        lane_byte = lane_byte | ({8{select_high[GROUPS*lane+group]}} & group_bytes[8*group +: 8]);
      end
    end

    assign window_bytes[8*lane +: 8] = lane_byte;
  end

  // right alignment by length
  logic [32*READ_SLOTS-1:0] aligned;

  for (genvar slot = 0; slot < READ_SLOTS; slot++) begin : gen_align
    logic [1:0]  length;
    logic [31:0] window;

    assign length = read_length[2*slot +: 2];
    assign window = window_bytes[32*slot +: 32];

    // value byte k is window byte length - k
    for (genvar k = 0; k < 4; k++) begin : gen_byte
      logic [7:0] value_byte;

      always_comb begin
        value_byte = 8'b0;
        for (int source = 0; source < 4 - k; source++) begin
          if (length == 2'(source + k)) begin
            value_byte = window[8*source +: 8];
          end
        end
      end

      assign aligned[32*slot+8*k +: 8] = value_byte;
    end
  end

  always_ff @(posedge clock) begin
    values <= aligned;
  end

endmodule

// Issue register, read-range pre-decode and the bundle pipeline behind it.
// The register takes the FR bundle whenever it is empty or its own bundle
// issues, and holds it through interlock stalls and mask-table port cycles.
// On the way in, each read slot is decoded to one-hot byte selects (byte
// within an 8-byte group, and group) and to its byte mask, so the interlock
// and the read crossbar start from registers.
module issue_register
  import issue_pkg::*;
#(
  parameter int WINDOW_BYTES = 128
) (
  input  logic                                      clock,
  input  logic                                      reset,

  // FR stage
  input  logic                                      fetch_valid,
  input  logic [BUNDLE_USED-1:0]                    fetch_bundle,
  input  logic [8:0]                                fetch_address,
  input  logic                                      fetch_context,
  input  logic                                      fetch_last,

  // issue decision
  input  logic                                      stall,
  input  logic                                      mask_hold,
  output logic                                      issue,
  output logic                                      consumed,

  // IS stage
  output logic                                      issue_valid,
  output logic                                      issue_context,
  output logic [8:0]                                issue_address,
  output logic [6:0]                                issue_offset0,
  output logic [3:0]                                issue_enables0,
  output logic [6:0]                                issue_offset1,
  output logic [3:0]                                issue_enables1,
  output logic [BUNDLE_USED-1:CONTROL_BASE]         issue_control,
  output logic [WINDOW_BYTES-1:0]                   read_mask,
  output logic [READ_BYTES*8-1:0]                   select_low,
  output logic [READ_BYTES*((WINDOW_BYTES+7)/8)-1:0] select_high,
  output logic [2*READ_SLOTS-1:0]                   read_length,

  // EX stage
  output logic                                      execute_valid,
  output logic                                      execute_context,
  output logic [CONTROL_BASE-1:MODIFY_BASE]         execute_fields,

  // WB stage
  output logic                                      write_valid,
  output logic                                      write_context,
  output logic                                      write_last
);

  localparam int GROUPS = (WINDOW_BYTES + 7) / 8;

  // read-range pre-decode
  // Window byte j of a slot is header byte offset + j. Its one-hot selects are
  // the decoded offset rotated by j within the 8-byte group, with the group
  // moved up by one where the offset's low bits carry. No adder sits between
  // the macro and these registers, and the read length is applied in IS.
  logic [READ_BYTES*8-1:0]      decoded_low;
  logic [READ_BYTES*GROUPS-1:0] decoded_high;
  logic [2*READ_SLOTS-1:0]      decoded_length;
  logic [WINDOW_BYTES-1:0]      slot_masks [READ_SLOTS];
  logic [WINDOW_BYTES-1:0]      decoded_mask;

  for (genvar slot = 0; slot < READ_SLOTS; slot++) begin : gen_slot
    logic [6:0]              offset;
    logic [1:0]              length;
    logic                    enable;
    logic [7:0]              low_start;
    logic [GROUPS-1:0]       high_start;
    logic [WINDOW_BYTES-1:0] start;
    logic [WINDOW_BYTES-1:0] range;

    assign offset = fetch_bundle[READ_FIELD*slot+READ_OFFSET +: 7];
    assign length = fetch_bundle[READ_FIELD*slot+READ_LENGTH +: 2];
    assign enable = fetch_bundle[READ_FIELD*slot+READ_ENABLE];
    assign low_start = enable ? (8'b1 << offset[2:0]) : 8'b0;
    assign high_start = {{(GROUPS-1){1'b0}}, 1'b1} << offset[6:3];
    assign decoded_length[2*slot +: 2] = length;

    for (genvar index = 0; index < WINDOW_BYTES; index++) begin : gen_start
      assign start[index] = low_start[index%8] && high_start[index/8];
    end

    for (genvar j = 0; j < 4; j++) begin : gen_window
      localparam int LANE = 4 * slot + j;
      logic carry;

      if (j == 0) begin : gen_first
        assign carry = 1'b0;
        assign decoded_low[8*LANE +: 8] = low_start;
      end else begin : gen_later
        assign carry = offset[2:0] >= 3'(8 - j);
        assign decoded_low[8*LANE +: 8] = {low_start[7-j:0], low_start[7:8-j]};
      end

      assign decoded_high[GROUPS*LANE +: GROUPS] = carry ? (high_start << 1) : high_start;
    end

    // Bytes offset to offset + length, without those past the window.
    assign range = start
                 | ((length >= 2'd1) ? (start << 1) : '0)
                 | ((length >= 2'd2) ? (start << 2) : '0)
                 | ((length == 2'd3) ? (start << 3) : '0);
    assign slot_masks[slot] = range;
  end

  assign decoded_mask = slot_masks[0] | slot_masks[1] | slot_masks[2];

  // issue decision
  logic                                 issue_last;
  logic                                 execute_last;
  logic [SELECT_BASE-1:MODIFY_BASE]     issue_modify;
  logic [CONTROL_BASE-1:SELECT_BASE]    issue_execute;

  assign issue = issue_valid && !stall && !mask_hold;
  assign consumed = fetch_valid && (!issue_valid || issue);

  always_ff @(posedge clock) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else if (!issue_valid || issue) begin
      issue_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (consumed) begin
      issue_context <= fetch_context;
      issue_last <= fetch_last;
      issue_address <= fetch_address;
      issue_modify <= fetch_bundle[SELECT_BASE-1:MODIFY_BASE];
      issue_execute <= fetch_bundle[CONTROL_BASE-1:SELECT_BASE];
      issue_control <= fetch_bundle[BUNDLE_USED-1:CONTROL_BASE];
      read_mask <= decoded_mask;
      select_low <= decoded_low;
      select_high <= decoded_high;
      read_length <= decoded_length;
    end
  end

  // EX and WB stages never stall, so their data registers load every cycle
  // and only the valid bits follow issue.
  assign issue_offset0 = issue_modify[MODIFY_BASE+MODIFY_OFFSET +: 7];
  assign issue_enables0 = issue_modify[MODIFY_BASE+MODIFY_ENABLES +: 4];
  assign issue_offset1 = issue_modify[MODIFY_BASE+MODIFY_FIELD+MODIFY_OFFSET +: 7];
  assign issue_enables1 = issue_modify[MODIFY_BASE+MODIFY_FIELD+MODIFY_ENABLES +: 4];

  always_ff @(posedge clock) begin
    if (reset) begin
      execute_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      execute_valid <= issue;
      write_valid <= execute_valid;
    end
  end

  always_ff @(posedge clock) begin
    execute_context <= issue_context;
    execute_last <= issue_last;
    execute_fields <= {issue_execute, issue_modify};
    write_context <= execute_context;
    write_last <= execute_last;
  end

endmodule

// Modify slot: add, subtract, replace or XOR, registered into WB
module modify_slot
  import issue_pkg::*;
(
  input  logic                     clock,

  // EX stage
  input  logic [32*READ_SLOTS-1:0] values,
  input  logic [127:0]             row_words,
  input  logic [3:0]               word_select,
  input  logic [MODIFY_FIELD-1:0]  fields,
  output logic [31:0]              result,

  // WB stage
  output logic [31:0]              write_result,
  output logic [6:0]               write_offset,
  output logic [3:0]               write_enables
);

  logic [1:0]  operation;
  logic [1:0]  source;
  logic [31:0] operand;
  logic [31:0] immediate;
  logic [31:0] mask;

  assign operation = fields[MODIFY_OPERATION +: 2];
  assign source = fields[MODIFY_SOURCE +: 2];
  assign immediate = row_words[32*word_select[1:0] +: 32];
  assign mask = row_words[32*word_select[3:2] +: 32];

  always_comb begin
    case (source)
      2'd0: operand = values[31:0];
      2'd1: operand = values[63:32];
      2'd2: operand = values[95:64];
      default: operand = 32'b0;
    endcase
  end

  always_comb begin
    case (operation)
      OPERATION_ADD: result = operand + immediate;
      OPERATION_SUBTRACT: result = operand - immediate;
      OPERATION_REPLACE: result = (operand & ~mask) | (immediate & mask);
      OPERATION_XOR: result = operand ^ immediate;
    endcase
  end

  always_ff @(posedge clock) begin
    write_result <= result;
    write_offset <= fields[MODIFY_OFFSET +: 7];
    write_enables <= fields[MODIFY_ENABLES +: 4];
  end

endmodule

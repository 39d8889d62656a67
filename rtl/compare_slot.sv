// Compare slot: masked equality of a read value against an immediate
module compare_slot (
  input  logic [31:0]  value,
  input  logic [127:0] row_words,
  input  logic [3:0]   word_select,
  output logic         flag
);

  logic [31:0] immediate;
  logic [31:0] mask;

  assign immediate = row_words[32*word_select[1:0] +: 32];
  assign mask = row_words[32*word_select[3:2] +: 32];
  assign flag = ((value ^ immediate) & mask) == 32'b0;

endmodule

// Wrapper of the 64 x 21 SRAM macro
module sram_64x21 (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [20:0] write_data,
  output logic [20:0] read_data
);

  fakeram7_64x21 u_macro (
    .clk(clock),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule

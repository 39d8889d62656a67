// A store built on the withdrawn 256 x 128 view
module withdrawn_store (
  input  logic         clock,
  input  logic [7:0]   address,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .clk(clock),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(address),
    .wd_in(128'b0),
    .rd_out(read_data)
  );

endmodule

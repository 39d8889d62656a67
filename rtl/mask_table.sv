// Mask and immediate table: 256 rows of four 32-bit words in two banks
module mask_table (
  input  logic         clock,

  // read for the bundle in IS
  input  logic         issue_valid,
  input  logic [7:0]   issue_row,
  output logic [127:0] row_words,

  // register port
  input  logic         port_access,
  input  logic         port_write,
  input  logic [7:0]   port_row,
  input  logic         port_half,
  input  logic [63:0]  port_data,
  output logic [63:0]  port_read_half
);

  logic [7:0]  row;
  logic [1:0]  bank_enable;
  logic        read_bank;
  logic        read_half;
  logic [63:0] read_low [2];
  logic [63:0] read_high [2];

  // A port access takes the table for its cycle, and issue holds meanwhile.
  assign row = port_access ? port_row : issue_row;
  assign bank_enable[0] = (port_access || issue_valid) && !row[7];
  assign bank_enable[1] = (port_access || issue_valid) && row[7];

  sram_128x64 u_mask_b0_lo (
    .clock(clock),
    .enable(bank_enable[0]),
    .write(port_access && port_write && !port_half && !port_row[7]),
    .address(row[6:0]),
    .write_data(port_data),
    .read_data(read_low[0])
  );

  sram_128x64 u_mask_b0_hi (
    .clock(clock),
    .enable(bank_enable[0]),
    .write(port_access && port_write && port_half && !port_row[7]),
    .address(row[6:0]),
    .write_data(port_data),
    .read_data(read_high[0])
  );

  sram_128x64 u_mask_b1_lo (
    .clock(clock),
    .enable(bank_enable[1]),
    .write(port_access && port_write && !port_half && port_row[7]),
    .address(row[6:0]),
    .write_data(port_data),
    .read_data(read_low[1])
  );

  sram_128x64 u_mask_b1_hi (
    .clock(clock),
    .enable(bank_enable[1]),
    .write(port_access && port_write && port_half && port_row[7]),
    .address(row[6:0]),
    .write_data(port_data),
    .read_data(read_high[1])
  );

  // EX bank select
  always_ff @(posedge clock) begin
    read_bank <= row[7];
    read_half <= port_half;
  end

  assign row_words = {read_high[read_bank], read_low[read_bank]};
  assign port_read_half = read_half ? read_high[read_bank] : read_low[read_bank];

endmodule

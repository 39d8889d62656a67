// Write crossbar: places the two modify results on header bytes in WB.
// Byte enable bit k of a slot writes header byte offset + k with result bits
// 31-8k to 24-8k. Bytes at or beyond the window are never written, and where
// both slots write one byte, slot 1 is stored.
module write_crossbar #(
  parameter int WINDOW_BYTES = 128
) (
  input  logic [31:0]               result0,
  input  logic [6:0]                offset0,
  input  logic [3:0]                enables0,
  input  logic [31:0]               result1,
  input  logic [6:0]                offset1,
  input  logic [3:0]                enables1,
  output logic [WINDOW_BYTES-1:0]   byte_write,
  output logic [8*WINDOW_BYTES-1:0] byte_data
);

  logic [WINDOW_BYTES-1:0] start0;
  logic [WINDOW_BYTES-1:0] start1;

  // Offsets at or beyond the window decode to nothing.
  assign start0 = {{(WINDOW_BYTES-1){1'b0}}, 1'b1} << offset0;
  assign start1 = {{(WINDOW_BYTES-1){1'b0}}, 1'b1} << offset1;

  for (genvar index = 0; index < WINDOW_BYTES; index++) begin : gen_byte
    logic [3:0] hit0;
    logic [3:0] hit1;
    logic [7:0] data0;
    logic [7:0] data1;

    for (genvar k = 0; k < 4; k++) begin : gen_lane
      if (k <= index) begin : gen_hit
        assign hit0[k] = enables0[k] && start0[index-k];
        assign hit1[k] = enables1[k] && start1[index-k];
      end else begin : gen_none
        assign hit0[k] = 1'b0;
        assign hit1[k] = 1'b0;
      end
    end

    assign data0 = ({8{hit0[0]}} & result0[31:24])
                 | ({8{hit0[1]}} & result0[23:16])
                 | ({8{hit0[2]}} & result0[15:8])
                 | ({8{hit0[3]}} & result0[7:0]);
    assign data1 = ({8{hit1[0]}} & result1[31:24])
                 | ({8{hit1[1]}} & result1[23:16])
                 | ({8{hit1[2]}} & result1[15:8])
                 | ({8{hit1[3]}} & result1[7:0]);

    assign byte_write[index] = |hit0 || |hit1;
    assign byte_data[8*index +: 8] = (|hit1) ? data1 : data0;
  end

endmodule

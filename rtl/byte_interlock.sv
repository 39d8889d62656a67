// Byte interlock: pending-write masks and the read-after-write stall.
// The pending mask of a context is never stored as such. It is the OR of the
// write masks of that context's bundles in EX and WB, which we keep as two
// registers, so two writes in flight to one byte are both covered and the
// mask clears exactly when the last write lands. The stall is two wide
// AND-OR reductions of registers, merged at the end with context matches that
// are themselves registered a cycle early.
module byte_interlock #(
  parameter int WINDOW_BYTES = 128
) (
  input  logic                          clock,

  input  logic                          consumed,
  input  logic                          fetch_context,
  input  logic                          issue_valid,
  input  logic                          issue_context,
  input  logic [WINDOW_BYTES-1:0]       read_mask,
  input  logic [6:0]                    offset0,
  input  logic [3:0]                    enables0,
  input  logic [6:0]                    offset1,
  input  logic [3:0]                    enables1,

  input  logic                          execute_valid,
  input  logic                          execute_context,
  input  logic                          write_valid,

  output logic                          stall
);

  // write range of the bundle in IS
  logic [2*4*WINDOW_BYTES-1:0] byte_masks;
  logic [WINDOW_BYTES-1:0]     issue_write_mask;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic [6:0] offset;
    logic [3:0] enables;

    assign offset = (slot == 0) ? offset0 : offset1;
    assign enables = (slot == 0) ? enables0 : enables1;

    for (genvar k = 0; k < 4; k++) begin : gen_byte
      logic [7:0] index;

      assign index = {1'b0, offset} + 8'(k);
      assign byte_masks[WINDOW_BYTES*(4*slot+k) +: WINDOW_BYTES] =
        (enables[k] && (index < 8'(WINDOW_BYTES))) ? ({{(WINDOW_BYTES-1){1'b0}}, 1'b1} << index[6:0]) : '0;
    end
  end

  always_comb begin
    issue_write_mask = '0;
    for (int lane = 0; lane < 2 * 4; lane++) begin
      issue_write_mask = issue_write_mask | byte_masks[WINDOW_BYTES*lane +: WINDOW_BYTES];
    end
  end

  // write masks of EX and WB
  logic [WINDOW_BYTES-1:0] execute_mask;
  logic [WINDOW_BYTES-1:0] write_mask;

  always_ff @(posedge clock) begin
    execute_mask <= issue_write_mask;
    write_mask <= execute_mask;
  end

  // Context matches for the next cycle. The issue register then holds the FR
  // bundle if it is consumed now, else the bundle it holds now. Cases that
  // are left out cannot stall, because EX or the issue register is empty.
  logic execute_same;
  logic write_same;

  always_ff @(posedge clock) begin
    execute_same <= fetch_context == issue_context;
    write_same <= consumed ? (fetch_context == execute_context) : (issue_context == execute_context);
  end

  // stall
  logic execute_hit;
  logic write_hit;

  assign execute_hit = |(read_mask & execute_mask);
  assign write_hit = |(read_mask & write_mask);
  assign stall = issue_valid && ((execute_valid && execute_same && execute_hit) || (write_valid && write_same && write_hit));

endmodule

// Bundle fields and register-port addresses of the issue unit
package issue_pkg;

  // bundle layout
  localparam int BUNDLE_USED = 118;

  localparam int READ_SLOTS = 3;
  localparam int READ_FIELD = 10;
  localparam int READ_OFFSET = 0;
  localparam int READ_LENGTH = 7;
  localparam int READ_ENABLE = 9;
  localparam int READ_BYTES = 4 * READ_SLOTS;

  localparam int MODIFY_BASE = 30;
  localparam int MODIFY_FIELD = 15;
  localparam int MODIFY_OFFSET = 0;
  localparam int MODIFY_ENABLES = 7;
  localparam int MODIFY_OPERATION = 11;
  localparam int MODIFY_SOURCE = 13;

  localparam int SELECT_BASE = 60;
  localparam int SELECT_FIELD = 4;

  localparam int META_WRITES = 2;
  localparam int META_BASE = 80;
  localparam int META_FIELD = 8;
  localparam int META_REGISTER = 0;
  localparam int META_SOURCE = 4;
  localparam int META_ENABLE = 7;

  localparam int CONTROL_BASE = 96;
  localparam int FLAG_SELECT_BASE = 98;
  localparam int TARGET_BASE = 101;
  localparam int ROW_BASE = 110;

  // control operations
  localparam logic [1:0] CONTROL_BRANCH = 2'd1;
  localparam logic [1:0] CONTROL_END = 2'd2;

  // modify operations
  localparam logic [1:0] OPERATION_ADD = 2'd0;
  localparam logic [1:0] OPERATION_SUBTRACT = 2'd1;
  localparam logic [1:0] OPERATION_REPLACE = 2'd2;
  localparam logic [1:0] OPERATION_XOR = 2'd3;

  // register-port word addresses
  localparam logic [15:0] MASK_BASE = 16'h0800;
  localparam logic [15:0] ENTRY_BASE = 16'h0C00;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0D00;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0D01;
  localparam logic [15:0] HEADERS_ADDRESS = 16'h0D02;
  localparam logic [15:0] ISSUE_CYCLES_ADDRESS = 16'h0D03;
  localparam logic [15:0] STALL_CYCLES_ADDRESS = 16'h0D04;

endpackage

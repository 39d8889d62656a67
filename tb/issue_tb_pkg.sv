// Bundle builders and the programs used by the testbench
package issue_tb_pkg;
  import issue_model_pkg::*;

  typedef bundle_t bundle_list_t [$];

  typedef struct {
    bit [7:0]  row;
    bit [31:0] word [4];
  } mask_row_t;

  // Field builders
  function automatic read_slot_t read_bytes(int offset, int count);
    read_slot_t slot;
    slot.enable = 1;
    slot.length = 2'(count - 1);
    slot.offset = 7'(offset);
    return slot;
  endfunction

  function automatic modify_slot_t modify_bytes(int offset, bit [3:0] enables, bit [1:0] operation, int source);
    modify_slot_t slot;
    slot.offset = 7'(offset);
    slot.enables = enables;
    slot.operation = operation;
    slot.source = 2'(source);
    return slot;
  endfunction

  function automatic meta_write_t meta_write(int index, int source);
    meta_write_t write;
    write.enable = 1;
    write.source = 3'(source);
    write.index = 4'(index);
    return write;
  endfunction

  function automatic bit [3:0] words(int immediate, int mask);
    return {2'(mask), 2'(immediate)};
  endfunction

  function automatic bundle_t nop(int row = 0);
    bundle_t bundle = '0;
    bundle.row = 8'(row);
    return bundle;
  endfunction

  function automatic bundle_t end_bundle(int row = 0);
    bundle_t bundle = nop(row);
    bundle.control = CONTROL_END;
    return bundle;
  endfunction

  function automatic bundle_t branch(int target, int flag, bit invert = 0, int row = 0);
    bundle_t bundle = nop(row);
    bundle.control = CONTROL_BRANCH;
    bundle.target = 9'(target);
    bundle.flag_select = {invert, 2'(flag)};
    return bundle;
  endfunction

  function automatic mask_row_t row_of(int row, bit [31:0] word0, bit [31:0] word1, bit [31:0] word2, bit [31:0] word3);
    mask_row_t value;
    value.row = 8'(row);
    value.word[0] = word0;
    value.word[1] = word1;
    value.word[2] = word2;
    value.word[3] = word3;
    return value;
  endfunction

  // Rows of the mask table shared by the programs
  localparam int ROW_ZERO     = 0;
  localparam int ROW_IPV4     = 1;
  localparam int ROW_TTL      = 2;
  localparam int ROW_DSCP     = 3;
  localparam int ROW_ADDRESS  = 4;
  localparam int ROW_PORTS    = 5;
  localparam int ROW_COUNT    = 6;
  localparam int ROW_LOOP     = 7;

  function automatic void common_rows(ref mask_row_t rows [$]);
    rows.push_back(row_of(ROW_ZERO, 32'h0, 32'h0, 32'h0, 32'h0));
    rows.push_back(row_of(ROW_IPV4, 32'h0000_0800, 32'h0000_FFFF, 32'h4500_0000, 32'hFF00_0000));
    rows.push_back(row_of(ROW_TTL, 32'h0100_0000, 32'h0000_0100, 32'h0000_0000, 32'hFF00_0000));
    rows.push_back(row_of(ROW_DSCP, 32'hB800_0000, 32'hFC00_0000, 32'h0011_0000, 32'h00FF_0000));
    rows.push_back(row_of(ROW_ADDRESS, 32'h0A00_0001, 32'hFFFF_FF00, 32'h5A5A_A5A5, 32'hC0DE_0001));
    rows.push_back(row_of(ROW_PORTS, 32'h0000_0035, 32'h0000_FFFF, 32'h1F90_0000, 32'hFFFF_0000));
    rows.push_back(row_of(ROW_COUNT, 32'h0000_0001, 32'h0000_00FF, 32'h0000_0005, 32'h0000_00FF));
    rows.push_back(row_of(ROW_LOOP, 32'h0000_0001, 32'h0000_0003, 32'h0000_0000, 32'h0000_0003));
  endfunction

  // Sustained workload: 16 bundles with END in the 13th and no read of a byte
  // written by either of the two bundles before it.
  function automatic bundle_list_t workload_program();
    bundle_list_t bundles;
    bundle_t  bundle;

    // classify: ethertype, version and header length, protocol
    bundle = nop(ROW_IPV4);
    bundle.read[0] = read_bytes(12, 2);
    bundle.read[1] = read_bytes(14, 4);
    bundle.read[2] = read_bytes(22, 4);
    bundle.compare_select[0] = words(0, 1);
    bundle.compare_select[1] = words(2, 3);
    bundle.compare_select[2] = words(2, 3);
    bundle.meta[0] = meta_write(1, META_FLAGS);
    bundle.meta[1] = meta_write(2, 1);
    bundles.push_back(bundle);

    // TTL and checksum
    bundle = nop(ROW_TTL);
    bundle.read[2] = read_bytes(22, 4);
    bundle.modify[0] = modify_bytes(22, 4'b0001, OPERATION_SUB, 2);
    bundle.modify_select[0] = words(0, 3);
    bundle.modify[1] = modify_bytes(22, 4'b1100, OPERATION_ADD, 2);
    bundle.modify_select[1] = words(1, 3);
    bundle.read[0] = read_bytes(26, 4);
    bundle.read[1] = read_bytes(30, 4);
    bundle.meta[0] = meta_write(3, 0);
    bundle.meta[1] = meta_write(4, 1);
    bundles.push_back(bundle);

    // DSCP rewrite
    bundle = nop(ROW_DSCP);
    bundle.read[0] = read_bytes(15, 4);
    bundle.modify[0] = modify_bytes(15, 4'b0001, OPERATION_REPLACE, 0);
    bundle.modify_select[0] = words(0, 1);
    bundle.read[1] = read_bytes(34, 4);
    bundle.compare_select[1] = words(2, 3);
    bundle.meta[0] = meta_write(5, 1);
    bundles.push_back(bundle);

    // source address match and rewrite
    bundle = nop(ROW_ADDRESS);
    bundle.read[0] = read_bytes(26, 4);
    bundle.compare_select[0] = words(0, 1);
    bundle.read[1] = read_bytes(6, 4);
    bundle.modify[1] = modify_bytes(6, 4'b1111, OPERATION_XOR, 1);
    bundle.modify_select[1] = words(2, 3);
    bundle.meta[0] = meta_write(6, META_FLAGS);
    bundles.push_back(bundle);

    // ports
    bundle = nop(ROW_PORTS);
    bundle.read[0] = read_bytes(34, 2);
    bundle.read[1] = read_bytes(36, 2);
    bundle.read[2] = read_bytes(38, 4);
    bundle.compare_select[0] = words(0, 1);
    bundle.compare_select[1] = words(0, 1);
    bundle.compare_select[2] = words(2, 3);
    bundle.meta[0] = meta_write(7, META_FLAGS);
    bundle.meta[1] = meta_write(8, 2);
    bundles.push_back(bundle);

    // total length
    bundle = nop(ROW_COUNT);
    bundle.read[0] = read_bytes(16, 2);
    bundle.modify[0] = modify_bytes(18, 4'b0011, OPERATION_ADD, 0);
    bundle.modify_select[0] = words(0, 1);
    bundle.meta[0] = meta_write(9, META_MODIFY0);
    bundles.push_back(bundle);

    // checksum and TTL after the update
    bundle = nop(ROW_TTL);
    bundle.read[0] = read_bytes(22, 4);
    bundle.read[1] = read_bytes(10, 2);
    bundle.modify[0] = modify_bytes(40, 4'b1111, OPERATION_ADD, 0);
    bundle.modify_select[0] = words(1, 3);
    bundle.meta[0] = meta_write(10, 0);
    bundles.push_back(bundle);

    // payload bytes
    bundle = nop(ROW_ADDRESS);
    bundle.read[0] = read_bytes(44, 4);
    bundle.read[1] = read_bytes(48, 4);
    bundle.read[2] = read_bytes(52, 3);
    bundle.modify[0] = modify_bytes(56, 4'b1111, OPERATION_XOR, 0);
    bundle.modify_select[0] = words(2, 3);
    bundle.modify[1] = modify_bytes(60, 4'b0111, OPERATION_REPLACE, 1);
    bundle.modify_select[1] = words(3, 1);
    bundle.meta[0] = meta_write(11, 2);
    bundles.push_back(bundle);

    // second window half
    bundle = nop(ROW_PORTS);
    bundle.read[0] = read_bytes(64, 4);
    bundle.read[1] = read_bytes(90, 2);
    bundle.read[2] = read_bytes(100, 1);
    bundle.compare_select[2] = words(0, 1);
    bundle.modify[0] = modify_bytes(72, 4'b1111, OPERATION_SUB, 0);
    bundle.modify_select[0] = words(2, 1);
    bundle.meta[0] = meta_write(12, 1);
    bundles.push_back(bundle);

    bundle = nop(ROW_DSCP);
    bundle.read[0] = read_bytes(80, 4);
    bundle.read[1] = read_bytes(120, 4);
    bundle.modify[1] = modify_bytes(124, 4'b1111, OPERATION_XOR, 1);
    bundle.modify_select[1] = words(2, 0);
    bundle.meta[1] = meta_write(13, 0);
    bundles.push_back(bundle);

    bundle = nop(ROW_ADDRESS);
    bundle.read[0] = read_bytes(56, 4);
    bundle.read[1] = read_bytes(7, 2);
    bundle.meta[0] = meta_write(14, 0);
    bundle.meta[1] = meta_write(15, META_WORD3);
    bundles.push_back(bundle);

    bundle = nop(ROW_COUNT);
    bundle.read[0] = read_bytes(72, 4);
    bundle.read[2] = read_bytes(18, 2);
    bundle.modify[0] = modify_bytes(96, 4'b1111, OPERATION_ADD, 0);
    bundle.modify_select[0] = words(2, 3);
    bundle.meta[0] = meta_write(3, 2);
    bundles.push_back(bundle);

    // END and its three delay slots
    bundle = end_bundle(ROW_IPV4);
    bundle.read[0] = read_bytes(60, 4);
    bundle.read[1] = read_bytes(124, 4);
    bundle.meta[0] = meta_write(5, 0);
    bundles.push_back(bundle);

    bundle = nop(ROW_TTL);
    bundle.read[0] = read_bytes(22, 4);
    bundle.meta[0] = meta_write(9, 0);
    bundle.modify[0] = modify_bytes(104, 4'b1111, OPERATION_ADD, 3);
    bundle.modify_select[0] = words(0, 0);
    bundles.push_back(bundle);

    bundle = nop(ROW_ADDRESS);
    bundle.read[0] = read_bytes(96, 4);
    bundle.meta[0] = meta_write(10, 0);
    bundle.meta[1] = meta_write(11, META_ZERO);
    bundles.push_back(bundle);

    bundle = nop(ROW_ZERO);
    bundle.read[2] = read_bytes(6, 4);
    bundle.meta[1] = meta_write(12, 2);
    bundles.push_back(bundle);

    return bundles;
  endfunction

  // Bundle k reads four bytes at k with read slot (k + rotation) mod 3 and writes them
  // back in place, XORed, with modify slot k mod 2. Every start offset is read by the
  // given slots and every byte is written by both modify slots, and each write feeds the
  // next bundle's read after the interlock stall.
  function automatic bundle_list_t sweep_program(int rotation, int row);
    bundle_list_t bundles;
    for (int k = 0; k < 128; k++) begin
      bundle_t bundle = nop(row);
      int      slot = (k + rotation) % 3;
      bundle.read[slot] = read_bytes(k, 4);
      bundle.modify[k % 2] = modify_bytes(k, 4'b1111, OPERATION_XOR, slot);
      bundle.modify_select[k % 2] = words(k % 4, 0);
      bundles.push_back(bundle);
    end
    bundles.push_back(end_bundle(row));
    bundles.push_back(nop(row));
    bundles.push_back(nop(row));
    bundles.push_back(nop(row));
    return bundles;
  endfunction

  // The shortest program: END and three empty delay slots
  function automatic bundle_list_t pass_program();
    bundle_list_t bundles;
    bundles.push_back(end_bundle());
    bundles.push_back(nop());
    bundles.push_back(nop());
    bundles.push_back(nop());
    return bundles;
  endfunction

endpackage

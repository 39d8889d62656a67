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
  // With parity 1 the modify slots swap, and the other slot points four bytes ahead
  // with no byte enabled.
  function automatic bundle_list_t sweep_program(int rotation, int row, int parity = 0);
    bundle_list_t bundles;
    for (int k = 0; k < 128; k++) begin
      bundle_t bundle = nop(row);
      int      slot = (k + rotation) % 3;
      int      modify = (k + parity) % 2;
      bundle.read[slot] = read_bytes(k, 4);
      bundle.modify[modify] = modify_bytes(k, 4'b1111, OPERATION_XOR, slot);
      bundle.modify_select[modify] = words(k % 4, 0);
      if (parity) begin
        bundle.modify[1 - modify] = modify_bytes((k + 4) % 128, 4'b0000, OPERATION_XOR, slot);
        bundle.modify_select[1 - modify] = words((k + 1) % 4, 0);
      end
      bundles.push_back(bundle);
    end
    bundles.push_back(end_bundle(row));
    bundles.push_back(nop(row));
    bundles.push_back(nop(row));
    bundles.push_back(nop(row));
    return bundles;
  endfunction

  // Bundle k writes byte k alone, with byte enable k mod 4, and reads byte k - 1 with read
  // slot (k + rotation) mod 3, one cycle after the bundle before has written it. Each read
  // byte is then the only pending one, so the read range and both pending masks are
  // tested one byte and one slot at a time, and each write is the only one in its group.
  function automatic bundle_list_t single_byte_program(int rotation, int row);
    bundle_list_t bundles;
    for (int k = 0; k < 128; k++) begin
      bundle_t bundle = nop(row);
      int      slot = (k + rotation) % 3;
      int      lane = k % 4;
      int      modify = (k / 4) % 2;
      if (k > 0)
        bundle.read[slot] = read_bytes(k - 1, 1);
      bundle.modify[modify] = modify_bytes(k - lane, 4'(1 << lane), OPERATION_XOR, slot);
      bundle.modify_select[modify] = words((k + rotation) % 4, 0);
      bundles.push_back(bundle);
    end
    bundles.push_back(end_bundle(row));
    bundles.push_back(nop(row));
    bundles.push_back(nop(row));
    bundles.push_back(nop(row));
    return bundles;
  endfunction

  // Reads that must not stall. For each place p within an 8-byte group, every bundle
  // reads byte p of three groups with its three slots, while the two bundles before it
  // write four bytes from byte p of three other groups. Then, in each group, a read of
  // byte 0 and of byte 4 beside writes of the rest of the group. A read range with a
  // stray byte anywhere in the window stalls.
  function automatic bundle_list_t disjoint_program(int groups, int row);
    bundle_list_t bundles;
    bundle_t      bundle;
    for (int place = 0; place < 8; place++)
      for (int i = 0; i < groups + 2; i++) begin
        bundle = nop(row);
        for (int s = 0; s < 3; s++)
          bundle.read[s] = read_bytes(8 * ((i + s) % groups) + place, 1);
        for (int m = 0; m < 2; m++) begin
          bundle.modify[m] = modify_bytes(8 * ((i + 5 + m) % groups) + place, 4'b1111, OPERATION_ADD, m);
          bundle.modify_select[m] = words(m, 0);
        end
        bundles.push_back(bundle);
      end
    for (int group = 0; group < groups; group++) begin
      int slot = group % 3;
      bundle = nop(row);
      bundle.modify[0] = modify_bytes(8 * group + 1, 4'b0111, OPERATION_ADD, 3);
      bundle.modify_select[0] = words(2, 0);
      bundle.modify[1] = modify_bytes(8 * group + 4, 4'b1111, OPERATION_ADD, 3);
      bundle.modify_select[1] = words(3, 0);
      bundles.push_back(bundle);
      bundle = nop(row);
      bundle.read[slot] = read_bytes(8 * group, 1);
      bundles.push_back(bundle);
      bundle = nop(row);
      bundle.modify[1] = modify_bytes(8 * group, 4'b1111, OPERATION_XOR, 3);
      bundle.modify_select[1] = words(1, 0);
      bundles.push_back(bundle);
      bundle = nop(row);
      bundle.read[slot] = read_bytes(8 * group + 4, 1);
      bundles.push_back(bundle);
    end
    bundles.push_back(end_bundle(row));
    bundles.push_back(nop(row));
    bundles.push_back(nop(row));
    bundles.push_back(nop(row));
    return bundles;
  endfunction

  // Sixteen bundles, bundle r comparing bytes 4r to 4r + 3 in all three compare slots
  // against immediate word 0. Compare slot s takes mask word 1 + (s + role) mod 3, and
  // bundle r writes the three flags into metadata register r.
  function automatic bundle_list_t compare_program(int role, int row);
    bundle_list_t bundles;
    for (int r = 0; r < 16; r++) begin
      bundle_t bundle = nop(row);
      for (int s = 0; s < 3; s++) begin
        bundle.read[s] = read_bytes(4 * r, 4);
        bundle.compare_select[s] = words(0, 1 + (s + role) % 3);
      end
      bundle.meta[0] = meta_write(r, META_FLAGS);
      if (r == 12)
        bundle.control = CONTROL_END;
      bundles.push_back(bundle);
    end
    return bundles;
  endfunction

  // Branch workload: programs in all four instruction banks

  typedef struct {
    int           base;
    bundle_list_t bundles;
  } segment_t;

  typedef struct {
    int       address;
    int       cycle;
    int       stall;
    bit [1:0] control;
  } planned_issue_t;

  localparam int ROW_BRANCH_LOW  = 40;
  localparam int ROW_BRANCH_HIGH = 168;
  localparam int SELECTOR_BYTE   = 8;

  // Rows in both mask-table banks. Words 0 to 2 are single bits, so a compare with
  // words(k, k) on the selector byte sets its flag from bit k.
  function automatic void branch_workload_rows(ref mask_row_t rows [$]);
    rows.push_back(row_of(ROW_BRANCH_LOW, 32'h0000_0001, 32'h0000_0002, 32'h0000_0004, 32'h0101_0101));
    rows.push_back(row_of(ROW_BRANCH_HIGH, 32'h0000_0001, 32'h0000_0002, 32'h0000_0004, 32'h8040_2010));
  endfunction

  // Four bytes at offset read back, advanced by an immediate word and written in place
  function automatic bundle_t accumulate(int offset, int slot, int modify, int word, int row = ROW_BRANCH_LOW);
    bundle_t bundle = nop(row);
    bundle.read[slot] = read_bytes(offset, 4);
    bundle.modify[modify] = modify_bytes(offset, 4'b1111, OPERATION_ADD, slot);
    bundle.modify_select[modify] = words(word, 0);
    return bundle;
  endfunction

  // Four bytes at offset into a metadata register
  function automatic bundle_t observe(int offset, int register, int row = ROW_BRANCH_LOW);
    bundle_t bundle = nop(row);
    bundle.read[1] = read_bytes(offset, 4);
    bundle.meta[0] = meta_write(register, 1);
    return bundle;
  endfunction

  // A branch taken on bit k of the selector byte (k = 3: always), inverted on request.
  // Compare slot 2 reads the selector.
  function automatic bundle_t selector_branch(bundle_t bundle, int target, int bit_index, bit invert = 0);
    bundle.control = CONTROL_BRANCH;
    bundle.target = 9'(target);
    bundle.flag_select = {invert, bit_index < 3 ? 2'd2 : 2'd3};
    if (bit_index < 3) begin
      bundle.read[2] = read_bytes(SELECTOR_BYTE, 1);
      bundle.compare_select[2] = words(bit_index, bit_index);
    end
    return bundle;
  endfunction

  function automatic bundle_t with_end(bundle_t bundle);
    bundle.control = CONTROL_END;
    return bundle;
  endfunction

  // Never issued: it sits behind a taken branch's delay slots
  function automatic bundle_t skipped();
    bundle_t bundle = nop(ROW_BRANCH_HIGH);
    bundle.meta[0] = meta_write(15, META_WORD3);
    bundle.modify[0] = modify_bytes(20, 4'b1111, OPERATION_XOR, 3);
    bundle.modify_select[0] = words(3, 0);
    return bundle;
  endfunction

  // Program p starts at starts[p]. Bank b holds addresses 128b to 128b + 127.
  // Program 0 runs bank 0, 1, 2, 3 when both selector branches are taken, program 1
  // falls from bank 2 into bank 3 and branches back into bank 0, program 2 is an END
  // with its delay slots, and program 3 falls from bank 1 into bank 2 and branches
  // into bank 0. The accumulates give read-after-write distances of one and two
  // bundles, also across a bank boundary. Programs 0 and 1 keep their taken branches
  // free of stalls, so each target issues four cycles after its branch, and program 3
  // stalls in its delay slots and across its taken branch.
  function automatic void branch_workload_programs(ref segment_t segments [$], ref int starts [$]);
    segment_t segment;

    // program 0
    starts.push_back(24);
    segment.base = 24;
    segment.bundles.delete();
    segment.bundles.push_back(accumulate(40, 0, 0, 0));
    segment.bundles.push_back(accumulate(40, 0, 0, 1));
    segment.bundles.push_back(selector_branch(observe(60, 1), 200, 3));
    segment.bundles.push_back(accumulate(44, 1, 1, 2));
    segment.bundles.push_back(observe(40, 2));
    segment.bundles.push_back(accumulate(48, 1, 0, 3));
    segment.bundles.push_back(skipped());
    segments.push_back(segment);

    segment.base = 200;
    segment.bundles.delete();
    segment.bundles.push_back(accumulate(44, 0, 1, 0, ROW_BRANCH_HIGH));
    segment.bundles.push_back(selector_branch(observe(48, 3, ROW_BRANCH_HIGH), 320, 0));
    segment.bundles.push_back(accumulate(52, 2, 0, 1, ROW_BRANCH_HIGH));
    segment.bundles.push_back(observe(56, 4, ROW_BRANCH_HIGH));
    segment.bundles.push_back(accumulate(60, 0, 1, 2, ROW_BRANCH_HIGH));
    segment.bundles.push_back(observe(60, 5, ROW_BRANCH_HIGH));
    segment.bundles.push_back(with_end(accumulate(52, 1, 1, 3, ROW_BRANCH_HIGH)));
    segment.bundles.push_back(observe(52, 6, ROW_BRANCH_HIGH));
    segment.bundles.push_back(accumulate(56, 0, 0, 0, ROW_BRANCH_HIGH));
    segment.bundles.push_back(observe(56, 7, ROW_BRANCH_HIGH));
    segments.push_back(segment);

    segment.base = 320;
    segment.bundles.delete();
    segment.bundles.push_back(observe(52, 7));
    segment.bundles.push_back(accumulate(64, 0, 0, 2));
    segment.bundles.push_back(accumulate(64, 1, 1, 3));
    segment.bundles.push_back(selector_branch(nop(ROW_BRANCH_LOW), 450, 1));
    segment.bundles.push_back(observe(24, 8));
    segment.bundles.push_back(accumulate(68, 0, 0, 0));
    segment.bundles.push_back(nop(ROW_BRANCH_LOW));
    segment.bundles.push_back(with_end(observe(68, 9)));
    segment.bundles.push_back(accumulate(24, 0, 0, 2));
    segment.bundles.push_back(accumulate(24, 0, 0, 3));
    segment.bundles.push_back(observe(24, 10));
    segments.push_back(segment);

    segment.base = 450;
    segment.bundles.delete();
    segment.bundles.push_back(with_end(observe(64, 11, ROW_BRANCH_HIGH)));
    segment.bundles.push_back(accumulate(68, 1, 0, 1, ROW_BRANCH_HIGH));
    segment.bundles.push_back(observe(68, 12, ROW_BRANCH_HIGH));
    segment.bundles.push_back(accumulate(72, 0, 1, 2, ROW_BRANCH_HIGH));
    segments.push_back(segment);

    // program 1
    starts.push_back(380);
    segment.base = 380;
    segment.bundles.delete();
    segment.bundles.push_back(accumulate(72, 0, 0, 0));
    segment.bundles.push_back(observe(24, 1));
    segment.bundles.push_back(accumulate(72, 1, 1, 1));
    segment.bundles.push_back(accumulate(72, 2, 0, 2));
    segment.bundles.push_back(observe(72, 2, ROW_BRANCH_HIGH));
    segment.bundles.push_back(selector_branch(nop(ROW_BRANCH_HIGH), 100, 2));
    segment.bundles.push_back(accumulate(76, 0, 0, 3, ROW_BRANCH_HIGH));
    segment.bundles.push_back(observe(24, 3, ROW_BRANCH_HIGH));
    segment.bundles.push_back(accumulate(80, 1, 1, 0, ROW_BRANCH_HIGH));
    segment.bundles.push_back(with_end(observe(80, 4, ROW_BRANCH_HIGH)));
    segment.bundles.push_back(accumulate(76, 0, 0, 1, ROW_BRANCH_HIGH));
    segment.bundles.push_back(nop(ROW_BRANCH_HIGH));
    segment.bundles.push_back(observe(76, 5, ROW_BRANCH_HIGH));
    segments.push_back(segment);

    segment.base = 100;
    segment.bundles.delete();
    segment.bundles.push_back(observe(76, 6));
    segment.bundles.push_back(with_end(accumulate(80, 2, 1, 2)));
    segment.bundles.push_back(accumulate(80, 0, 0, 3));
    segment.bundles.push_back(observe(80, 7));
    segment.bundles.push_back(accumulate(40, 1, 1, 0));
    segments.push_back(segment);

    // program 2
    starts.push_back(480);
    segment.base = 480;
    segment.bundles.delete();
    segment.bundles.push_back(with_end(observe(16, 1, ROW_BRANCH_HIGH)));
    segment.bundles.push_back(accumulate(84, 0, 0, 0, ROW_BRANCH_HIGH));
    segment.bundles.push_back(accumulate(84, 0, 1, 1, ROW_BRANCH_HIGH));
    segment.bundles.push_back(observe(84, 2, ROW_BRANCH_HIGH));
    segments.push_back(segment);

    // program 3
    starts.push_back(250);
    segment.base = 250;
    segment.bundles.delete();
    segment.bundles.push_back(accumulate(88, 0, 0, 0));
    segment.bundles.push_back(selector_branch(observe(88, 1), 40, 3, 1));
    segment.bundles.push_back(accumulate(92, 1, 1, 1));
    segment.bundles.push_back(observe(88, 2));
    segment.bundles.push_back(accumulate(92, 2, 0, 2));
    segment.bundles.push_back(observe(92, 3));
    segment.bundles.push_back(accumulate(96, 0, 1, 3, ROW_BRANCH_HIGH));
    segment.bundles.push_back(observe(96, 4, ROW_BRANCH_HIGH));
    segment.bundles.push_back(selector_branch(accumulate(96, 0, 0, 0, ROW_BRANCH_HIGH), 40, 0, 1));
    segment.bundles.push_back(observe(96, 5, ROW_BRANCH_HIGH));
    segment.bundles.push_back(accumulate(92, 1, 1, 1, ROW_BRANCH_HIGH));
    segment.bundles.push_back(accumulate(92, 1, 0, 2, ROW_BRANCH_HIGH));
    segment.bundles.push_back(with_end(observe(92, 6, ROW_BRANCH_HIGH)));
    segment.bundles.push_back(nop(ROW_BRANCH_HIGH));
    segment.bundles.push_back(accumulate(88, 0, 0, 1, ROW_BRANCH_HIGH));
    segment.bundles.push_back(observe(88, 7, ROW_BRANCH_HIGH));
    segments.push_back(segment);

    segment.base = 40;
    segment.bundles.delete();
    segment.bundles.push_back(observe(92, 8));
    segment.bundles.push_back(accumulate(92, 0, 1, 3));
    segment.bundles.push_back(with_end(observe(92, 9)));
    segment.bundles.push_back(accumulate(40, 2, 0, 0));
    segment.bundles.push_back(accumulate(40, 2, 0, 1));
    segment.bundles.push_back(observe(40, 10));
    segments.push_back(segment);
  endfunction

  // Byte masks as the interlock sees them: nothing at or beyond the window
  function automatic bit [127:0] slot_reads(read_slot_t slot, int window_bytes);
    bit [127:0] mask = 0;
    if (slot.enable)
      for (int k = 0; k <= slot.length; k++)
        if (slot.offset + k < window_bytes)
          mask[slot.offset + k] = 1;
    return mask;
  endfunction

  function automatic bit [127:0] bundle_reads(bundle_t bundle, int window_bytes);
    return slot_reads(bundle.read[0], window_bytes) | slot_reads(bundle.read[1], window_bytes) |
           slot_reads(bundle.read[2], window_bytes);
  endfunction

  function automatic bit [127:0] bundle_writes(bundle_t bundle, int window_bytes);
    bit [127:0] mask = 0;
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < 4; k++)
        if (bundle.modify[s].enables[k] && bundle.modify[s].offset + k < window_bytes)
          mask[bundle.modify[s].offset + k] = 1;
    return mask;
  endfunction

  // Expected issues of one packet, in cycles from its first issue, by the rules of the
  // specification: in order, one per cycle, a stall while a read byte is written by
  // one of the two bundles issued just before, and the target after the third delay
  // slot. A branch flag may only depend on bytes that the program has not written.
  function automatic string plan_packet(ref bundle_t image [int], input int start, input bit [1023:0] window,
                                        ref mask_row_t rows [int], input int window_bytes,
                                        ref planned_issue_t plan [$]);
    bit [127:0] writes [$];
    bit [127:0] written = 0;
    int         address = start;
    int         last = -1;
    int         slots_left = 0;
    bit         taken = 0;
    bit         ending = 0;
    int         target = 0;

    plan.delete();
    for (int n = 0; n < 256; n++) begin
      bundle_t        bundle;
      bit [127:0]     reads;
      planned_issue_t issue;
      bit             blocked;
      int             next;

      if (!image.exists(address))
        return $sformatf("no bundle at %0d", address);
      bundle = image[address];
      reads = bundle_reads(bundle, window_bytes);

      issue.address = address;
      issue.cycle = last + 1;
      issue.control = bundle.control;
      do begin
        blocked = 0;
        foreach (plan[j])
          if (plan[j].cycle >= issue.cycle - 2 && (writes[j] & reads) != 0)
            blocked = 1;
        if (blocked)
          issue.cycle++;
      end while (blocked);
      issue.stall = issue.cycle - (last + 1);
      plan.push_back(issue);
      writes.push_back(bundle_writes(bundle, window_bytes));
      last = issue.cycle;

      next = (address + 1) % 512;
      if (slots_left > 0) begin
        if (bundle.control inside {CONTROL_BRANCH, CONTROL_END})
          return $sformatf("control in a delay slot at %0d", address);
        slots_left--;
        if (slots_left == 0) begin
          if (ending)
            return "";
          if (taken)
            next = target;
        end
      end else if (bundle.control inside {CONTROL_BRANCH, CONTROL_END}) begin
        bit flag = 1;
        int select = bundle.flag_select[1:0];
        if (select != 3) begin
          read_slot_t slot = bundle.read[select];
          bit [31:0]  value = 0;
          if ((slot_reads(slot, window_bytes) & written) != 0)
            return $sformatf("branch at %0d reads a byte that its program wrote", address);
          if (slot.enable)
            for (int k = 0; k <= slot.length; k++)
              value = {value[23:0], slot.offset + k < window_bytes ? window[8*(slot.offset + k) +: 8] : 8'd0};
          if (!rows.exists(bundle.row))
            return $sformatf("branch at %0d uses row %0d, not loaded", address, bundle.row);
          flag = ((value ^ rows[bundle.row].word[bundle.compare_select[select][1:0]]) &
                  rows[bundle.row].word[bundle.compare_select[select][3:2]]) == 0;
        end
        slots_left = 3;
        ending = bundle.control == CONTROL_END;
        taken = ending || (flag ^ bundle.flag_select[2]);
        target = bundle.target;
      end
      written |= writes[writes.size() - 1];
      address = next;
    end
    return "no END within 256 issues";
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

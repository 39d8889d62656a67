// Cycle-level reference model of the issue unit
package issue_model_pkg;

  // Bundle fields, first member at the top bit
  typedef struct packed {
    bit       enable;
    bit [1:0] length;
    bit [6:0] offset;
  } read_slot_t;

  typedef struct packed {
    bit [1:0] source;
    bit [1:0] operation;
    bit [3:0] enables;
    bit [6:0] offset;
  } modify_slot_t;

  typedef struct packed {
    bit       enable;
    bit [2:0] source;
    bit [3:0] index;
  } meta_write_t;

  typedef struct packed {
    bit [9:0]           reserved;
    bit [7:0]           row;
    bit [8:0]           target;
    bit [2:0]           flag_select;
    bit [1:0]           control;
    meta_write_t [1:0]  meta;
    bit [1:0][3:0]      modify_select;
    bit [2:0][3:0]      compare_select;
    modify_slot_t [1:0] modify;
    read_slot_t [2:0]   read;
  } bundle_t;

  localparam bit [1:0] CONTROL_NEXT   = 2'd0;
  localparam bit [1:0] CONTROL_BRANCH = 2'd1;
  localparam bit [1:0] CONTROL_END    = 2'd2;

  localparam bit [1:0] OPERATION_ADD     = 2'd0;
  localparam bit [1:0] OPERATION_SUB     = 2'd1;
  localparam bit [1:0] OPERATION_REPLACE = 2'd2;
  localparam bit [1:0] OPERATION_XOR     = 2'd3;

  localparam bit [2:0] META_MODIFY0 = 3'd3;
  localparam bit [2:0] META_MODIFY1 = 3'd4;
  localparam bit [2:0] META_WORD3   = 3'd5;
  localparam bit [2:0] META_FLAGS   = 3'd6;
  localparam bit [2:0] META_ZERO    = 3'd7;

  // Register-port address map
  localparam bit [15:0] ADDRESS_MASK_TABLE   = 16'h0800;
  localparam bit [15:0] ADDRESS_ENTRY_TABLE  = 16'h0C00;
  localparam bit [15:0] ADDRESS_CONTROL      = 16'h0D00;
  localparam bit [15:0] ADDRESS_STATUS       = 16'h0D01;
  localparam bit [15:0] ADDRESS_HEADERS      = 16'h0D02;
  localparam bit [15:0] ADDRESS_ISSUE_CYCLES = 16'h0D03;
  localparam bit [15:0] ADDRESS_STALL_CYCLES = 16'h0D04;

  localparam int CONTEXT_BYTES = 128;

  function automatic bit is_instruction_address(bit [15:0] address);
    return address < ADDRESS_MASK_TABLE;
  endfunction

  function automatic bit is_mask_address(bit [15:0] address);
    return address >= ADDRESS_MASK_TABLE && address < ADDRESS_ENTRY_TABLE;
  endfunction

  function automatic bit is_entry_address(bit [15:0] address);
    return address >= ADDRESS_ENTRY_TABLE && address < ADDRESS_ENTRY_TABLE + 16'd64;
  endfunction

  function automatic bit is_store_address(bit [15:0] address);
    return address < ADDRESS_ENTRY_TABLE;
  endfunction

  // One access as it reaches the core
  typedef struct {
    int        id;
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    bit [31:0] staged;
    longint    cycle;
  } port_access_t;

  // A bundle between issue and write-back
  typedef struct {
    bit         valid;
    int         context_id;
    int         packet;
    bit [127:0] mask;
    bit [7:0]   bytes [CONTEXT_BYTES];
    bit [1:0]   meta_valid;
    bit [3:0]   meta_index [2];
    bit [31:0]  meta_value [2];
    bit         hands_over;
  } writeback_t;

  // An output register keeps its data while it is empty. What it holds after a core
  // reset is not specified, so known stays clear until the first beat is loaded.
  typedef struct {
    bit         full;
    bit         known;
    bit [511:0] data;
    int         packet;
    int         beat;
    bit         staged;
    bit [511:0] staged_data;
    int         staged_packet;
    int         staged_beat;
    int         position;
    int         next_beat;
  } output_path_t;

  typedef struct {
    int        context_id;
    bit [5:0]  packet_type;
    bit [20:0] entry;
    longint    first_beat;
    longint    second_beat;
    longint    ready;
    longint    first_fetch;
    longint    first_issue;
    longint    last_issue;
    longint    handed;
    int        issue_cycles;
    int        stall_cycles;
    longint    header_taken [2];
    longint    meta_taken [2];
    bit        lost;
  } packet_t;

  typedef struct {
    longint   cycle;
    bit [8:0] address;
    int       context_id;
    int       packet;
    bit [1:0] control;
    bit       ignored;
  } issue_event_t;

  typedef enum int {
    CONTEXT_EMPTY,
    CONTEXT_LOADING,
    CONTEXT_LOADED,
    CONTEXT_EXECUTING,
    CONTEXT_HANDED
  } context_state_t;

  class issue_model;
    int window_bytes;
    longint cycle;
    int errors;
    bit in_reset;

    // Stores, with a record of what the host has written
    bit [127:0] instruction_store [512];
    bit [1:0]   instruction_known [512];
    bit [127:0] mask_table [256];
    bit [1:0]   mask_known [256];
    bit [20:0]  entry_table [64];
    bit         entry_known [64];

    // cfg_clk side
    bit [31:0] staging;
    int        next_access_id;

    // Registers
    bit        run;
    bit        nested_error;
    bit        invalid_error;
    bit [31:0] header_count;
    bit [31:0] issue_count;
    bit [31:0] stall_count;

    // Loader and contexts
    bit             next_second;
    int             load_context;
    context_state_t context_state [2];
    bit [7:0]       header [2][CONTEXT_BYTES];
    bit [31:0]      metadata [2][16];
    int             context_packet [2];
    longint         context_first_beat [2];
    longint         context_ready_cycle [2];
    bit [5:0]       context_type [2];
    bit [20:0]      context_entry [2];
    int             context_copies [2];
    bit             hand_after [2];
    bit             invalid_turn;

    // Fetch and issue
    bit       fetch_running;
    int       fetch_context;
    int       turn;
    bit [8:0] want;
    bit       fr_valid;
    bit [8:0] fr_address;
    bundle_t  fr_bundle;
    int       fr_context;
    bit       ir_valid;
    bit [8:0] ir_address;
    bundle_t  ir_bundle;
    int       ir_context;
    bit       redirect_armed;
    bit       redirect_end;
    bit       redirect_taken;
    bit [8:0] redirect_slot;
    bit [8:0] redirect_target;
    int       since_control;
    int       end_slots;
    writeback_t execute_stage;
    writeback_t writeback_stage;

    // Output paths and the contexts handed over, oldest first
    output_path_t header_path;
    output_path_t meta_path;
    int           handed [$];

    // Register-port accesses on their way to the core
    port_access_t scheduled [$];
    port_access_t deferred;
    bit           deferred_valid;
    bit [31:0]    read_result [int];
    longint       access_cycle [int];
    int           deferred_count;

    // Records for the testbench
    packet_t      packets [$];
    bit           log_issue;
    issue_event_t issue_log [$];
    longint       lookup_log [$];
    longint       redirect_log [$];
    longint       instruction_access_log [$];
    longint       mask_access_log [$];
    longint       entry_access_log [$];

    function new(int window_bytes);
      this.window_bytes = window_bytes;
      cycle = 0;
      errors = 0;
      in_reset = 0;
      staging = 0;
      next_access_id = 0;
      log_issue = 0;
      deferred_count = 0;
      foreach (instruction_known[i]) instruction_known[i] = 0;
      foreach (mask_known[i]) mask_known[i] = 0;
      foreach (entry_known[i]) entry_known[i] = 0;
      reset_core();
    endfunction

    function void report(string message);
      errors++;
      $display("model: cycle %0d: %s", cycle, message);
    endfunction

    // Offset of a cycle to the nearest lookup (0) or redirect (1) in the logs
    function longint nearest_event(longint at_cycle, bit redirect);
      longint best = 1000;
      longint offset;
      int     count = redirect ? redirect_log.size() : lookup_log.size();
      for (int i = 0; i < count; i++) begin
        offset = at_cycle - (redirect ? redirect_log[i] : lookup_log[i]);
        if ((offset < 0 ? -offset : offset) < (best < 0 ? -best : best))
          best = offset;
      end
      return best;
    endfunction

    // Core reset: everything but the stores and the cfg_clk side
    function void reset_core();
      run = 0;
      nested_error = 0;
      invalid_error = 0;
      header_count = 0;
      issue_count = 0;
      stall_count = 0;
      next_second = 0;
      load_context = 0;
      for (int c = 0; c < 2; c++) begin
        if (context_state[c] != CONTEXT_EMPTY && context_packet[c] >= 0 && context_packet[c] < packets.size())
          packets[context_packet[c]].lost = 1;
        context_state[c] = CONTEXT_EMPTY;
        context_packet[c] = -1;
        context_copies[c] = 0;
        hand_after[c] = 0;
      end
      invalid_turn = 0;
      fetch_running = 0;
      fetch_context = 0;
      turn = 0;
      want = 0;
      fr_valid = 0;
      ir_valid = 0;
      redirect_armed = 0;
      since_control = 3;
      end_slots = 0;
      execute_stage.valid = 0;
      writeback_stage.valid = 0;
      header_path.full = 0;
      header_path.known = 0;
      header_path.staged = 0;
      header_path.position = 0;
      header_path.next_beat = 0;
      meta_path.full = 0;
      meta_path.known = 0;
      meta_path.staged = 0;
      meta_path.position = 0;
      meta_path.next_beat = 0;
      handed.delete();
      deferred_valid = 0;
    endfunction

    function void reset_cfg();
      staging = 0;
    endfunction

    // Outputs in the current cycle
    function bit input_ready();
      return next_second || (run && context_state[load_context] == CONTEXT_EMPTY);
    endfunction

    function bit idle();
      return context_state[0] == CONTEXT_EMPTY && context_state[1] == CONTEXT_EMPTY &&
             !fr_valid && !ir_valid && !execute_stage.valid && !writeback_stage.valid &&
             !header_path.full && !header_path.staged && !meta_path.full && !meta_path.staged;
    endfunction

    function bit context_ready(int c);
      return context_state[c] == CONTEXT_LOADED && cycle >= context_ready_cycle[c];
    endfunction

    // A host transfer on the cfg_clk side. Even store words stop at the staging register.
    function bit cfg_request(bit write, bit [15:0] address, bit [31:0] data, output port_access_t access);
      access.id = next_access_id++;
      access.write = write;
      access.address = address;
      access.data = data;
      access.staged = staging;
      access.cycle = -1;
      if (write && is_store_address(address) && !address[0]) begin
        staging = data;
        return 0;
      end
      return 1;
    endfunction

    function void schedule(port_access_t access, longint at_cycle);
      if (at_cycle <= cycle)
        report($sformatf("access %0d to %h scheduled for cycle %0d, already past", access.id, access.address, at_cycle));
      access.cycle = at_cycle;
      scheduled.push_back(access);
    endfunction

    // An access whose core cycle the clock edges do not fix (the first after a reset),
    // made between two cycles. Only accesses whose outcome does not depend on that cycle
    // are accepted.
    function void apply_now(port_access_t access);
      bit quiet = idle() && !next_second;
      bit timed = is_instruction_address(access.address) || is_mask_address(access.address) ||
                  (access.write && !is_entry_address(access.address)) ||
                  (!access.write && access.address >= ADDRESS_STATUS && access.address <= ADDRESS_STALL_CYCLES);
      if (timed && !quiet)
        report($sformatf("access %0d to %h with no fixed cycle while the core is busy", access.id, access.address));
      access.cycle = cycle;
      if (!access.write)
        read_result[access.id] = read_register(access.address);
      access_cycle[access.id] = cycle;
      write_register(access);
    endfunction

    function bit [31:0] word_of(bit [127:0] row, int word);
      return row[32*word +: 32];
    endfunction

    function bit [31:0] read_register(bit [15:0] address);
      if (is_instruction_address(address)) begin
        if (!instruction_known[address[10:2]][address[1]])
          report($sformatf("read of instruction word %h that was never written", address));
        return word_of(instruction_store[address[10:2]], address[1:0]);
      end
      if (is_mask_address(address)) begin
        if (!mask_known[address[9:2]][address[1]])
          report($sformatf("read of mask word %h that was never written", address));
        return word_of(mask_table[address[9:2]], address[1:0]);
      end
      if (is_entry_address(address)) begin
        if (!entry_known[address[5:0]])
          report($sformatf("read of entry %h that was never written", address));
        return {11'b0, entry_table[address[5:0]]};
      end
      case (address)
        ADDRESS_CONTROL:      return {31'b0, run};
        ADDRESS_STATUS:       return {29'b0, invalid_error, nested_error, idle()};
        ADDRESS_HEADERS:      return header_count;
        ADDRESS_ISSUE_CYCLES: return issue_count;
        ADDRESS_STALL_CYCLES: return stall_count;
        default:              return 0;
      endcase
    endfunction

    // Store writes land even during a core reset, register writes do not
    function void write_register(port_access_t access);
      bit [63:0] half;
      if (!access.write)
        return;
      half = {access.data, access.staged};
      if (is_instruction_address(access.address)) begin
        if (access.address[0]) begin
          instruction_store[access.address[10:2]][64*access.address[1] +: 64] = half;
          instruction_known[access.address[10:2]][access.address[1]] = 1;
        end
      end else if (is_mask_address(access.address)) begin
        if (access.address[0]) begin
          mask_table[access.address[9:2]][64*access.address[1] +: 64] = half;
          mask_known[access.address[9:2]][access.address[1]] = 1;
        end
      end else if (is_entry_address(access.address)) begin
        entry_table[access.address[5:0]] = access.data[20:0];
        entry_known[access.address[5:0]] = 1;
      end else if (!in_reset) begin
        if (access.address == ADDRESS_CONTROL)
          run = access.data[0];
        else if (access.address == ADDRESS_STATUS) begin
          if (access.data[1])
            nested_error = 0;
          if (access.data[2])
            invalid_error = 0;
        end
      end
    endfunction

    // Byte masks and slot values
    function bit [127:0] read_mask(bundle_t bundle);
      bit [127:0] mask = 0;
      for (int i = 0; i < 3; i++)
        if (bundle.read[i].enable)
          for (int k = 0; k <= bundle.read[i].length; k++)
            if (bundle.read[i].offset + k < window_bytes)
              mask[bundle.read[i].offset + k] = 1;
      return mask;
    endfunction

    function bit [127:0] pending_mask(int c);
      bit [127:0] mask = 0;
      if (execute_stage.valid && execute_stage.context_id == c)
        mask |= execute_stage.mask;
      if (writeback_stage.valid && writeback_stage.context_id == c)
        mask |= writeback_stage.mask;
      return mask;
    endfunction

    function bit [31:0] read_value(int c, read_slot_t slot);
      bit [31:0] value = 0;
      if (!slot.enable)
        return 0;
      for (int k = 0; k <= slot.length; k++) begin
        value = value << 8;
        if (slot.offset + k < window_bytes)
          value[7:0] = header[c][slot.offset + k];
      end
      return value;
    endfunction

    function bit [511:0] header_beat(int c, int beat);
      bit [511:0] data = 0;
      for (int i = 0; i < 64; i++)
        if (64*beat + i < window_bytes)
          data[8*i +: 8] = header[c][64*beat + i];
      return data;
    endfunction

    function bit [255:0] meta_beat(int c, int beat);
      bit [255:0] data = 0;
      for (int r = 0; r < 8; r++)
        data[32*r +: 32] = metadata[c][8*beat + r];
      return data;
    endfunction

    // Execute the bundle in the issue register
    function void execute(output writeback_t result, output bit nested);
      bundle_t    bundle = ir_bundle;
      int         c = ir_context;
      bit [127:0] row;
      bit [31:0]  value [3];
      bit [31:0]  modify_result [2];
      bit [2:0]   flags;
      bit [31:0]  immediate;
      bit [31:0]  mask;
      bit [31:0]  operand;
      bit         flag;
      int         byte_index;

      nested = 0;
      if (mask_known[bundle.row] != 2'b11)
        report($sformatf("bundle %0d uses mask row %0d that was never written", ir_address, bundle.row));
      row = mask_table[bundle.row];

      for (int i = 0; i < 3; i++) begin
        value[i] = read_value(c, bundle.read[i]);
        immediate = word_of(row, bundle.compare_select[i][1:0]);
        mask = word_of(row, bundle.compare_select[i][3:2]);
        flags[i] = ((value[i] ^ immediate) & mask) == 0;
      end

      for (int s = 0; s < 2; s++) begin
        operand = bundle.modify[s].source == 3 ? 32'd0 : value[bundle.modify[s].source];
        immediate = word_of(row, bundle.modify_select[s][1:0]);
        mask = word_of(row, bundle.modify_select[s][3:2]);
        case (bundle.modify[s].operation)
          OPERATION_ADD:     modify_result[s] = operand + immediate;
          OPERATION_SUB:     modify_result[s] = operand - immediate;
          OPERATION_REPLACE: modify_result[s] = (operand & ~mask) | (immediate & mask);
          default:           modify_result[s] = operand ^ immediate;
        endcase
      end

      result.valid = 1;
      result.context_id = c;
      result.packet = context_packet[c];
      result.mask = 0;
      result.meta_valid = 0;
      result.hands_over = 0;
      foreach (result.bytes[i]) result.bytes[i] = 0;
      for (int s = 0; s < 2; s++)
        for (int k = 0; k < 4; k++) begin
          byte_index = bundle.modify[s].offset + k;
          if (bundle.modify[s].enables[k] && byte_index < window_bytes) begin
            result.mask[byte_index] = 1;
            result.bytes[byte_index] = modify_result[s][31 - 8*k -: 8];
          end
        end

      for (int m = 0; m < 2; m++)
        if (bundle.meta[m].enable) begin
          result.meta_valid[m] = 1;
          result.meta_index[m] = bundle.meta[m].index;
          case (bundle.meta[m].source)
            3'd0, 3'd1, 3'd2: result.meta_value[m] = value[bundle.meta[m].source];
            META_MODIFY0:     result.meta_value[m] = modify_result[0];
            META_MODIFY1:     result.meta_value[m] = modify_result[1];
            META_WORD3:       result.meta_value[m] = word_of(row, 3);
            META_FLAGS:       result.meta_value[m] = {29'b0, flags};
            default:          result.meta_value[m] = 0;
          endcase
        end

      // Delay slots of an END, then the control field itself
      if (end_slots > 0) begin
        end_slots--;
        if (end_slots == 0)
          result.hands_over = 1;
      end
      flag = bundle.flag_select[1:0] == 2'd3 ? 1'b1 : flags[bundle.flag_select[1:0]];
      flag ^= bundle.flag_select[2];
      if (bundle.control == CONTROL_BRANCH || bundle.control == CONTROL_END) begin
        if (since_control < 3) begin
          nested = 1;
          since_control++;
        end else begin
          since_control = 0;
          redirect_armed = 1;
          redirect_slot = ir_address + 9'd3;
          redirect_target = bundle.target;
          redirect_end = bundle.control == CONTROL_END;
          redirect_taken = bundle.control == CONTROL_END || flag;
          if (bundle.control == CONTROL_END)
            end_slots = 3;
        end
      end else if (since_control < 3) begin
        since_control++;
      end

      if (log_issue) begin
        issue_event_t event_record;
        event_record.cycle = cycle;
        event_record.address = ir_address;
        event_record.context_id = c;
        event_record.packet = context_packet[c];
        event_record.control = bundle.control;
        event_record.ignored = nested;
        issue_log.push_back(event_record);
      end
    endfunction

    // The turn of a loaded context: start its program, or pass it on if its entry is not valid
    function bit take_turn(output bit [8:0] start, output int invalid_now);
      int c = turn;
      invalid_now = -1;
      start = context_entry[c][8:0];
      turn ^= 1;
      if (context_entry[c][9]) begin
        fetch_context = c;
        context_state[c] = CONTEXT_EXECUTING;
        packets[context_packet[c]].first_fetch = cycle;
        return 1;
      end
      // The status bit is set when the turn comes, even when the hand-over waits for
      // the context before it to finish.
      invalid_turn = 1;
      if (context_state[c ^ 1] == CONTEXT_EXECUTING)
        hand_after[c ^ 1] = 1;
      else
        invalid_now = c;
      return 0;
    endfunction

    function void hand_over(int c);
      context_state[c] = CONTEXT_HANDED;
      context_copies[c] = 4;
      handed.push_back(c);
      packets[context_packet[c]].handed = cycle;
      if (hand_after[c]) begin
        hand_after[c] = 0;
        hand_over(c ^ 1);
      end
    endfunction

    // Next beat of a path, taken from the oldest handed context that still has one
    function bit beat_available(ref output_path_t path);
      return path.position < handed.size();
    endfunction

    function void copy_beat(ref output_path_t path, input bit is_header, input bit to_stage);
      int         c = handed[path.position];
      bit [511:0] data;
      if (is_header)
        data = header_beat(c, path.next_beat);
      else
        data = {256'b0, meta_beat(c, path.next_beat)};
      if (to_stage) begin
        path.staged = 1;
        path.staged_data = data;
        path.staged_packet = context_packet[c];
        path.staged_beat = path.next_beat;
      end else begin
        path.full = 1;
        path.known = 1;
        path.data = data;
        path.packet = context_packet[c];
        path.beat = path.next_beat;
      end
      context_copies[c]--;
      path.next_beat++;
      if (path.next_beat == 2) begin
        path.next_beat = 0;
        path.position++;
      end
    endfunction

    function bit path_step(ref output_path_t path, input bit ready, input bit is_header);
      bit load = !path.full || ready;
      bit second_taken = path.full && ready && path.beat == 1;
      if (path.full && ready) begin
        if (is_header)
          packets[path.packet].header_taken[path.beat] = cycle;
        else
          packets[path.packet].meta_taken[path.beat] = cycle;
      end
      if (load) begin
        if (path.staged) begin
          path.full = 1;
          path.known = 1;
          path.data = path.staged_data;
          path.packet = path.staged_packet;
          path.beat = path.staged_beat;
          path.staged = 0;
          if (beat_available(path))
            copy_beat(path, is_header, 1);
        end else if (beat_available(path)) begin
          copy_beat(path, is_header, 0);
        end else begin
          path.full = 0;
        end
      end else if (!path.staged && beat_available(path)) begin
        copy_beat(path, is_header, 1);
      end
      return second_taken;
    endfunction

    // One core cycle: the inputs are those sampled at the edge that ends it
    function void step(bit in_valid, bit [511:0] in_data, bit [5:0] in_type,
                       bit header_ready, bit meta_ready);
      port_access_t access;
      bit           have_access;
      bit           instruction_port;
      bit           mask_port;
      bit           lookup_now [2];
      bit           stall;
      bit           issue;
      bit           accept;
      bit           consumed;
      bit           nested;
      writeback_t   executed;
      bit           fetch_was_running;
      bit           fa_valid;
      bit [8:0]     fa_address;
      bit [8:0]     start;
      int           invalid_now;
      bit           accepting;
      bit           second_taken;
      int           c;

      // Register-port access of this cycle
      have_access = 0;
      if (deferred_valid) begin
        access = deferred;
        have_access = 1;
        deferred_valid = 0;
      end else if (scheduled.size() != 0 && scheduled[0].cycle <= cycle) begin
        if (scheduled[0].cycle < cycle)
          report($sformatf("access %0d missed its cycle %0d", scheduled[0].id, scheduled[0].cycle));
        access = scheduled.pop_front();
        have_access = 1;
      end

      if (in_reset) begin
        if (have_access)
          write_register(access);
        reset_core();
        cycle++;
        return;
      end

      for (int k = 0; k < 2; k++)
        lookup_now[k] = (context_state[k] == CONTEXT_LOADING || context_state[k] == CONTEXT_LOADED) &&
                        context_first_beat[k] == cycle - 1;
      if (lookup_now[0] || lookup_now[1])
        lookup_log.push_back(cycle);
      if (have_access && is_entry_address(access.address) && (lookup_now[0] || lookup_now[1])) begin
        deferred = access;
        deferred_valid = 1;
        deferred_count++;
        have_access = 0;
      end
      instruction_port = have_access && is_instruction_address(access.address);
      mask_port = have_access && is_mask_address(access.address);
      if (have_access) begin
        access_cycle[access.id] = cycle;
        if (instruction_port)
          instruction_access_log.push_back(cycle);
        if (mask_port)
          mask_access_log.push_back(cycle);
        if (is_entry_address(access.address))
          entry_access_log.push_back(cycle);
        if (!access.write)
          read_result[access.id] = read_register(access.address);
      end

      // Entry-table lookups
      for (int k = 0; k < 2; k++)
        if (lookup_now[k]) begin
          if (!entry_known[context_type[k]])
            report($sformatf("lookup of type %0d whose entry was never written", context_type[k]));
          context_entry[k] = entry_table[context_type[k]];
          packets[context_packet[k]].entry = context_entry[k];
        end

      // Issue
      stall = 0;
      issue = 0;
      nested = 0;
      executed.valid = 0;
      if (ir_valid) begin
        stall = (read_mask(ir_bundle) & pending_mask(ir_context)) != 0;
        issue = !stall && !mask_port;
      end
      accept = !ir_valid || issue;
      consumed = fr_valid && accept;
      if (issue) begin
        if (ir_bundle.reserved != 0)
          report($sformatf("bundle %0d has reserved bits set", ir_address));
        execute(executed, nested);
        if (packets[context_packet[ir_context]].issue_cycles == 0)
          packets[context_packet[ir_context]].first_issue = cycle;
        packets[context_packet[ir_context]].issue_cycles++;
        packets[context_packet[ir_context]].last_issue = cycle;
      end
      if (ir_valid && stall) begin
        packets[context_packet[ir_context]].stall_cycles++;
      end

      // Fetch address
      fa_valid = 0;
      fa_address = want;
      invalid_now = -1;
      fetch_was_running = fetch_running;
      if (fetch_running) begin
        if (consumed) begin
          fa_address = want + 9'd1;
          if (redirect_armed && want == redirect_slot) begin
            redirect_armed = 0;
            if (redirect_end) begin
              if (context_ready(turn)) begin
                if (take_turn(start, invalid_now))
                  fa_address = start;
                else
                  fetch_running = 0;
              end else begin
                fetch_running = 0;
              end
            end else if (redirect_taken) begin
              fa_address = redirect_target;
            end
            if (fetch_running && (redirect_end || redirect_taken))
              redirect_log.push_back(cycle);
          end
        end
        if (fetch_running) begin
          want = fa_address;
          fa_valid = 1;
        end
      end
      if (!fetch_was_running && context_ready(turn)) begin
        if (take_turn(start, invalid_now)) begin
          fetch_running = 1;
          want = start;
          fa_address = start;
          fa_valid = 1;
        end
      end
      if (fa_valid && instruction_port)
        fa_valid = 0;
      if (fa_valid && instruction_known[fa_address] != 2'b11)
        report($sformatf("fetch of bundle %0d that was never written", fa_address));

      // Output paths
      second_taken = path_step(header_path, header_ready, 1);
      void'(path_step(meta_path, meta_ready, 0));

      // Header input
      accepting = in_valid && input_ready();
      if (accepting) begin
        c = load_context;
        if (!next_second) begin
          packet_t record;
          record = '{default: 0};
          record.context_id = c;
          record.packet_type = in_type;
          record.first_beat = cycle;
          record.header_taken[0] = -1;
          record.header_taken[1] = -1;
          record.meta_taken[0] = -1;
          record.meta_taken[1] = -1;
          record.first_issue = -1;
          record.handed = -1;
          packets.push_back(record);
          context_packet[c] = packets.size() - 1;
          context_state[c] = CONTEXT_LOADING;
          context_first_beat[c] = cycle;
          context_type[c] = in_type;
          for (int i = 0; i < 64; i++)
            header[c][i] = i < window_bytes ? in_data[8*i +: 8] : 8'd0;
          next_second = 1;
        end else begin
          for (int i = 0; i < 64; i++)
            header[c][64 + i] = 64 + i < window_bytes ? in_data[8*i +: 8] : 8'd0;
          context_state[c] = CONTEXT_LOADED;
          context_ready_cycle[c] = (context_first_beat[c] + 2 > cycle + 1 ? context_first_beat[c] + 2 : cycle + 1) + 1;
          packets[context_packet[c]].second_beat = cycle;
          packets[context_packet[c]].ready = context_ready_cycle[c];
          next_second = 0;
          load_context ^= 1;
        end
      end

      // Write-back and hand-over at the end of the cycle
      if (writeback_stage.valid) begin
        for (int i = 0; i < CONTEXT_BYTES; i++)
          if (writeback_stage.mask[i])
            header[writeback_stage.context_id][i] = writeback_stage.bytes[i];
        for (int m = 0; m < 2; m++)
          if (writeback_stage.meta_valid[m])
            metadata[writeback_stage.context_id][writeback_stage.meta_index[m]] = writeback_stage.meta_value[m];
        if (writeback_stage.hands_over)
          hand_over(writeback_stage.context_id);
      end
      writeback_stage = execute_stage;
      execute_stage = executed;
      if (invalid_now >= 0)
        hand_over(invalid_now);

      for (int k = 0; k < 2; k++)
        if ((context_state[k] == CONTEXT_LOADING || context_state[k] == CONTEXT_LOADED) &&
            context_first_beat[k] == cycle - 2) begin
          metadata[k][0] = {21'b0, context_entry[k][20:10]};
          for (int r = 1; r < 16; r++)
            metadata[k][r] = 0;
        end

      for (int k = 0; k < 2; k++)
        if (context_state[k] == CONTEXT_HANDED && context_copies[k] == 0)
          context_state[k] = CONTEXT_EMPTY;
      while (handed.size() != 0 && header_path.position > 0 && meta_path.position > 0) begin
        void'(handed.pop_front());
        header_path.position--;
        meta_path.position--;
      end

      if (have_access)
        write_register(access);
      if (nested)
        nested_error = 1;
      if (invalid_turn)
        invalid_error = 1;
      invalid_turn = 0;
      issue_count += issue;
      stall_count += ir_valid && stall;
      header_count += second_taken;

      // Pipeline registers
      if (consumed) begin
        ir_valid = 1;
        ir_bundle = fr_bundle;
        ir_address = fr_address;
        ir_context = fr_context;
      end else if (accept) begin
        ir_valid = 0;
      end
      fr_valid = fa_valid;
      if (fa_valid) begin
        fr_address = fa_address;
        fr_bundle = instruction_store[fa_address];
        fr_context = fetch_context;
      end

      cycle++;
    endfunction

  endclass

endpackage

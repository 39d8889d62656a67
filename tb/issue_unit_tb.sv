`timescale 1ns/1ps

// Self-checking top-level testbench of the issue unit
module issue_unit_tb;
  import issue_model_pkg::*;
  import issue_tb_pkg::*;

  // Clocks
  // The cfg_clk period is the multiple of a quarter core period nearest to 10 ns and its
  // high phase is a whole number of half core periods, so every cfg_clk edge keeps at
  // least an eighth of a core period from every core_clk edge and no two edges race.
  real    core_period = 1.1428;
  real    cfg_period;
  real    cfg_high;
  real    cfg_phase;
  bit     clocks_set = 0;
  logic   core_clk = 0;
  logic   cfg_clk = 0;
  longint core_edges = 0;
  longint cfg_edges = 0;

  initial begin : core_clock
    longint edge_index = 0;
    real    ratio;
    void'($value$plusargs("period_ns=%f", core_period));
    ratio = $floor(40.0 / core_period + 0.5) / 4.0;
    if (ratio < 1.0)
      ratio = 1.0;
    cfg_period = ratio * core_period;
    cfg_high = $ceil(ratio) / 2.0 * core_period;
    cfg_phase = core_period / 8.0;
    clocks_set = 1;
    forever begin
      edge_index++;
      #(edge_index * core_period - $realtime);
      core_edges = edge_index;
      core_clk = 1;
      #(edge_index * core_period + core_period / 2.0 - $realtime);
      core_clk = 0;
    end
  end

  initial begin : cfg_clock
    longint edge_index = 0;
    wait (clocks_set);
    forever begin
      #(cfg_phase + edge_index * cfg_period - $realtime);
      check_edge_distance();
      cfg_edges = edge_index + 1;
      cfg_clk = 1;
      #(cfg_phase + edge_index * cfg_period + cfg_high - $realtime);
      check_edge_distance();
      cfg_clk = 0;
      edge_index++;
    end
  end

  // DUT
  logic         core_rst_n = 0;
  logic         cfg_rst_n = 0;
  logic         hdr_in_valid = 0;
  logic [511:0] hdr_in_data = 0;
  logic [5:0]   hdr_in_type = 0;
  wire          hdr_in_ready;
  wire          hdr_out_valid;
  logic         hdr_out_ready = 0;
  wire  [511:0] hdr_out_data;
  wire          meta_out_valid;
  logic         meta_out_ready = 0;
  wire  [255:0] meta_out_data;
  logic         cfg_req = 0;
  logic         cfg_write = 0;
  logic [15:0]  cfg_addr = 0;
  logic [31:0]  cfg_wdata = 0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [8:0]   scan_in = 0;
  wire  [8:0]   scan_out;

  issue_unit dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .hdr_in_valid   (hdr_in_valid),
    .hdr_in_ready   (hdr_in_ready),
    .hdr_in_data    (hdr_in_data),
    .hdr_in_type    (hdr_in_type),
    .hdr_out_valid  (hdr_out_valid),
    .hdr_out_ready  (hdr_out_ready),
    .hdr_out_data   (hdr_out_data),
    .meta_out_valid (meta_out_valid),
    .meta_out_ready (meta_out_ready),
    .meta_out_data  (meta_out_data),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Reference model and results
  issue_model model;
  int         errors = 0;
  bit         checking = 0;
  string      test_name;
  int         window_bytes;

  function automatic void fail(string message);
    errors++;
    $display("error: %0.3f ns, cycle %0d: %s", $realtime, core_edges, message);
    if (errors >= 20) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void phase(string name);
    $display("cycle %0d: %s", core_edges, name);
  endfunction

  function automatic void expect_value(longint seen, longint expected, string what);
    if (seen != expected)
      fail($sformatf("%s: expected %0d (0x%0h), seen %0d (0x%0h)", what, expected, expected, seen, seen));
  endfunction

  function automatic void check_edge_distance();
    real position = $realtime / (core_period / 2.0);
    real distance = (position - $floor(position + 0.5)) * core_period / 2.0;
    if (distance < 0)
      distance = -distance;
    if (distance < core_period / 16.0)
      fail($sformatf("cfg_clk edge %0.3f ns from a core_clk edge", distance));
  endfunction

  // Reset pins. They change a quarter core period away from every edge.
  longint core_reset_events = 0;
  longint cfg_reset_events = 0;
  longint core_reset_fall_cycle = 0;
  longint core_reset_rise_cycle = 0;
  realtime core_reset_rise_time = 0;
  realtime cfg_reset_rise_time = 0;
  bit [31:0] rdata_held = 0;

  always @(negedge core_rst_n) begin
    core_reset_events++;
    core_reset_fall_cycle = core_edges;
  end

  always @(posedge core_rst_n) begin
    core_reset_rise_cycle = core_edges;
    core_reset_rise_time = $realtime;
  end

  always @(negedge cfg_rst_n) begin
    cfg_reset_events++;
    rdata_held = 0;
    if (model != null)
      model.reset_cfg();
  end

  always @(posedge cfg_rst_n) begin
    cfg_reset_rise_time = $realtime;
    if (model != null)
      model.reset_cfg();
  end

  task automatic to_reset_phase();
      @(negedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic at_test_phase();
      @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic reset_pulse(bit core, bit cfg, realtime length = 40.0);
      if (core)
      core_rst_n = 0;
    if (cfg)
      cfg_rst_n = 0;
    #(length);
    if (core)
      core_rst_n = 1;
    if (cfg)
      cfg_rst_n = 1;
  endtask

  // Header source, reset with the core
  typedef struct {
    bit [1023:0] data;
    bit [5:0]    packet_type;
    int          serial;
  } window_t;

  window_t source_queue [$];
  bit      source_valid = 0;
  int      source_beat = 0;
  int      source_gap_percent = 0;
  int      next_serial = 1;
  int      expected_serial [$];
  bit      serial_check = 1;
  longint  windows_accepted = 0;

  function automatic bit [1023:0] random_window(int serial);
    bit [1023:0] data;
    for (int i = 0; i < 32; i++)
      data[32*i +: 32] = $urandom;
    data[7:0] = serial[31:24];
    data[15:8] = serial[23:16];
    data[23:16] = serial[15:8];
    data[31:24] = serial[7:0];
    return data;
  endfunction

  function automatic void send_data(bit [5:0] packet_type, bit [1023:0] data);
    window_t window;
    window.data = data;
    window.packet_type = packet_type;
    window.serial = {data[7:0], data[15:8], data[23:16], data[31:24]};
    source_queue.push_back(window);
  endfunction

  // Only while hdr_in_ready is low, so no beat is withdrawn
  task automatic flush_source();
      if (hdr_in_ready)
      fail("source flushed while hdr_in_ready is high");
    source_queue.delete();
    source_valid = 0;
    source_beat = 0;
  endtask

  function automatic void send(bit [5:0] packet_type);
    send_data(packet_type, random_window(next_serial++));
  endfunction

  // Output sinks, reset with the core
  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;

  int     header_ready_mode = READY_ALWAYS;
  int     meta_ready_mode = READY_ALWAYS;
  int     header_ready_percent = 50;
  int     meta_ready_percent = 50;
  longint header_hold_until = 0;
  longint meta_hold_until = 0;

  typedef struct {
    longint     cycle;
    bit [511:0] data;
  } beat_t;

  bit     recording = 0;
  beat_t  header_beats [$];
  beat_t  meta_beats [$];
  int     header_beat_index = 0;

  function automatic bit sink_ready(int mode, int percent, longint hold_until, longint cycle);
    if (!core_rst_n || cycle < hold_until)
      return 0;
    case (mode)
      READY_TOGGLE: return cycle[0];
      READY_RANDOM: return $urandom_range(99) < percent;
      default:      return 1;
    endcase
  endfunction

  function automatic bit [7:0] byte_of(bit [511:0] data, int index);
    return data[8*index +: 8];
  endfunction

  // Every core cycle, half a period after its rising edge: sample the outputs, drive
  // the inputs that the next edge samples, compare with the model and step it.
  bit     last_in_ready = 0;
  longint compare_from = 0;
  bit     model_started = 0;

  // Cycles in which the context that the next window goes to is released, or stays with
  // one output path done and the other not, by {hdr_in_valid, hdr_out_ready, meta_out_ready}
  bit     release_bins_on = 0;
  int     release_bins [2][8];
  int     meta_ahead_bins [2][8];
  int     header_ahead_bins [2][8];

  always @(negedge core_clk) begin : cycle_tick
    longint     cycle;
    bit         in_ready;
    bit         out_valid;
    bit [511:0] out_data;
    bit         meta_valid;
    bit [255:0] meta_data;
    bit         header_ready;
    bit         meta_ready;
    bit [511:0] beat_data;
    bit [5:0]   beat_type;

    cycle = core_edges;
    in_ready = hdr_in_ready;
    out_valid = hdr_out_valid;
    out_data = hdr_out_data;
    meta_valid = meta_out_valid;
    meta_data = meta_out_data;

    if (!model_started) begin
      model.cycle = cycle;
      model_started = 1;
    end
    if (model.cycle != cycle)
      fail($sformatf("model at cycle %0d", model.cycle));

    // Source
    if (!core_rst_n) begin
      source_valid = 0;
      source_beat = 0;
      source_queue.delete();
    end else begin
      if (source_valid && last_in_ready) begin
        if (source_beat == 0) begin
          source_beat = 1;
        end else begin
          expected_serial.push_back(source_queue[0].serial);
          windows_accepted++;
          void'(source_queue.pop_front());
          source_beat = 0;
        end
        source_valid = 0;
      end
      if (!source_valid && source_queue.size() != 0)
        source_valid = $urandom_range(99) >= source_gap_percent;
    end
    for (int i = 0; i < 16; i++)
      beat_data[32*i +: 32] = $urandom;
    beat_type = 6'($urandom);
    if (source_valid) begin
      beat_data = source_beat == 0 ? source_queue[0].data[511:0] : source_queue[0].data[1023:512];
      if (source_beat == 0)
        beat_type = source_queue[0].packet_type;
    end
    hdr_in_valid = source_valid;
    hdr_in_data = beat_data;
    hdr_in_type = beat_type;

    // Sinks
    header_ready = sink_ready(header_ready_mode, header_ready_percent, header_hold_until, cycle);
    meta_ready = sink_ready(meta_ready_mode, meta_ready_percent, meta_hold_until, cycle);
    hdr_out_ready = header_ready;
    meta_out_ready = meta_ready;
    if (!core_rst_n) begin
      header_beat_index = 0;
      expected_serial.delete();
    end
    if (core_rst_n && out_valid && header_ready) begin
      if (header_beat_index == 0 && serial_check && checking) begin
        bit [31:0] serial;
        serial = {byte_of(out_data, 0), byte_of(out_data, 1), byte_of(out_data, 2), byte_of(out_data, 3)};
        if (expected_serial.size() == 0)
          fail($sformatf("header %0d leaves with no window outstanding", serial));
        else if (serial != expected_serial[0])
          fail($sformatf("header %0d leaves, %0d expected", serial, expected_serial[0]));
      end
      if (header_beat_index == 1 && expected_serial.size() != 0)
        void'(expected_serial.pop_front());
      if (recording)
        header_beats.push_back('{cycle, out_data});
      header_beat_index ^= 1;
    end
    if (core_rst_n && meta_valid && meta_ready && recording)
      meta_beats.push_back('{cycle, {256'b0, meta_data}});

    // Model. In test mode the pins change before this point and the next edge applies
    // them directly, so there is no cycle to skip.
    if (test_mode) begin
      model.in_reset = !core_rst_n;
    end else begin
      model.in_reset = !core_rst_n || cycle < core_reset_rise_cycle + 2;
      if (!core_rst_n && cycle < core_reset_fall_cycle + 3)
        compare_from = core_reset_fall_cycle + 3;
    end
    if (checking && cycle >= compare_from) begin
      if (in_ready !== model.input_ready())
        fail($sformatf("hdr_in_ready %0b, model %0b", in_ready, model.input_ready()));
      if (out_valid !== model.header_path.full)
        fail($sformatf("hdr_out_valid %0b, model %0b", out_valid, model.header_path.full));
      else if (out_valid && out_data !== model.header_path.data)
        fail($sformatf("hdr_out_data of packet %0d beat %0d\n  seen  %h\n  model %h",
                       model.header_path.packet, model.header_path.beat, out_data, model.header_path.data));
      else if (!out_valid && model.header_path.known && out_data !== model.header_path.data)
        fail($sformatf("hdr_out_data changed while hdr_out_valid is low\n  seen  %h\n  held  %h",
                       out_data, model.header_path.data));
      if (meta_valid !== model.meta_path.full)
        fail($sformatf("meta_out_valid %0b, model %0b", meta_valid, model.meta_path.full));
      else if (meta_valid && meta_data !== model.meta_path.data[255:0])
        fail($sformatf("meta_out_data of packet %0d beat %0d\n  seen  %h\n  model %h",
                       model.meta_path.packet, model.meta_path.beat, meta_data, model.meta_path.data[255:0]));
      else if (!meta_valid && model.meta_path.known && meta_data !== model.meta_path.data[255:0])
        fail($sformatf("meta_out_data changed while meta_out_valid is low\n  seen  %h\n  held  %h",
                       meta_data, model.meta_path.data[255:0]));
    end
    begin
      int       next_context;
      int       order;
      bit [2:0] combination;
      bit       header_copied;
      bit       meta_copied;
      next_context = model.load_context;
      order = -1;
      combination = {source_valid, header_ready, meta_ready};
      if (release_bins_on && model.run && !model.next_second && model.context_state[next_context] == CONTEXT_HANDED)
        foreach (model.handed[i])
          if (model.handed[i] == next_context)
            order = i;
      header_copied = order >= 0 && model.header_path.position > order;
      meta_copied = order >= 0 && model.meta_path.position > order;
      model.step(source_valid, beat_data, beat_type, header_ready, meta_ready);
      if (order >= 0) begin
        if (model.context_state[next_context] == CONTEXT_EMPTY)
          release_bins[next_context][combination]++;
        else if (meta_copied && !header_copied)
          meta_ahead_bins[next_context][combination]++;
        else if (header_copied && !meta_copied)
          header_ahead_bins[next_context][combination]++;
      end
    end
    if (model.errors != 0)
      fail("the model reports an error");
    last_in_ready = in_ready;
  end

  // Waiting
  task automatic wait_core(int cycles);
      repeat (cycles) @(negedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic wait_cfg(int cycles);
      repeat (cycles) @(negedge cfg_clk);
  endtask

  task automatic wait_idle(int limit = 20000);
      int waited = 0;
    while (source_queue.size() != 0 || source_valid || !model.idle()) begin
      wait_core(1);
      waited++;
      if (waited > limit) begin
        fail("traffic did not drain");
        break;
      end
    end
  endtask

  // Register port host, four-phase on cfg_clk
  int      transfers = 0;
  int      last_access_id = -1;
  int      planned_access_id = -1;
  longint  planned_access_cycle = -1;
  int      hold_limit = 0;
  int      holds = 0;

  task automatic host_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                               output bit [31:0] read_data, output bit completed, input bit check);
      port_access_t access;
    bit           to_core;
    bit           exact;
    longint       core_events;
    longint       cfg_events;
    realtime      raise_time;
    int           waited;
    int           hold;

    completed = 0;
    read_data = 0;
    @(negedge cfg_clk);
    while (!cfg_rst_n)
      @(negedge cfg_clk);
    core_events = core_reset_events;
    cfg_events = cfg_reset_events;
    to_core = model.cfg_request(write, address, data, access);
    last_access_id = access.id;
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    raise_time = $realtime;
    transfers++;

    // Edge E is the second cfg_clk edge to see the request. The access is made in the
    // third core cycle after the last core_clk edge before it.
    @(posedge cfg_clk);
    @(posedge cfg_clk);
    exact = to_core && core_rst_n && cfg_rst_n && core_events == core_reset_events && cfg_events == cfg_reset_events &&
            raise_time - core_reset_rise_time > 6 * cfg_period && raise_time - cfg_reset_rise_time > 4 * cfg_period;
    if (exact) begin
      model.schedule(access, core_edges + 3);
      planned_access_id = access.id;
      planned_access_cycle = core_edges + 3;
    end

    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_events != cfg_reset_events || cfg_ack)
        break;
      if (core_rst_n && cfg_rst_n)
        waited++;
      if (waited > 100) begin
        fail($sformatf("no cfg_ack for the access to %h", address));
        break;
      end
    end
    if (cfg_events != cfg_reset_events) begin
      cfg_req = 0;
      rdata_held = 0;
      while (!cfg_rst_n)
        @(negedge cfg_clk);
      return;
    end
    if (to_core && (!exact || core_events != core_reset_events))
      model.apply_now(access);
    if (!write) begin
      read_data = cfg_rdata;
      if (!model.read_result.exists(access.id))
        fail($sformatf("cfg_ack for the read of %h before the access cycle %0d", address, access.cycle));
      else if (check && read_data !== model.read_result[access.id])
        fail($sformatf("read of %h: 0x%h, model 0x%h", address, read_data, model.read_result[access.id]));
    end else if (to_core && cfg_rdata !== 0) begin
      fail($sformatf("cfg_rdata 0x%h after the write of %h", cfg_rdata, address));
    end else if (!to_core && cfg_rdata !== rdata_held) begin
      fail($sformatf("cfg_rdata 0x%h after the staged write of %h, 0x%h before", cfg_rdata, address, rdata_held));
    end
    rdata_held = cfg_rdata;

    // The host may keep the request up after the acknowledge, which must then stay up
    hold = hold_limit > 0 ? $urandom_range(hold_limit) : 0;
    if (hold > 0)
      holds++;
    repeat (hold) begin
      @(negedge cfg_clk);
      if (cfg_events != cfg_reset_events)
        break;
      if (!cfg_ack)
        fail($sformatf("cfg_ack fell while cfg_req was still high, access to %h", address));
    end
    cfg_req = 0;

    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_events != cfg_reset_events || !cfg_ack)
        break;
      if (core_rst_n)
        waited++;
      if (waited > 100) begin
        fail($sformatf("cfg_ack stays high after the access to %h", address));
        break;
      end
    end
    completed = 1;
  endtask

  // Every transfer runs in one host thread, so the long task above is built once
  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    bit        check;
  } port_request_t;

  port_request_t port_requests [$];
  int            port_posted = 0;
  int            port_done = 0;
  bit [31:0]     port_read_data [int];
  bit            port_completed [int];
  event          port_kick;
  event          port_finished;

  initial begin : port_host
    port_request_t request;
    bit [31:0]     read_data;
    bit            completed;
    forever begin
      while (port_requests.size() == 0)
        @(port_kick);
      request = port_requests[0];
      host_transfer(request.write, request.address, request.data, read_data, completed, request.check);
      port_read_data[port_done] = read_data;
      port_completed[port_done] = completed;
      void'(port_requests.pop_front());
      port_done++;
      ->port_finished;
    end
  end

  task automatic port_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                               output bit [31:0] read_data, output bit completed, input bit check = 1);
    int ticket = port_posted++;
    port_requests.push_back('{write, address, data, check});
    ->port_kick;
    while (port_done <= ticket)
      @(port_finished);
    read_data = port_read_data[ticket];
    completed = port_completed[ticket];
    port_read_data.delete(ticket);
    port_completed.delete(ticket);
  endtask

  task automatic port_write(bit [15:0] address, bit [31:0] data);
      bit [31:0] unused;
    bit        completed;
    do
      port_transfer(1, address, data, unused, completed);
    while (!completed);
  endtask

  task automatic port_read(input bit [15:0] address, output bit [31:0] data);
      bit completed;
    do
      port_transfer(0, address, 0, data, completed);
    while (!completed);
  endtask

  task automatic port_check(bit [15:0] address);
      bit [31:0] unused;
    port_read(address, unused);
  endtask

  // A 64-bit half goes as its even word, staged, and then its odd word
  task automatic write_half(bit [15:0] address, bit [31:0] even, bit [31:0] odd);
      bit [31:0] unused;
    bit        completed;
    do begin
      port_transfer(1, {address[15:1], 1'b0}, even, unused, completed);
      if (completed)
        port_transfer(1, {address[15:1], 1'b1}, odd, unused, completed);
    end while (!completed);
  endtask

  task automatic load_bundle(int address, bundle_t bundle);
      bit [127:0] bits = bundle;
    write_half(16'(4 * address), bits[31:0], bits[63:32]);
    write_half(16'(4 * address + 2), bits[95:64], bits[127:96]);
  endtask

  task automatic load_program(int base, bundle_list_t bundles);
      foreach (bundles[i])
      load_bundle(base + i, bundles[i]);
  endtask

  task automatic load_row(mask_row_t row);
      write_half(ADDRESS_MASK_TABLE + 16'(4 * row.row), row.word[0], row.word[1]);
    write_half(ADDRESS_MASK_TABLE + 16'(4 * row.row + 2), row.word[2], row.word[3]);
  endtask

  task automatic load_rows(mask_row_t rows [$]);
      foreach (rows[i])
      load_row(rows[i]);
  endtask

  task automatic load_entry(int packet_type, int start, bit valid, int tag);
      port_write(ADDRESS_ENTRY_TABLE + 16'(packet_type), {11'b0, 11'(tag), valid, 9'(start)});
  endtask

  task automatic set_run(bit run);
      port_write(ADDRESS_CONTROL, {31'b0, run});
  endtask

  task automatic read_status(output bit [31:0] status);
      port_read(ADDRESS_STATUS, status);
  endtask

  task automatic check_counters();
      port_check(ADDRESS_HEADERS);
    port_check(ADDRESS_ISSUE_CYCLES);
    port_check(ADDRESS_STALL_CYCLES);
    port_check(ADDRESS_STATUS);
  endtask

  // Model records
  function automatic int last_packet();
    return model.packets.size() - 1;
  endfunction

  function automatic void expect_packet(int packet, int issue_cycles, int stall_cycles, string what);
    expect_value(model.packets[packet].issue_cycles, issue_cycles, {what, ": issue cycles"});
    expect_value(model.packets[packet].stall_cycles, stall_cycles, {what, ": stall cycles"});
  endfunction

  // Issue cycle of the n-th issue of a bundle address in the log
  function automatic longint issue_cycle_of(int address, int occurrence = 0);
    foreach (model.issue_log[i])
      if (model.issue_log[i].address == address) begin
        if (occurrence == 0)
          return model.issue_log[i].cycle;
        occurrence--;
      end
    return -1;
  endfunction

  function automatic int issue_count_of(int address);
    int count = 0;
    foreach (model.issue_log[i])
      if (model.issue_log[i].address == address)
        count++;
    return count;
  endfunction

  // Start-up: both resets, the stores loaded, WINDOW_BYTES found from a window that
  // passes through unchanged, then a core reset from which the model follows.
  localparam int PROBE_BASE = 508;
  localparam int PROBE_TYPE = 63;

  task automatic start_up();
      bit [1023:0] probe;
    bit [511:0]  low;
    bit [511:0]  high;
    int          stored;

    #(100.0);
    to_reset_phase();
    core_rst_n = 1;
    cfg_rst_n = 1;
    wait_cfg(8);

    load_row(row_of(ROW_ZERO, 0, 0, 0, 0));
    load_program(PROBE_BASE, pass_program());
    load_entry(PROBE_TYPE, PROBE_BASE, 1, 11'h7FF);
    set_run(1);

    for (int i = 0; i < 128; i++)
      probe[8*i +: 8] = 8'(i + 1);
    recording = 1;
    send_data(PROBE_TYPE, probe);
    wait_idle();
    recording = 0;
    if (header_beats.size() != 2) begin
      fail($sformatf("%0d header beats for the first window", header_beats.size()));
      stored = 128;
    end else begin
      low = header_beats[0].data;
      high = header_beats[1].data;
      probe = {high, low};
      stored = 0;
      while (stored < 128 && probe[8*stored +: 8] == 8'(stored + 1))
        stored++;
      for (int i = stored; i < 128; i++)
        if (probe[8*i +: 8] != 0)
          fail($sformatf("header byte %0d is 0x%h, beyond %0d stored bytes", i, probe[8*i +: 8], stored));
    end
    header_beats.delete();
    meta_beats.delete();
    if (stored < 96 || stored > 128)
      fail($sformatf("%0d header bytes stored, 96 to 128 expected", stored));
    window_bytes = stored;
    $display("WINDOW_BYTES %0d", window_bytes);

    model.window_bytes = window_bytes;
    to_reset_phase();
    reset_pulse(1, 0);
    checking = 1;
    wait_cfg(8);
  endtask

  function automatic void finish_run();
    if (model.errors != 0)
      fail($sformatf("%0d model errors", model.errors));
    $display("%0d core cycles, %0d register transfers, %0d packets", core_edges, transfers, model.packets.size());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Runs

  localparam int WORKLOAD_BASE = 0;
  localparam int WORKLOAD_TYPES = 4;

  task automatic load_common();
      mask_row_t rows [$];
    common_rows(rows);
    load_rows(rows);
  endtask

  task automatic load_workload();
      load_program(WORKLOAD_BASE, workload_program());
    for (int t = 1; t <= WORKLOAD_TYPES; t++)
      load_entry(t, WORKLOAD_BASE, 1, 100 + t);
  endtask

  // Cycle of the first header beat of each packet recorded since the last clear
  function automatic void header_starts(ref longint starts [$]);
    starts.delete();
    for (int i = 0; i + 1 < header_beats.size(); i += 2)
      starts.push_back(header_beats[i].cycle);
  endfunction

  // Register reads that follow the traffic, compared with the model in their cycle
  task automatic read_while_busy(bit [15:0] addresses [$]);
      int index = 0;
    while (source_queue.size() != 0 || source_valid || !model.idle()) begin
      port_check(addresses[index]);
      index = (index + 1) % addresses.size();
    end
  endtask

  // Sustained workload

  task automatic test_workload();
      int        count = 1200;
    int        first_packet;
    longint    starts [$];
    longint    span;
    real       mpps;
    bit [31:0] value;

    load_common();
    load_workload();
    set_run(1);
    wait_cfg(4);

    first_packet = model.packets.size();
    recording = 1;
    for (int i = 0; i < count; i++)
      send(1 + i % WORKLOAD_TYPES);
    $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
    fork
      wait_idle(count * 20 + 200);
      read_while_busy('{ADDRESS_ISSUE_CYCLES, ADDRESS_STALL_CYCLES, ADDRESS_HEADERS});
    join
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
    recording = 0;

    for (int p = first_packet; p < model.packets.size(); p++)
      expect_packet(p, 16, 0, $sformatf("workload packet %0d", p - first_packet));
    $display("%0d packets, each 16 issue cycles and 0 stall cycles in the model, outputs matched cycle for cycle",
             model.packets.size() - first_packet);
    header_starts(starts);
    expect_value(starts.size(), count, "headers sent");
    for (int i = 1; i < starts.size(); i++)
      if (starts[i] - starts[i - 1] != 16)
        fail($sformatf("headers %0d and %0d leave %0d cycles apart", i - 1, i, starts[i] - starts[i - 1]));
    if (starts.size() > 1) begin
      span = starts[starts.size() - 1] - starts[0];
      mpps = 875.0 * (starts.size() - 1) / span;
      $display("%0d headers, first beats over %0d cycles", starts.size(), span);
      $display("FIGURE mpps %0.4f", mpps);
      if (mpps < 54.68)
        fail($sformatf("%0.4f Mpps, 54.68 needed", mpps));
    end

    port_read(ADDRESS_HEADERS, value);
    expect_value(value, count, "HEADERS");
    port_read(ADDRESS_ISSUE_CYCLES, value);
    expect_value(value, 16 * count, "ISSUE_CYCLES");
    port_read(ADDRESS_STALL_CYCLES, value);
    expect_value(value, 0, "STALL_CYCLES");
    port_read(ADDRESS_STATUS, value);
    expect_value(value, 1, "STATUS");
  endtask

  // Read-after-write interlock

  localparam int INTERLOCK_BASE = 64;
  localparam int EDGE_BASE = 128;
  localparam int CROSS_BASE = 160;
  localparam int ROW_WRITES = 16;
  localparam int ROW_EDGE = 17;
  localparam int ROW_SINGLE = 19;
  localparam int DISJOINT_BASE = 170;
  localparam int SINGLE_BASE = 360;

  function automatic bundle_t put_byte(int offset, int word, int row = ROW_WRITES);
    bundle_t bundle = nop(row);
    bundle.modify[0] = modify_bytes(offset, 4'b0001, OPERATION_ADD, 3);
    bundle.modify_select[0] = words(word, 0);
    return bundle;
  endfunction

  function automatic bundle_t get_bytes(int offset, int count, int register);
    bundle_t bundle = nop(ROW_WRITES);
    bundle.read[0] = read_bytes(offset, count);
    bundle.meta[0] = meta_write(register, 0);
    return bundle;
  endfunction

  // Bundles and the stall each one should see
  function automatic bundle_list_t interlock_program(ref int stalls [$]);
    bundle_list_t bundles;
    bundle_t  bundle;

    // two writers one cycle apart, then the reader
    bundles.push_back(put_byte(24, 0));             stalls.push_back(0);
    bundles.push_back(put_byte(24, 1));             stalls.push_back(0);
    bundles.push_back(get_bytes(24, 1, 1));         stalls.push_back(2);
    // two writers two cycles apart, then the reader
    bundles.push_back(put_byte(30, 2));             stalls.push_back(0);
    bundles.push_back(nop(ROW_WRITES));             stalls.push_back(0);
    bundles.push_back(put_byte(30, 3));             stalls.push_back(0);
    bundles.push_back(get_bytes(30, 1, 2));         stalls.push_back(2);
    // reader two and three bundles behind its writer
    bundles.push_back(put_byte(40, 0));             stalls.push_back(0);
    bundles.push_back(nop(ROW_WRITES));             stalls.push_back(0);
    bundles.push_back(get_bytes(40, 1, 3));         stalls.push_back(1);
    bundles.push_back(put_byte(44, 1));             stalls.push_back(0);
    bundles.push_back(nop(ROW_WRITES));             stalls.push_back(0);
    bundles.push_back(nop(ROW_WRITES));             stalls.push_back(0);
    bundles.push_back(get_bytes(44, 1, 4));         stalls.push_back(0);
    // overlap in the last byte of a range, then ranges that only touch
    bundle = put_byte(50, 2);
    bundle.modify[0].enables = 4'b1111;
    bundles.push_back(bundle);                      stalls.push_back(0);
    bundles.push_back(get_bytes(53, 4, 5));         stalls.push_back(2);
    bundle = put_byte(60, 3);
    bundle.modify[0].enables = 4'b1111;
    bundles.push_back(bundle);                      stalls.push_back(0);
    bundles.push_back(get_bytes(64, 4, 6));         stalls.push_back(0);
    // a disabled read slot and a write with no byte enabled
    bundles.push_back(put_byte(70, 0));             stalls.push_back(0);
    bundle = nop(ROW_WRITES);
    bundle.read[1].offset = 70;
    bundle.read[1].length = 3;
    bundles.push_back(bundle);                      stalls.push_back(0);
    bundle = put_byte(80, 1);
    bundle.modify[0].enables = 4'b0000;
    bundles.push_back(bundle);                      stalls.push_back(0);
    bundles.push_back(get_bytes(80, 2, 7));         stalls.push_back(0);
    // slot 1 and slot 2 of one bundle, one of them blocked
    bundles.push_back(put_byte(90, 2));             stalls.push_back(0);
    bundle = get_bytes(88, 1, 8);
    bundle.read[2] = read_bytes(89, 2);
    bundles.push_back(bundle);                      stalls.push_back(2);
    bundles.push_back(end_bundle(ROW_WRITES));      stalls.push_back(0);
    bundles.push_back(nop(ROW_WRITES));             stalls.push_back(0);
    bundles.push_back(nop(ROW_WRITES));             stalls.push_back(0);
    bundles.push_back(nop(ROW_WRITES));             stalls.push_back(0);
    return bundles;
  endfunction

  // Writes that run past the window edge, then reads of byte 0 and of the edge
  function automatic bundle_list_t edge_program(ref int stall_total);
    bundle_list_t bundles;
    bundle_t  bundle;
    int       last = window_bytes - 1;

    bundle = put_byte(126, 0, ROW_EDGE);
    bundle.modify[0].enables = 4'b1111;
    bundles.push_back(bundle);
    bundles.push_back(get_bytes(0, 1, 1));
    bundle = put_byte(127, 1, ROW_EDGE);
    bundle.modify[0].enables = 4'b1111;
    bundles.push_back(bundle);
    bundles.push_back(get_bytes(0, 4, 2));
    bundles.push_back(get_bytes(127, 4, 3));
    bundles.push_back(get_bytes(124, 4, 4));
    bundle = put_byte(last, 2, ROW_EDGE);
    bundle.modify[0].enables = 4'b1111;
    bundles.push_back(bundle);
    bundles.push_back(get_bytes(0, 2, 5));
    bundles.push_back(get_bytes(last, 2, 6));
    bundles.push_back(end_bundle(ROW_EDGE));
    bundles.push_back(nop(ROW_EDGE));
    bundles.push_back(nop(ROW_EDGE));
    bundles.push_back(nop(ROW_EDGE));
    // byte 127 and byte W-1 are each read two bundles after their writes
    stall_total = (window_bytes == 128 ? 1 : 0) + 1;
    return bundles;
  endfunction

  task automatic test_interlock();
      bundle_list_t    bundles;
    int          stalls [$];
    int          stall_total;
    int          packet;
    int          total;
    bit [1023:0] data;
    bit [31:0]   value;

    load_common();
    load_row(row_of(ROW_WRITES, 32'h1100_0000, 32'h2200_0000, 32'h3300_0000, 32'h4400_0000));
    load_row(row_of(ROW_EDGE, 32'hA1A2_A3A4, 32'hB1B2_B3B4, 32'hC1C2_C3C4, 32'h0));
    bundles = interlock_program(stalls);
    load_program(INTERLOCK_BASE, bundles);
    load_entry(8, INTERLOCK_BASE, 1, 8);
    bundles = edge_program(stall_total);
    load_program(EDGE_BASE, bundles);
    load_entry(9, EDGE_BASE, 1, 9);
    bundles.delete();
    bundles.push_back(get_bytes(24, 1, 1));
    bundles[0].control = CONTROL_END;
    bundles.push_back(nop());
    bundles.push_back(nop());
    bundles.push_back(put_byte(24, 0, ROW_WRITES));
    load_program(CROSS_BASE, bundles);
    load_entry(10, CROSS_BASE, 1, 10);
    load_workload();
    set_run(1);

    // Per-bundle stalls, one packet alone
    model.log_issue = 1;
    model.issue_log.delete();
    recording = 1;
    send(8);
    wait_idle();
    packet = last_packet();
    total = 0;
    foreach (stalls[i]) begin
      longint issued = issue_cycle_of(INTERLOCK_BASE + i);
      longint previous = i == 0 ? issued - 1 : issue_cycle_of(INTERLOCK_BASE + i - 1);
      expect_value(issued - previous - 1, stalls[i], $sformatf("stall cycles before bundle %0d", i));
      total += stalls[i];
    end
    expect_packet(packet, stalls.size(), total, "interlock packet");
    expect_value(meta_beats.size(), 2, "metadata beats");
    if (meta_beats.size() == 2) begin
      expect_value(meta_beats[0].data[32*1 +: 32], 32'h22, "byte 24 after two writes one cycle apart");
      expect_value(meta_beats[0].data[32*2 +: 32], 32'h44, "byte 30 after two writes two cycles apart");
      expect_value(meta_beats[0].data[32*5 + 24 +: 8], 0, "byte 53 after the write of 50 to 53");
    end
    port_read(ADDRESS_STALL_CYCLES, value);
    expect_value(value, total, "STALL_CYCLES");

    // Window edge: byte 0 untouched and never stalled on
    header_beats.delete();
    meta_beats.delete();
    data = random_window(next_serial);
    send_data(9, data);
    next_serial++;
    wait_idle();
    packet = last_packet();
    expect_packet(packet, 13, stall_total, "window edge packet");
    expect_value(issue_cycle_of(EDGE_BASE + 1) - issue_cycle_of(EDGE_BASE), 1, "read of byte 0 after a write at 126");
    expect_value(issue_cycle_of(EDGE_BASE + 3) - issue_cycle_of(EDGE_BASE + 2), 1, "read of byte 0 after a write at 127");
    if (header_beats.size() == 2 && meta_beats.size() == 2) begin
      expect_value(header_beats[0].data[7:0], data[7:0], "byte 0");
      expect_value(meta_beats[0].data[32*1 +: 32], data[7:0], "byte 0 read");
      if (window_bytes == 128) begin
        expect_value(header_beats[1].data[8*62 +: 8], 8'hA1, "byte 126");
        expect_value(meta_beats[0].data[32*3 +: 32], 32'hB100_0000, "read of 127 to 130");
      end
    end

    // Consecutive packets: the last delay slot writes a byte that the next context reads at once
    header_beats.delete();
    meta_beats.delete();
    for (int i = 0; i < 6; i++)
      send(10);
    wait_idle();
    for (int p = last_packet() - 5; p <= last_packet(); p++)
      expect_packet(p, 4, 0, "cross-context packet");

    // Mixed traffic with interlocks in both contexts and backpressure
    header_ready_mode = READY_RANDOM;
    header_ready_percent = 70;
    for (int i = 0; i < 40; i++)
      send(i % 3 == 0 ? 8 : i % 3 == 1 ? 9 : 1);
    wait_idle();
    header_ready_mode = READY_ALWAYS;
    recording = 0;
    model.log_issue = 0;
    check_counters();

    // Reads beside pending writes in other bytes never stall
    phase("reads beside pending writes");
    serial_check = 0;
    load_row(row_of(ROW_SINGLE, 32'h0102_0304, 32'h1020_3040, 32'h0A0B_0C0D, 32'hA0B0_C0D0));
    bundles = disjoint_program((window_bytes + 7) / 8, ROW_SINGLE);
    load_program(DISJOINT_BASE, bundles);
    load_entry(12, DISJOINT_BASE, 1, 12);
    send(12);
    send(12);
    wait_idle();
    for (int p = last_packet() - 1; p <= last_packet(); p++)
      expect_packet(p, bundles.size(), 0, "packet of reads beside pending writes");

    // One pending byte at a time, read by each slot in turn
    phase("single-byte writes and reads");
    for (int rotation = 0; rotation < 3; rotation++) begin
      load_program(SINGLE_BASE, single_byte_program(rotation, ROW_SINGLE));
      load_entry(13, SINGLE_BASE, 1, 13);
      send(13);
      send(13);
      wait_idle();
      for (int p = last_packet() - 1; p <= last_packet(); p++)
        expect_packet(p, 132, 2 * (window_bytes < 127 ? window_bytes : 127), "single-byte packet");
    end
    serial_check = 1;
    check_counters();
  endtask

  // Branch workload: programs that branch into every instruction bank, with stalls

  localparam int BRANCH_TYPE = 48;
  localparam int BRANCH_PACKETS = 1200;

  // First difference between the planned issues of a packet and the model's log
  function automatic string issue_difference(planned_issue_t plan [$], planned_issue_t seen [$]);
    int count = plan.size() < seen.size() ? plan.size() : seen.size();
    for (int i = 0; i < count; i++) begin
      if (seen[i].address != plan[i].address)
        return $sformatf("issue %0d is bundle %0d, planned %0d", i, seen[i].address, plan[i].address);
      if (seen[i].cycle - seen[0].cycle != plan[i].cycle)
        return $sformatf("issue %0d (bundle %0d) %0d cycles after the first, planned %0d",
                         i, plan[i].address, seen[i].cycle - seen[0].cycle, plan[i].cycle);
    end
    if (seen.size() != plan.size())
      return $sformatf("%0d issues, planned %0d", seen.size(), plan.size());
    return "";
  endfunction

  task automatic test_branch_workload();
    segment_t       segments [$];
    int             starts [$];
    mask_row_t      row_list [$];
    mask_row_t      rows [int];
    bundle_t        image [int];
    bit [1023:0]    windows [$];
    int             kinds [$];
    planned_issue_t seen [int][$];
    int             programs;
    int             first_packet;
    bit             drained = 0;
    int             checked = 0;
    int             log_index = 0;
    longint         last_seen = -1;
    int             last_stall = 0;
    bit [31:0]      issue_before;
    bit [31:0]      stall_before;
    bit [31:0]      value;

    // per-packet figures
    int             issue_min = 1 << 30;
    int             issue_max = 0;
    int             stall_min = 1 << 30;
    int             stall_max = 0;
    longint         issue_total = 0;
    longint         stall_total = 0;
    int             program_packets [int];
    int             bank_issues [4] = '{0, 0, 0, 0};
    int             bank_targets [4] = '{0, 0, 0, 0};
    int             four_cycle_targets [4] = '{0, 0, 0, 0};
    int             crossings = 0;
    int             stall_kinds [3] = '{0, 0, 0};
    bit             end_positions [int];
    int             gapless = 0;
    int             gaps = 0;

    phase("branch workload");
    branch_workload_rows(row_list);
    load_rows(row_list);
    foreach (row_list[i])
      rows[row_list[i].row] = row_list[i];
    branch_workload_programs(segments, starts);
    foreach (segments[i]) begin
      load_program(segments[i].base, segments[i].bundles);
      foreach (segments[i].bundles[k])
        image[segments[i].base + k] = segments[i].bundles[k];
    end
    programs = starts.size();
    foreach (starts[p])
      load_entry(BRANCH_TYPE + p, starts[p], 1, BRANCH_TYPE + p);
    set_run(1);
    wait_idle();
    port_read(ADDRESS_ISSUE_CYCLES, issue_before);
    port_read(ADDRESS_STALL_CYCLES, stall_before);

    // Every program in turn, with the three selector bits counting through all paths
    model.log_issue = 1;
    model.issue_log.delete();
    header_beats.delete();
    meta_beats.delete();
    recording = 1;
    first_packet = model.packets.size();
    for (int i = 0; i < BRANCH_PACKETS; i++) begin
      bit [1023:0] data = random_window(next_serial++);
      data[8*SELECTOR_BYTE +: 3] = 3'(i / programs);
      windows.push_back(data);
      kinds.push_back(i % programs);
      send_data(6'(BRANCH_TYPE + i % programs), data);
    end

    fork
      begin
        wait_idle(BRANCH_PACKETS * 60 + 2000);
        drained = 1;
      end
      read_while_busy('{ADDRESS_ISSUE_CYCLES, ADDRESS_STALL_CYCLES});
      // Each packet once handed over and its first header beat out
      while (checked < BRANCH_PACKETS) begin
        int packet = first_packet + checked;
        while (log_index < model.issue_log.size()) begin
          issue_event_t entry = model.issue_log[log_index++];
          if (entry.packet >= first_packet)
            seen[entry.packet - first_packet].push_back('{entry.address, int'(entry.cycle), 0, entry.control});
        end
        if (packet < model.packets.size() && model.packets[packet].handed >= 0 &&
            header_beats.size() > 2 * checked) begin
          planned_issue_t plan [$];
          string          what = $sformatf("branch workload packet %0d (program %0d)", checked, kinds[checked]);
          string          problem;
          int             stalls = 0;
          longint         dut_last;
          longint         ready;
          longint         fetch;
          longint         first_issue;

          problem = plan_packet(image, starts[kinds[checked]], windows[checked], rows, window_bytes, plan);
          if (problem != "")
            fail($sformatf("%s: plan: %s", what, problem));
          foreach (plan[i])
            stalls += plan[i].stall;

          // model against the plan
          problem = issue_difference(plan, seen[checked]);
          if (problem != "")
            fail($sformatf("%s: model: %s", what, problem));
          if (model.packets[packet].issue_cycles != plan.size() || model.packets[packet].stall_cycles != stalls)
            fail($sformatf("%s: model %0d issue and %0d stall cycles, planned %0d and %0d", what,
                           model.packets[packet].issue_cycles, model.packets[packet].stall_cycles, plan.size(), stalls));

          // Block against the model and the plan. The first header beat is out four
          // cycles after the last delay slot issues, so it gives that cycle.
          dut_last = header_beats[2 * checked].cycle - 4;
          if (dut_last != model.packets[packet].last_issue)
            fail($sformatf("%s: first header beat in cycle %0d, model's last issue in cycle %0d",
                           what, dut_last + 4, model.packets[packet].last_issue));
          // The END before fetches this packet's start address when its second delay
          // slot issues, or fetch idles and starts when the context is ready. Either way
          // the first bundle issues two cycles after that fetch, once the last delay slot
          // has left the issue register.
          ready = (model.packets[packet].first_beat + 2 > model.packets[packet].second_beat + 1 ?
                   model.packets[packet].first_beat + 2 : model.packets[packet].second_beat + 1) + 1;
          fetch = ready;
          if (last_seen >= 0 && ready <= last_seen - 1 - last_stall)
            fetch = last_seen - 1 - last_stall;
          first_issue = fetch + 2 > last_seen + 1 ? fetch + 2 : last_seen + 1;
          if (dut_last != first_issue + plan[plan.size() - 1].cycle)
            fail($sformatf("%s: last issue in cycle %0d by the first header beat, planned %0d",
                           what, dut_last, first_issue + plan[plan.size() - 1].cycle));
          if (first_issue == last_seen + 1)
            gapless++;
          else
            gaps++;
          last_stall = plan[plan.size() - 1].stall;
          last_seen = dut_last;

          // figures
          issue_min = plan.size() < issue_min ? plan.size() : issue_min;
          issue_max = plan.size() > issue_max ? plan.size() : issue_max;
          stall_min = stalls < stall_min ? stalls : stall_min;
          stall_max = stalls > stall_max ? stalls : stall_max;
          issue_total += plan.size();
          stall_total += stalls;
          program_packets[kinds[checked]]++;
          foreach (plan[i]) begin
            bank_issues[plan[i].address / 128]++;
            if (plan[i].stall <= 2)
              stall_kinds[plan[i].stall]++;
            if (plan[i].control == CONTROL_END)
              end_positions[i] = 1;
            if (i > 0 && plan[i].address != (plan[i - 1].address + 1) % 512) begin
              bank_targets[plan[i].address / 128]++;
              if (i >= 4 && plan[i].cycle - plan[i - 4].cycle == 4)
                four_cycle_targets[plan[i].address / 128]++;
            end else if (i > 0 && plan[i].address / 128 != plan[i - 1].address / 128)
              crossings++;
          end
          seen.delete(checked);
          checked++;
        end else if (drained) begin
          break;
        end else begin
          wait_core(1);
        end
      end
    join
    recording = 0;
    model.log_issue = 0;
    model.issue_log.delete();
    if (checked != BRANCH_PACKETS)
      fail($sformatf("branch workload: %0d of %0d packets checked", checked, BRANCH_PACKETS));

    // Counters of the block over the run
    port_read(ADDRESS_ISSUE_CYCLES, value);
    expect_value(value - issue_before, issue_total, "ISSUE_CYCLES over the branch workload");
    port_read(ADDRESS_STALL_CYCLES, value);
    expect_value(value - stall_before, stall_total, "STALL_CYCLES over the branch workload");

    // What the workload must reach
    for (int b = 0; b < 4; b++)
      if (bank_issues[b] == 0 || four_cycle_targets[b] == 0)
        fail($sformatf("branch workload: bank %0d has %0d issues and %0d taken-branch targets four cycles after their branch",
                       b, bank_issues[b], four_cycle_targets[b]));
    if (crossings == 0)
      fail("branch workload: no fall-through across a bank boundary");
    if (stall_kinds[1] == 0 || stall_kinds[2] == 0)
      fail("branch workload: stalls of one and two cycles not both seen");
    if (end_positions.size() < 3)
      fail($sformatf("branch workload: END at %0d positions", end_positions.size()));
    if (gapless < BRANCH_PACKETS / 2)
      fail($sformatf("branch workload: only %0d packets issued straight after the packet before", gapless));

    $display("branch workload: %0d packets of %0d programs, each compared issue by issue with the plan and the model",
             checked, programs);
    foreach (program_packets[p])
      $display("  program %0d: %0d packets", p, program_packets[p]);
    $display("  issues by bank %0d %0d %0d %0d, %0d fall-throughs across a bank boundary",
             bank_issues[0], bank_issues[1], bank_issues[2], bank_issues[3], crossings);
    $display("  taken-branch targets by bank %0d %0d %0d %0d, of which four cycles after their branch %0d %0d %0d %0d",
             bank_targets[0], bank_targets[1], bank_targets[2], bank_targets[3],
             four_cycle_targets[0], four_cycle_targets[1], four_cycle_targets[2], four_cycle_targets[3]);
    $display("  stalls of one cycle %0d, of two cycles %0d; END at %0d positions; %0d packets straight after the one before, %0d after an idle fetch",
             stall_kinds[1], stall_kinds[2], end_positions.size(), gapless, gaps);
    $display("FIGURE branch_packets %0d", checked);
    $display("FIGURE branch_issue_min %0d", issue_min);
    $display("FIGURE branch_issue_max %0d", issue_max);
    $display("FIGURE branch_issue_total %0d", issue_total);
    $display("FIGURE branch_stall_min %0d", stall_min);
    $display("FIGURE branch_stall_max %0d", stall_max);
    $display("FIGURE branch_stall_total %0d", stall_total);
    check_counters();
  endtask

  // Branches and END

  localparam int BRANCH_BASE = 200;
  localparam int ROW_FLAG = 18;

  // Branch or END at base + 1, three delay slots, three bundles that a taken branch
  // skips, then the target at base + 8 and the END. A stall is placed by making the
  // bundle at stall_at read a byte that the bundle before it writes.
  function automatic bundle_list_t branch_program(int base, bit [1:0] control, int flag, bit invert, int stall_at);
    bundle_list_t bundles;
    for (int i = 0; i < 16; i++) begin
      bundle_t bundle = nop(ROW_FLAG);
      bundle.meta[0] = meta_write(i, META_WORD3);
      bundles.push_back(bundle);
    end
    bundles[0].read[0] = read_bytes(12, 1);
    bundles[1].read[0] = read_bytes(12, 1);
    bundles[1].compare_select[0] = words(0, 1);
    bundles[1].control = control;
    bundles[1].target = 9'(base + 8);
    bundles[1].flag_select = {invert, 2'(flag)};
    bundles[1].meta[1] = meta_write(15, META_FLAGS);
    if (control == CONTROL_BRANCH) begin
      bundles[9].control = CONTROL_END;
    end
    if (stall_at > 0) begin
      bundles[stall_at - 1].modify[0] = modify_bytes(24, 4'b0001, OPERATION_ADD, 3);
      bundles[stall_at].read[1] = read_bytes(24, 1);
      bundles[stall_at].meta[1] = meta_write(14, 1);
    end
    if (stall_at == 5) begin
      bundles[8].read[1] = read_bytes(24, 1);
      bundles[8].meta[1] = meta_write(14, 1);
    end
    return bundles;
  endfunction

  // A port access in each delay-slot position. The packet starts a number of core
  // cycles after a cfg_clk edge while the access keeps its place, so the offset of the
  // access to the branch falls by one per cycle of delay. A first pass with no delay
  // gives the starting offset.
  task automatic port_pass(int delay, int packet_type, int control_address, bit [15:0] address,
                           bit write, int windows, output longint offset);
    bit [31:0] word;
    bit [31:0] even;
    wait_idle();
    if (write) begin
      port_read(address, word);
      even = model.read_register({address[15:1], 1'b0});
    end
    model.issue_log.delete();
    do
      @(posedge cfg_clk);
    while (cfg_edges % 4 != 0);
    fork
      begin
        wait_core(delay);
        for (int i = 0; i < windows; i++)
          send(6'(packet_type));
      end
      begin
        wait_cfg(1);
        if (write)
          write_half(address, even, word);
        else
          port_read(address, word);
      end
    join
    wait_idle();
    offset = model.access_cycle[last_access_id] - issue_cycle_of(control_address);
  endtask

  task automatic sweep_port_access(int packet_type, int control_address, bit [15:0] address, bit write,
                                   int windows, string what);
    bit     seen [int];
    longint offset;
    longint start;
    string  offsets = "";
    port_pass(0, packet_type, control_address, address, write, windows, start);
    for (longint delay = start > 8 ? start - 8 : 0; delay <= start + 4; delay++) begin
      port_pass(int'(delay), packet_type, control_address, address, write, windows, offset);
      offsets = {offsets, $sformatf(" %0d", offset)};
      seen[int'(offset)] = 1;
      if (offset < -2)
        break;
    end
    $display("%s: offsets%s", what, offsets);
    // A mask-table access holds issue in its own cycle, so nothing issues then
    for (int k = -1; k <= 5; k++)
      if (!seen.exists(k) && !(k == 0 && is_mask_address(address)))
        fail($sformatf("%s: no access %0d cycles after the branch", what, k));
  endtask

  task automatic test_redirect();
      bit [31:0] status;
    int        base;
    int        packet_type;
    longint    branch_cycle;

    load_common();
    load_row(row_of(ROW_FLAG, 32'h0000_0000, 32'h0000_0001, 32'h0, 32'h5EED_0001));
    load_row(row_of(ROW_WRITES, 32'h1100_0000, 32'h2200_0000, 32'h3300_0000, 32'h4400_0000));
    set_run(1);
    model.log_issue = 1;

    // Taken, not taken and data-dependent branches, and END, with a stall at each position
    phase("branches and END with a stall in each position");
    base = 0;
    packet_type = 16;
    for (int kind = 0; kind < 4; kind++)
      for (int stall_at = 0; stall_at <= 5; stall_at++) begin
        bit [1:0] control = kind == 3 ? CONTROL_END : CONTROL_BRANCH;
        int       flag = kind == 2 ? 0 : 3;
        bit       invert = kind == 1;
        load_program(base, branch_program(base, control, flag, invert, stall_at));
        load_entry(packet_type, base, 1, packet_type);

        for (int pass = 0; pass < 3; pass++) begin
          int stall = stall_at >= 2 && stall_at <= 4 || stall_at == 5 && control == CONTROL_BRANCH ? 2 : 0;
          model.issue_log.delete();
          send(packet_type);
          if (control == CONTROL_END)
            send(packet_type);
          wait_idle();
          branch_cycle = issue_cycle_of(base + 1);
          for (int slot = 2; slot <= 4; slot++)
            expect_value(issue_count_of(base + slot), control == CONTROL_END ? 2 : 1, $sformatf("issues of delay slot %0d", slot - 1));
          if (control == CONTROL_END) begin
            expect_value(issue_cycle_of(base, 1) - branch_cycle, 4 + stall, $sformatf("END to next start, stall at %0d", stall_at));
          end else if (model.packets[last_packet()].entry[9] && issue_count_of(base + 5) == 0) begin
            expect_value(issue_cycle_of(base + 8) - branch_cycle, 4 + stall, $sformatf("taken branch to target, stall at %0d", stall_at));
          end else begin
            expect_value(issue_cycle_of(base + 5) - branch_cycle, 4 + stall, $sformatf("branch not taken, stall at %0d", stall_at));
            expect_value(issue_count_of(base + 8), 1, "bundle after the skipped ones");
          end
          if (kind < 2 && pass == 0)
            expect_value(issue_count_of(base + 5), kind == 1, "skipped bundle");
        end
        base += 16;
        packet_type++;
      end

    // A port access to each store in each delay-slot position
    phase("port accesses in each delay slot");
    base = BRANCH_BASE;
    load_program(base, branch_program(base, CONTROL_BRANCH, 3, 0, 0));
    load_entry(40, base, 1, 40);
    load_program(base + 16, branch_program(base + 16, CONTROL_END, 3, 0, 0));
    load_entry(41, base + 16, 1, 41);
    sweep_port_access(40, base + 1, 16'(4 * (base + 5)), 0, 1, "instruction read at a branch");
    sweep_port_access(40, base + 1, 16'(4 * (base + 5) + 1), 1, 1, "instruction write at a branch");
    sweep_port_access(40, base + 1, ADDRESS_MASK_TABLE + 16'(4 * ROW_FLAG + 3), 0, 1, "mask read at a branch");
    sweep_port_access(40, base + 1, ADDRESS_MASK_TABLE + 16'(4 * ROW_FLAG + 1), 1, 1, "mask write at a branch");
    sweep_port_access(41, base + 17, 16'(4 * (base + 21)), 0, 2, "instruction read at an END");
    sweep_port_access(41, base + 17, 16'(4 * (base + 21) + 3), 1, 2, "instruction write at an END");
    sweep_port_access(41, base + 17, ADDRESS_MASK_TABLE + 16'(4 * ROW_FLAG + 2), 0, 2, "mask read at an END");
    sweep_port_access(41, base + 17, ADDRESS_MASK_TABLE + 16'(4 * ROW_FLAG + 3), 1, 2, "mask write at an END");

    // Branch or END in the delay slots of another: ignored, status bit 1
    phase("nested controls");
    for (int slot = 1; slot <= 3; slot++)
      for (int inner = 0; inner < 2; inner++)
        for (int outer = 0; outer < 2; outer++) begin
          bundle_list_t bundles = branch_program(base, outer ? CONTROL_END : CONTROL_BRANCH, 3, 0, 0);
          bundles[1 + slot].control = inner ? CONTROL_END : CONTROL_BRANCH;
          bundles[1 + slot].target = 9'(base + 12);
          bundles[1 + slot].flag_select = 3'd3;
          load_program(base, bundles);
          load_entry(42, base, 1, 42);
          read_status(status);
          expect_value(status[1], 0, "nested-control bit before");
          model.issue_log.delete();
          send(42);
          if (outer)
            send(42);
          wait_idle();
          read_status(status);
          expect_value(status[1], 1, "nested-control bit after");
          expect_value(issue_count_of(base + 12), outer ? 0 : 1, "target of the ignored control");
          if (!outer)
            expect_value(issue_cycle_of(base + 8) - issue_cycle_of(base + 1), 4, "target of the outer branch");
          port_write(ADDRESS_STATUS, 32'h2);
          read_status(status);
          expect_value(status[1], 0, "nested-control bit after clearing");
        end

    // A loop: the branch compares a counter that its own bundle increments
    phase("loop");
    begin
      bundle_list_t bundles;
      bundle_t  bundle;
      base = 400;
      load_row(row_of(ROW_LOOP, 32'h0000_0002, 32'h0000_00FF, 32'h0000_0001, 32'h0));
      bundle = put_byte(100, 3, ROW_LOOP);
      bundle.modify[0].source = 3;
      bundle.modify[0].operation = OPERATION_REPLACE;
      bundle.modify_select[0] = words(3, 1);
      bundles.push_back(bundle);
      bundles.push_back(nop(ROW_LOOP));
      bundles.push_back(nop(ROW_LOOP));
      bundle = nop(ROW_LOOP);
      bundle.read[0] = read_bytes(100, 1);
      bundle.compare_select[0] = words(0, 1);
      bundle.modify[0] = modify_bytes(97, 4'b1000, OPERATION_ADD, 0);
      bundle.modify_select[0] = words(2, 3);
      bundle.control = CONTROL_BRANCH;
      bundle.target = 9'(base + 3);
      bundle.flag_select = 3'b100;
      bundles.push_back(bundle);
      bundles.push_back(nop(ROW_LOOP));
      bundles.push_back(nop(ROW_LOOP));
      bundle = nop(ROW_LOOP);
      bundle.read[0] = read_bytes(100, 1);
      bundle.meta[0] = meta_write(1, 0);
      bundles.push_back(bundle);
      bundles.push_back(end_bundle(ROW_LOOP));
      bundles.push_back(nop(ROW_LOOP));
      bundles.push_back(nop(ROW_LOOP));
      bundles.push_back(nop(ROW_LOOP));
      load_program(base, bundles);
      load_entry(43, base, 1, 43);
      model.issue_log.delete();
      recording = 1;
      meta_beats.delete();
      send(43);
      wait_idle();
      recording = 0;
      expect_value(issue_count_of(base + 3), 3, "loop passes");
      if (meta_beats.size() == 2)
        expect_value(meta_beats[0].data[32 +: 32], 3, "loop counter");
    end
    model.log_issue = 0;
    check_counters();
  endtask

  // Backpressure

  task automatic test_backpressure();
      int     stalls [$];
    longint accepted;
    longint hold_start;

    load_common();
    load_row(row_of(ROW_WRITES, 32'h1100_0000, 32'h2200_0000, 32'h3300_0000, 32'h4400_0000));
    load_workload();
    load_program(INTERLOCK_BASE, interlock_program(stalls));
    load_entry(8, INTERLOCK_BASE, 1, 8);
    load_program(PROBE_BASE - 8, pass_program());
    load_entry(11, PROBE_BASE - 8, 1, 11);
    set_run(1);

    // Ready toggling every cycle on both outputs, in both phases
    for (int shift = 0; shift < 2; shift++) begin
      header_ready_mode = READY_TOGGLE;
      meta_ready_mode = READY_TOGGLE;
      wait_core(shift);
      for (int i = 0; i < 40; i++)
        send(i % 5 == 4 ? 8 : i % 5 == 3 ? 11 : 1 + i % WORKLOAD_TYPES);
      wait_idle();
      header_ready_mode = READY_TOGGLE;
      meta_ready_mode = READY_ALWAYS;
      for (int i = 0; i < 20; i++)
        send(i % 2 ? 11 : 1);
      wait_idle();
      header_ready_mode = READY_ALWAYS;
      meta_ready_mode = READY_TOGGLE;
      for (int i = 0; i < 20; i++)
        send(i % 2 ? 11 : 1);
      wait_idle();
    end

    // Random ready at several rates
    for (int rate = 10; rate <= 90; rate += 40) begin
      header_ready_mode = READY_RANDOM;
      meta_ready_mode = READY_RANDOM;
      header_ready_percent = rate;
      meta_ready_percent = 100 - rate;
      source_gap_percent = 20;
      for (int i = 0; i < 40; i++)
        send(i % 7 == 6 ? 8 : i % 7 == 5 ? 11 : 1 + i % WORKLOAD_TYPES);
      wait_idle(40000);
    end
    source_gap_percent = 0;
    header_ready_mode = READY_ALWAYS;
    meta_ready_mode = READY_ALWAYS;

    // Windows in pairs with gaps between, and both outputs at random readiness, so that
    // the context that takes the next window is released, and left with one output path
    // done, under every combination of hdr_in_valid and the two readies
    phase("windows in pairs");
    header_ready_mode = READY_RANDOM;
    meta_ready_mode = READY_RANDOM;
    release_bins_on = 1;
    for (int rate = 0; rate < 5; rate++) begin
      int header_rates [5] = '{40, 15, 65, 85, 30};
      int meta_rates [5] = '{40, 65, 15, 30, 85};
      header_ready_percent = header_rates[rate];
      meta_ready_percent = meta_rates[rate];
      for (int i = 0; i < 30; i++) begin
        send(i % 5 == 3 ? 11 : 1 + i % WORKLOAD_TYPES);
        send(1 + i % WORKLOAD_TYPES);
        if (i % 3 == 1)
          header_hold_until = core_edges + $urandom_range(20, 60);
        else if (i % 3 == 2)
          meta_hold_until = core_edges + $urandom_range(20, 60);
        wait_core($urandom_range(20, 100));
      end
      wait_idle(40000);
    end
    // Three windows behind one output held for 100 cycles, so that the second stays in
    // its context with the other path done, then drained with no window waiting. Three
    // windows change the context that holds the second one each time. Trials 16 to 31 send
    // four or five windows, so that one waits at the input while the second drains.
    for (int trial = 0; trial < 48; trial++) begin
      int windows = trial / 16 == 1 ? 4 + trial % 2 : 3;
      header_ready_mode = trial < 16 && trial / 4 % 2 == 0 ? READY_ALWAYS : READY_RANDOM;
      meta_ready_mode = header_ready_mode;
      header_ready_percent = 50;
      meta_ready_percent = 50;
      if (trial / 4 % 2)
        meta_hold_until = core_edges + 100;
      else
        header_hold_until = core_edges + 100;
      for (int i = 0; i < windows; i++)
        send(1 + i % WORKLOAD_TYPES);
      wait_idle();
    end
    release_bins_on = 0;
    header_ready_mode = READY_ALWAYS;
    meta_ready_mode = READY_ALWAYS;
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 8; c++) begin
        $display("context %0d, valid %0d, header ready %0d, metadata ready %0d: %0d releases, %0d with metadata ahead, %0d with header ahead",
                 k, c / 4, (c / 2) % 2, c % 2, release_bins[k][c], meta_ahead_bins[k][c], header_ahead_bins[k][c]);
        if (release_bins[k][c] == 0 || meta_ahead_bins[k][c] == 0 || header_ahead_bins[k][c] == 0)
          fail($sformatf("windows in pairs: context %0d, combination %0d of valid and readies left out", k, c));
      end

    // One output held for 60 cycles while the other is ready
    for (int which = 0; which < 2; which++)
      for (int start = 0; start < 40; start += 7) begin
        for (int i = 0; i < 12; i++)
          send(i % 3 == 2 ? 11 : 1);
        wait_core(20 + start);
        hold_start = core_edges;
        accepted = windows_accepted;
        if (which == 0)
          meta_hold_until = hold_start + 60;
        else
          header_hold_until = hold_start + 60;
        wait_core(60);
        if (windows_accepted - accepted > 2)
          fail($sformatf("%0d windows taken in while one output was held", windows_accepted - accepted));
        wait_idle();
      end
    check_counters();
  endtask

  // Register port during traffic

  localparam int SPARE_BASE = 300;
  localparam int REDIRECT_BASE = 240;

  task automatic test_port();
      bit [31:0] value;
    bit [31:0] first;
    bit [15:0] address;
    bit        seen [string];
    longint    near;
    int        kind;
    bundle_list_t  bundles;
    bit [15:0] unmapped [$] = '{16'h0C40, 16'h0C7F, 16'h0CFF, 16'h0D05, 16'h0D80, 16'h0DFF, 16'h0E00, 16'h7FFF, 16'hFFFF};

    load_common();
    load_workload();
    bundles = workload_program();
    load_program(SPARE_BASE, bundles);
    load_entry(5, SPARE_BASE, 1, 5);
    for (int i = 0; i < 4; i++)
      load_bundle(SPARE_BASE + 32 + i, nop());
    load_row(row_of(30, 32'h3000_0000, 32'h3000_0001, 32'h3000_0002, 32'h3000_0003));
    load_entry(50, 0, 0, 0);
    set_run(1);

    // Staging rules, core idle
    write_half(16'(4 * (SPARE_BASE + 32)), 32'hAAAA_0000, 32'hAAAA_0001);
    port_write(16'(4 * (SPARE_BASE + 32) + 2), 32'hBBBB_0002);
    port_write(16'(4 * (SPARE_BASE + 32) + 2), 32'hCCCC_0002);
    port_write(16'(4 * (SPARE_BASE + 32) + 3), 32'hCCCC_0003);
    port_read(16'(4 * (SPARE_BASE + 32) + 2), value);
    expect_value(value, 32'hCCCC_0002, "the later of two staged words");
    port_write(16'(4 * (SPARE_BASE + 33) + 1), 32'hDDDD_0001);
    port_read(16'(4 * (SPARE_BASE + 33)), value);
    expect_value(value, 32'hCCCC_0002, "staging kept after use");
    port_write(ADDRESS_MASK_TABLE + 16'(4 * 30), 32'hEEEE_0000);
    port_write(16'(4 * (SPARE_BASE + 34) + 3), 32'hEEEE_0003);
    port_read(16'(4 * (SPARE_BASE + 34) + 2), value);
    expect_value(value, 32'hEEEE_0000, "mask-table word staged for the instruction store");
    port_read(ADDRESS_MASK_TABLE + 16'(4 * 30), value);
    expect_value(value, 32'h3000_0000, "staged word not yet in the mask table");
    port_write(16'h0C40, 32'h1234_5678);
    port_write(16'h0FFE, 32'h1234_5678);
    port_write(16'(4 * (SPARE_BASE + 35) + 1), 32'hFFFF_0001);
    port_read(16'(4 * (SPARE_BASE + 35)), value);
    expect_value(value, 32'hEEEE_0000, "staging unchanged by writes to unmapped addresses");
    port_write(ADDRESS_ENTRY_TABLE + 50, 32'hFFFF_FFFF);
    port_read(ADDRESS_ENTRY_TABLE + 50, value);
    expect_value(value, 32'h001F_FFFF, "entry bits above 20");
    load_entry(50, 0, 0, 0);
    foreach (unmapped[i]) begin
      port_read(unmapped[i], value);
      expect_value(value, 0, $sformatf("read of %h", unmapped[i]));
    end
    port_write(ADDRESS_HEADERS, 32'h5555_5555);
    port_write(ADDRESS_ISSUE_CYCLES, 32'h5555_5555);
    port_write(ADDRESS_STALL_CYCLES, 32'h5555_5555);
    port_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    port_read(ADDRESS_CONTROL, value);
    expect_value(value, 1, "CONTROL");
    check_counters();

    // The idle bit stays low while one output path still holds beats of a context that
    // has already been emptied
    for (int which = 0; which < 2; which++) begin
      int waited = 0;
      if (which == 0)
        meta_hold_until = core_edges + 600;
      else
        header_hold_until = core_edges + 600;
      send(1);
      while (waited < 400 && !(model.context_state[0] == CONTEXT_EMPTY && model.context_state[1] == CONTEXT_EMPTY &&
                               source_queue.size() == 0 && !model.fr_valid && !model.ir_valid &&
                               (which == 0 ? model.meta_path.full && !model.header_path.full && !model.header_path.staged :
                                             model.header_path.full && !model.meta_path.full && !model.meta_path.staged))) begin
        wait_core(1);
        waited++;
      end
      port_read(ADDRESS_STATUS, value);
      expect_value(value[0], 0, $sformatf("idle bit with the %s output still full", which == 0 ? "metadata" : "header"));
      wait_idle();
      port_read(ADDRESS_STATUS, value);
      expect_value(value[0], 1, "idle bit once both outputs are empty");
    end

    // Accesses of every kind while traffic runs, at drifting offsets to lookups, fetches and redirects.
    // The host sometimes keeps its request up for a few cycles after the acknowledge.
    hold_limit = 4;
    header_ready_mode = READY_RANDOM;
    header_ready_percent = 95;
    source_gap_percent = 25;
    for (int i = 0; i < 3000; i++)
      send(i % 9 == 8 ? 5 : 1 + i % WORKLOAD_TYPES);
    while (source_queue.size() != 0 || !model.idle()) begin
      kind = $urandom_range(11);
      case (kind)
        0: port_check(16'(4 * (WORKLOAD_BASE + $urandom_range(15)) + $urandom_range(3)));
        1: begin
          int bundle_index = $urandom_range(15);
          address = 16'(4 * (WORKLOAD_BASE + bundle_index) + 2 * $urandom_range(1));
          port_read(address, first);
          port_read(address + 1, value);
          write_half(address, first, value);
        end
        2: port_check(ADDRESS_MASK_TABLE + 16'(4 * $urandom_range(ROW_LOOP) + $urandom_range(3)));
        3: begin
          address = ADDRESS_MASK_TABLE + 16'(4 * $urandom_range(ROW_LOOP) + 2 * $urandom_range(1));
          port_read(address, first);
          port_read(address + 1, value);
          write_half(address, first, value);
        end
        4: port_check(ADDRESS_ENTRY_TABLE + 16'($urandom_range(1, 5)));
        5: begin
          port_read(ADDRESS_ENTRY_TABLE + 16'($urandom_range(1, 5)), value);
          port_write(ADDRESS_ENTRY_TABLE + 16'($urandom_range(1, 5)), value);
        end
        6: port_check(ADDRESS_CONTROL + 16'($urandom_range(4)));
        7: port_check(unmapped[$urandom_range(unmapped.size() - 1)]);
        8: port_write(unmapped[$urandom_range(unmapped.size() - 1)], $urandom);
        9: port_write(ADDRESS_STATUS, 32'h6);
        10: begin
          // the spare program changes its DSCP immediate and its first bundle's offsets in traffic
          port_read(ADDRESS_MASK_TABLE + 16'(4 * ROW_DSCP), value);
          write_half(ADDRESS_MASK_TABLE + 16'(4 * ROW_DSCP), value ^ 32'h0400_0000, 32'hFC00_0000);
        end
        default: begin
          bundle_t bundle = bundles[2];
          bundle.read[1].offset = 7'($urandom_range(30, 60));
          write_half(16'(4 * (SPARE_BASE + 2)), bundle[31:0], bundle[63:32]);
        end
      endcase
      if ($urandom_range(3) == 0)
        wait_cfg($urandom_range(1, 12));
    end
    wait_idle();
    header_ready_mode = READY_ALWAYS;
    source_gap_percent = 0;
    hold_limit = 0;
    if (holds < 100)
      fail($sformatf("only %0d transfers held their request after the acknowledge", holds));

    // Coverage of offsets from -8 to 8 cycles to each event
    foreach (model.instruction_access_log[i]) begin
      near = model.nearest_event(model.instruction_access_log[i], 0);
      seen[$sformatf("instruction lookup %0d", near)] = 1;
      near = model.nearest_event(model.instruction_access_log[i], 1);
      seen[$sformatf("instruction redirect %0d", near)] = 1;
    end
    foreach (model.mask_access_log[i]) begin
      near = model.nearest_event(model.mask_access_log[i], 0);
      seen[$sformatf("mask lookup %0d", near)] = 1;
      near = model.nearest_event(model.mask_access_log[i], 1);
      seen[$sformatf("mask redirect %0d", near)] = 1;
    end
    foreach (model.entry_access_log[i]) begin
      near = model.nearest_event(model.entry_access_log[i], 0);
      seen[$sformatf("entry lookup %0d", near)] = 1;
      near = model.nearest_event(model.entry_access_log[i], 1);
      seen[$sformatf("entry redirect %0d", near)] = 1;
    end
    for (int s = 0; s < 3; s++)
      for (int e = 0; e < 2; e++)
        for (int k = -4; k <= 4; k++) begin
          string store = s == 0 ? "instruction" : s == 1 ? "mask" : "entry";
          string event_name = e == 0 ? "lookup" : "redirect";
          // An entry-table access waits out a lookup. A mask-table access in the cycle
          // that would take the redirect holds it by one cycle, and an instruction-store
          // access one cycle before drops the last delay slot's fetch, which then takes
          // the redirect one cycle after the access.
          if (store == "entry" && event_name == "lookup" && k == 0 ||
              store == "mask" && event_name == "redirect" && k == 0 ||
              store == "instruction" && event_name == "redirect" && k == -1)
            continue;
          if (!seen.exists($sformatf("%s %s %0d", store, event_name, k)))
            fail($sformatf("no %s access %0d cycles from a %s", store, k, event_name));
        end
    if (model.deferred_count == 0)
      fail("no entry-table access met a lookup");
    $display("%0d entry-table accesses waited for a lookup", model.deferred_count);
    check_counters();
  endtask

  // Resets

  task automatic restart_traffic(int windows);
      set_run(1);
    for (int i = 0; i < windows; i++)
      send(1 + i % WORKLOAD_TYPES);
  endtask

  task automatic test_reset();
      int        waited;
    bit [31:0] value;
    bit [31:0] previous;
    bit [31:0] word;
    bit        completed;
    bit [15:0] address;

    load_common();
    load_workload();
    load_bundle(SPARE_BASE, nop());
    load_entry(50, 0, 0, 0);
    set_run(1);

    // Core reset alone, cfg reset alone and both, each at 40 ns in mid-traffic
    for (int which = 0; which < 3; which++)
      for (int trial = 0; trial < 6; trial++) begin
        header_ready_mode = READY_RANDOM;
        meta_ready_mode = READY_RANDOM;
        header_ready_percent = 80;
        meta_ready_percent = 80;
        restart_traffic(30);
        wait_core($urandom_range(20, 300));
        to_reset_phase();
        reset_pulse(which != 1, which != 0);
        // an access in the first cycle after the reset ends
        if (which == 1)
          port_check(ADDRESS_CONTROL);
        else
          port_check(16'(4 * WORKLOAD_BASE + $urandom_range(3)));
        wait_idle();
        header_ready_mode = READY_ALWAYS;
        meta_ready_mode = READY_ALWAYS;
        check_counters();
      end

    // cfg reset alone with an entry-table write or a register read in flight, traffic running
    restart_traffic(400);
    for (int offset = 0; offset < 120; offset += 3) begin
      fork
        begin
          if (offset % 2)
            port_transfer(1, ADDRESS_ENTRY_TABLE + 50, 32'(offset), value, completed);
          else
            port_transfer(0, ADDRESS_CONTROL, 0, value, completed);
        end
        begin
          to_reset_phase();
          #(offset * core_period);
          reset_pulse(0, 1);
        end
      join
      expect_value(cfg_ack, 0, "cfg_ack after a cfg reset");
      port_check(ADDRESS_CONTROL);
    end
    wait_idle();

    // Each reset in each cycle of a transfer, core idle: a write of an odd instruction
    // word, then a read of it
    address = 16'(4 * SPARE_BASE + 1);
    for (int which = 0; which < 3; which++)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset < 105; offset += 3) begin
          word = $urandom;
          port_read(address, previous);
          port_write(address - 1, 32'h5000_0000 + offset);
          fork
            port_transfer(write, address, word, value, completed);
            begin
              to_reset_phase();
              #(offset * core_period);
              reset_pulse(which != 1, which != 0);
            end
          join
          if (!completed) begin
            // caught by the cfg reset: made once or not at all, then the host starts again
            expect_value(cfg_ack, 0, "cfg_ack after a cfg reset");
            expect_value(cfg_rdata, 0, "cfg_rdata after a cfg reset");
            port_transfer(0, address, 0, value, completed, 0);
            if (write && value != previous && value != word)
              fail($sformatf("odd word 0x%h after a cfg reset, 0x%h or 0x%h expected", value, previous, word));
            write_half(address - 1, 32'h5000_0000 + offset, write ? word : value);
            if (!write)
              word = value;
          end else if (!write) begin
            word = previous;
          end
          port_read(address, value);
          expect_value(value, word, "odd word after the transfer");
          port_read(address - 1, value);
          // zero when a cfg reset cleared the staged word before the odd word went
          if ((write || !completed) && value != 32'h5000_0000 + offset && !(which != 0 && value == 0))
            fail($sformatf("even word 0x%h after the transfer", value));
          if (which != 0) begin
            // the staging register is cleared by the cfg reset
            to_reset_phase();
            reset_pulse(0, 1);
            port_write(address, word);
            port_read(address - 1, value);
            expect_value(value, 0, "even word staged after a cfg reset");
          end
        end
    check_counters();
    restart_traffic(20);
    wait_idle();

    // A read of CONTROL with the core reset falling in each core cycle around its
    // acknowledge. The cfg_clk side samples the acknowledge and the core-reset flag at the
    // same edge, through equal synchronizers, and ignores the acknowledge while the flag
    // is up. The read may therefore return the value from before the reset only when the
    // first cfg_clk edge after the acknowledge rises comes before the core reset is
    // applied, that is before the second core_clk edge after the pin falls. Otherwise the
    // access is made again after the reset and returns the cleared run bit.
    phase("core reset around a read acknowledge");
    begin
      int before_count = 0;
      int after_count = 0;
      int window_count = 0;
      for (int delay = 0; delay < 16; delay++) begin
        longint  access;
        longint  fall;
        realtime ack_edge;
        bit      old_value;
        set_run(1);
        wait_cfg(8);
        fork
          port_transfer(0, ADDRESS_CONTROL, 0, value, completed, 0);
          begin
            int id = planned_access_id;
            wait (planned_access_id != id);
            access = planned_access_cycle;
            while (core_edges < access - 4 + delay)
              @(posedge core_clk);
            to_reset_phase();
            fall = core_edges;
            reset_pulse(1, 0);
          end
        join
        ack_edge = cfg_phase + ($floor(((access + 2) * core_period - cfg_phase) / cfg_period) + 1) * cfg_period;
        old_value = access <= fall && ack_edge < (fall + 2) * core_period;
        if (old_value)
          before_count++;
        else
          after_count++;
        if (access <= fall && ack_edge > (fall + 2) * core_period && ack_edge < (fall + 3) * core_period)
          window_count++;
        expect_value(completed, 1, "read completed through a core reset");
        expect_value(value, old_value, $sformatf("CONTROL read in cycle %0d, core reset pin falling in cycle %0d", access, fall));
        wait_cfg(8);
      end
      if (before_count == 0 || after_count == 0 || window_count == 0)
        fail($sformatf("core reset around a read: %0d reads before, %0d after, %0d with the acknowledge up as the reset is applied",
                       before_count, after_count, window_count));
    end

    // The redirect register is cleared by the core reset. A program that runs through
    // the second delay slot of the END before the reset must not take that END again.
    phase("redirect through a core reset");
    begin
      bundle_list_t tail;
      load_program(REDIRECT_BASE, pass_program());
      tail.push_back(nop());
      tail.push_back(end_bundle());
      tail.push_back(nop());
      tail.push_back(nop());
      tail.push_back(nop());
      load_program(REDIRECT_BASE + 4, tail);
      load_entry(52, REDIRECT_BASE, 1, 52);
      load_entry(53, REDIRECT_BASE + 1, 1, 53);
      for (int trial = 0; trial < 3; trial++) begin
        set_run(1);
        send(52);
        if (trial == 0)
          wait_idle();
        else
          wait_core(trial == 1 ? 12 : 16);
        to_reset_phase();
        reset_pulse(1, 0);
        wait_cfg(8);
        model.log_issue = 1;
        model.issue_log.delete();
        set_run(1);
        send(53);
        wait_idle();
        model.log_issue = 0;
        expect_value(model.issue_log.size(), 8, "issues of the program after the reset");
      end
    end
    check_counters();

    // Test mode with scan_en low: the pins act at the next edge without the synchronizer,
    // so the outputs are compared through each reset with no cycle left out. The pins
    // change a quarter period after a rising edge, ahead of the sampling point.
    at_test_phase();
    test_mode = 1;
    for (int trial = 0; trial < 4; trial++) begin
      header_ready_mode = READY_RANDOM;
      meta_ready_mode = READY_RANDOM;
      header_ready_percent = 80;
      meta_ready_percent = 80;
      restart_traffic(20);
      wait_core($urandom_range(20, 200));
      at_test_phase();
      waited = 0;
      while (!(hdr_in_ready && (hdr_out_valid || meta_out_valid)) && waited < 2000) begin
        #(core_period);
        waited++;
      end
      if (waited == 2000)
        fail("no traffic for the test-mode reset");
      fork
        reset_pulse(1, trial == 3);
        begin
          #(core_period);
          expect_value(hdr_in_ready, 0, "hdr_in_ready one edge into a test-mode reset");
          expect_value(hdr_out_valid, 0, "hdr_out_valid one edge into a test-mode reset");
          expect_value(meta_out_valid, 0, "meta_out_valid one edge into a test-mode reset");
        end
      join
      port_check(ADDRESS_CONTROL);
      header_ready_mode = READY_ALWAYS;
      meta_ready_mode = READY_ALWAYS;
      check_counters();
      restart_traffic(10);
      wait_idle();
      check_counters();
    end
    at_test_phase();
    test_mode = 0;
  endtask

  // Run bit

  task automatic test_run();
      bit        seen [int];
    bit [31:0] status;
    longint    first_beat;
    longint    offset;
    int        waited;
    int        clear_access;
    int        set_access;
    int        waiting_empty;
    int        waiting_busy;
    bundle_list_t  bundles;

    load_common();
    load_workload();
    set_run(1);

    // Clear the run bit at every offset to the first beat of a window
    for (int delay = 0; delay < 30; delay++) begin
      wait_idle();
      set_run(1);
      do
        @(posedge cfg_clk);
      while (cfg_edges % 4 != 0);
      fork
        begin
          wait_core(delay);
          for (int i = 0; i < 4; i++)
            send(1);
        end
        begin
          wait_cfg(1);
          set_run(0);
          clear_access = last_access_id;
        end
      join
      // a window once started completes, no new first beat is taken
      wait_core(200);
      expect_value(hdr_in_ready, 0, "hdr_in_ready with the run bit clear");
      waited = 0;
      do begin
        read_status(status);
        waited++;
      end while (!status[0] && waited < 20);
      expect_value(status[0], 1, "idle bit");
      expect_value(model.next_second, 0, "half-loaded window");
      first_beat = -1;
      foreach (model.packets[p])
        if (model.packets[p].first_beat <= model.access_cycle[clear_access])
          first_beat = model.packets[p].first_beat;
      offset = model.access_cycle[clear_access] - first_beat;
      if (offset <= 4)
        seen[int'(offset)] = 1;
      flush_source();
    end
    for (int k = 0; k <= 3; k++)
      if (!seen.exists(k))
        fail($sformatf("run bit never cleared %0d cycles after a first beat", k));

    // Stores rewritten while idle, then run again
    bundles = workload_program();
    bundles[3].modify[1].operation = OPERATION_ADD;
    bundles[12].meta[1] = meta_write(0, META_WORD3);
    load_program(WORKLOAD_BASE + 32, bundles);
    load_row(row_of(ROW_ADDRESS, 32'h0A00_0002, 32'hFFFF_0000, 32'h0101_0101, 32'hFACE_0000));
    for (int t = 1; t <= WORKLOAD_TYPES; t++)
      load_entry(t, WORKLOAD_BASE + 32, 1, 200 + t);
    read_status(status);
    expect_value(status[0], 1, "idle bit after rewriting the stores");
    set_run(1);
    for (int i = 0; i < 30; i++)
      send(1 + i % WORKLOAD_TYPES);
    wait_idle();
    check_counters();

    // Run bit set again while a first beat waits. With both outputs ready the context is
    // empty by then, and holding the metadata output keeps it full for a while.
    waiting_empty = 0;
    waiting_busy = 0;
    for (int delay = 0; delay < 12; delay++) begin
      if (delay % 2)
        meta_hold_until = core_edges + 250 + 21 * delay;
      for (int i = 0; i < 6; i++)
        send(1 + i % WORKLOAD_TYPES);
      wait_core(13 * delay);
      set_run(0);
      wait_core(8 * delay);
      if (source_queue.size() == 0)
        continue;
      set_run(1);
      set_access = last_access_id;
      wait_idle();
      first_beat = -1;
      foreach (model.packets[p])
        if (first_beat < 0 && model.packets[p].first_beat > model.access_cycle[set_access])
          first_beat = model.packets[p].first_beat;
      if (first_beat == model.access_cycle[set_access] + 1)
        waiting_empty++;
      else
        waiting_busy++;
    end
    $display("run bit set with a first beat waiting: %0d times at an empty context, %0d at a busy one",
             waiting_empty, waiting_busy);
    if (waiting_empty < 3 || waiting_busy < 2)
      fail("too few cases of the run bit set with a first beat waiting");
    check_counters();
  endtask

  // Packet types with no valid entry

  task automatic test_invalid();
      bit [31:0]   status;
    bit [1023:0] data;
    bit [1023:0] windows [$];
    int          kinds [$];
    bit [1023:0] seen;

    load_common();
    load_workload();
    load_entry(20, 0, 0, 11'h5A5);
    load_entry(21, 7, 0, 11'h2C3);
    set_run(1);

    // Invalid packets alone, between valid ones, in pairs, with backpressure
    for (int round = 0; round < 4; round++) begin
      header_ready_mode = round < 2 ? READY_ALWAYS : READY_RANDOM;
      meta_ready_mode = round == 3 ? READY_TOGGLE : READY_ALWAYS;
      recording = 1;
      header_beats.delete();
      meta_beats.delete();
      kinds.delete();
      windows.delete();
      for (int i = 0; i < 24; i++) begin
        int choice = (i * 7 + round) % 5;
        int packet_type = choice == 0 ? 20 : choice == 1 ? 21 : 1 + i % WORKLOAD_TYPES;
        data = random_window(next_serial++);
        send_data(6'(packet_type), data);
        kinds.push_back(packet_type);
        windows.push_back(data);
        if (round == 1)
          wait_core(i % 2 ? 3 : 40);
      end
      wait_idle();
      recording = 0;
      expect_value(header_beats.size(), 48, "header beats");
      expect_value(meta_beats.size(), 48, "metadata beats");
      foreach (kinds[i]) begin
        if (kinds[i] >= 20 && header_beats.size() == 48) begin
          seen = {header_beats[2*i + 1].data, header_beats[2*i].data};
          for (int b = 0; b < window_bytes; b++)
            expect_value(seen[8*b +: 8], windows[i][8*b +: 8], $sformatf("byte %0d of an invalid packet", b));
        end
        if (kinds[i] >= 20 && meta_beats.size() == 48) begin
          expect_value(meta_beats[2*i].data[31:0], kinds[i] == 20 ? 11'h5A5 : 11'h2C3, "tag of an invalid packet");
          for (int r = 1; r < 16; r++)
            expect_value(meta_beats[2*i + r/8].data[32*(r%8) +: 32], 0, $sformatf("register %0d of an invalid packet", r));
        end
      end
      read_status(status);
      expect_value(status[2], 1, "invalid-entry bit");
      port_write(ADDRESS_STATUS, 32'h4);
      read_status(status);
      expect_value(status[2], 0, "invalid-entry bit after clearing");
    end
    header_ready_mode = READY_ALWAYS;
    meta_ready_mode = READY_ALWAYS;

    // An invalid packet first after idle, and one behind a long program
    send(20);
    wait_idle();
    send(1);
    send(21);
    send(21);
    send(2);
    wait_idle();
    check_counters();

    // STATUS read in each cycle around the END that passes over an invalid context. The
    // END's target is due two cycles after the END issues, and the bit is set at the end
    // of that cycle, so a read made three or more cycles after the END sees it.
    phase("invalid-entry bit at an END");
    model.log_issue = 1;
    begin
      bit     offsets_seen [int];
      longint offset;
      int     read_wait = 1;
      status_pass(0, read_wait, offset, status);
      if (offset < 6)
        read_wait += (6 - int'(offset) + 7) / 8;
      for (int delay = 0; delay < 40 && offsets_seen.size() < 9; delay++) begin
        status_pass(delay, read_wait, offset, status);
        if (offset >= -3 && offset <= 5) begin
          offsets_seen[int'(offset)] = 1;
          expect_value(status[2], offset >= 3, $sformatf("invalid-entry bit read %0d cycles after the END", offset));
        end
      end
      for (int k = -3; k <= 5; k++)
        if (!offsets_seen.exists(k))
          fail($sformatf("no STATUS read %0d cycles after an END that passes over an invalid context", k));
    end
    model.log_issue = 0;
    check_counters();
  endtask

  // A valid packet and an invalid one behind it, started a number of core cycles after a
  // cfg_clk edge, and a STATUS read a number of cfg_clk cycles after that edge. The
  // offset is that of the read's access cycle to the issue of the END.
  task automatic status_pass(int delay, int read_wait, output longint offset, output bit [31:0] status);
    port_write(ADDRESS_STATUS, 32'h4);
    wait_idle();
    model.issue_log.delete();
    do
      @(posedge cfg_clk);
    while (cfg_edges % 4 != 0);
    fork
      begin
        wait_core(delay);
        send(1);
        send(20);
      end
      begin
        wait_cfg(read_wait);
        port_read(ADDRESS_STATUS, status);
      end
    join
    wait_idle();
    offset = model.access_cycle[last_access_id] - issue_cycle_of(WORKLOAD_BASE + 12);
  endtask

  // Metadata registers that a program does not write

  task automatic test_metadata();
      bundle_list_t bundles;
    bundle_t  bundle;
    int       kinds [$];
    bit [31:0] registers [16];

    load_common();
    load_row(row_of(24, 32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444));

    // one program writes registers 1 to 3, the other 0 and 4 to 9
    bundle = nop(24);
    bundle.meta[0] = meta_write(1, META_WORD3);
    bundle.meta[1] = meta_write(2, META_WORD3);
    bundles.push_back(bundle);
    bundle = end_bundle(24);
    bundle.meta[0] = meta_write(3, META_WORD3);
    bundles.push_back(bundle);
    bundles.push_back(nop(24));
    bundles.push_back(nop(24));
    bundles.push_back(nop(24));
    load_program(40, bundles);
    load_entry(30, 40, 1, 30);

    bundles.delete();
    bundle = nop(24);
    bundle.meta[0] = meta_write(0, META_WORD3);
    bundle.meta[1] = meta_write(4, META_WORD3);
    bundles.push_back(bundle);
    bundle = nop(24);
    bundle.meta[0] = meta_write(5, META_WORD3);
    bundle.meta[1] = meta_write(6, META_WORD3);
    bundles.push_back(bundle);
    bundle = end_bundle(24);
    bundle.meta[0] = meta_write(7, META_WORD3);
    bundle.meta[1] = meta_write(8, META_WORD3);
    bundles.push_back(bundle);
    bundle = nop(24);
    bundle.meta[0] = meta_write(9, META_WORD3);
    bundles.push_back(bundle);
    bundles.push_back(nop(24));
    bundles.push_back(nop(24));
    load_program(48, bundles);
    load_entry(31, 48, 1, 31);
    set_run(1);

    for (int m = READY_ALWAYS; m <= READY_RANDOM; m++) begin
      meta_ready_mode = m;
      recording = 1;
      meta_beats.delete();
      kinds.delete();
      for (int i = 0; i < 20; i++) begin
        int packet_type = (i / (m + 1)) % 2 ? 31 : 30;
        send(6'(packet_type));
        kinds.push_back(packet_type);
      end
      wait_idle();
      recording = 0;
      expect_value(meta_beats.size(), 2 * kinds.size(), "metadata beats");
      if (meta_beats.size() == 2 * kinds.size())
        foreach (kinds[i]) begin
          for (int r = 0; r < 16; r++)
            registers[r] = meta_beats[2*i + r/8].data[32*(r%8) +: 32];
          for (int r = 0; r < 16; r++) begin
            bit [31:0] expected;
            if (kinds[i] == 30)
              expected = r == 0 ? 30 : r <= 3 ? 32'h4444_4444 : 0;
            else
              expected = r == 0 || (r >= 4 && r <= 9) ? 32'h4444_4444 : 0;
            expect_value(registers[r], expected, $sformatf("packet %0d type %0d register %0d", i, kinds[i], r));
          end
        end
    end
    meta_ready_mode = READY_ALWAYS;
    check_counters();
  endtask

  // Byte order and slot arithmetic

  task automatic test_bytes();
      bundle_list_t    bundles;
    bundle_t     bundle;
    bit [1023:0] data;
    bit [31:0]   registers [16];
    bit [7:0]    out [128];

    load_common();
    load_row(row_of(25, 32'h0000_0001, 32'h0001_0000, 32'h0000_00FF, 32'hFFFF_0000));
    load_row(row_of(26, 32'h0A0B_0C0D, 32'hFFF0_F0FF, 32'h00AB_CD00, 32'h00FF_FF00));
    load_row(row_of(27, 32'h0000_0001, 32'h0F0F_0F0F, 32'hC35A_0000, 32'hDEAD_BEEF));
    load_row(row_of(28, 32'h0000_00C3, 32'h0000_00FF, 32'h0000_BEEF, 32'h0000_FFFF));

    // add 1 to the total length at 16 (00 FF to 01 00), and 1 to the 16-bit field at 14 (FF FF to 00 00)
    bundle = nop(25);
    bundle.read[0] = read_bytes(14, 4);
    bundle.modify[0] = modify_bytes(14, 4'b1100, OPERATION_ADD, 0);
    bundle.modify_select[0] = words(0, 3);
    bundle.modify[1] = modify_bytes(14, 4'b0011, OPERATION_ADD, 0);
    bundle.modify_select[1] = words(1, 3);
    bundle.meta[0] = meta_write(1, META_MODIFY0);
    bundle.meta[1] = meta_write(2, META_MODIFY1);
    bundles.push_back(bundle);
    // short reads, right aligned
    bundle = nop(25);
    bundle.read[0] = read_bytes(16, 2);
    bundle.read[1] = read_bytes(20, 1);
    bundle.read[2] = read_bytes(20, 3);
    bundle.meta[0] = meta_write(3, 0);
    bundle.meta[1] = meta_write(4, 1);
    bundles.push_back(bundle);
    // masked compares of a 4-byte and a 3-byte field
    bundle = nop(26);
    bundle.read[0] = read_bytes(32, 4);
    bundle.compare_select[0] = words(0, 1);
    bundle.read[1] = read_bytes(41, 3);
    bundle.compare_select[1] = words(2, 3);
    bundle.meta[0] = meta_write(5, META_FLAGS);
    bundles.push_back(bundle);
    // masked compares of 1- and 2-byte fields
    bundle = nop(28);
    bundle.read[0] = read_bytes(50, 1);
    bundle.compare_select[0] = words(0, 1);
    bundle.read[1] = read_bytes(52, 2);
    bundle.compare_select[1] = words(2, 3);
    bundle.read[2] = read_bytes(54, 1);
    bundle.compare_select[2] = words(0, 1);
    bundle.meta[0] = meta_write(6, META_FLAGS);
    bundles.push_back(bundle);
    // SUB and REPLACE
    bundle = nop(27);
    bundle.read[0] = read_bytes(60, 2);
    bundle.modify[0] = modify_bytes(58, 4'b1100, OPERATION_SUB, 0);
    bundle.modify_select[0] = words(0, 0);
    bundle.read[1] = read_bytes(70, 4);
    bundle.modify[1] = modify_bytes(70, 4'b1111, OPERATION_REPLACE, 1);
    bundle.modify_select[1] = words(2, 1);
    bundle.meta[0] = meta_write(7, META_MODIFY0);
    bundle.meta[1] = meta_write(8, META_MODIFY1);
    bundles.push_back(bundle);
    // XOR, and two metadata writes to one register
    bundle = nop(27);
    bundle.read[2] = read_bytes(80, 4);
    bundle.modify[0] = modify_bytes(80, 4'b1111, OPERATION_XOR, 2);
    bundle.modify_select[0] = words(3, 0);
    bundle.modify[1] = modify_bytes(87, 4'b1000, OPERATION_ADD, 3);
    bundle.modify_select[1] = words(2, 0);
    bundle.meta[0] = meta_write(9, META_WORD3);
    bundle.meta[1] = meta_write(9, META_ZERO);
    bundles.push_back(bundle);
    // both modify slots on byte 90, both metadata writes on register 10
    bundle = nop(27);
    bundle.modify[0] = modify_bytes(90, 4'b0001, OPERATION_ADD, 3);
    bundle.modify_select[0] = words(3, 0);
    bundle.modify[1] = modify_bytes(90, 4'b0001, OPERATION_ADD, 3);
    bundle.modify_select[1] = words(1, 0);
    bundle.meta[0] = meta_write(10, META_ZERO);
    bundle.meta[1] = meta_write(10, META_WORD3);
    bundles.push_back(bundle);
    // every metadata source
    bundle = end_bundle(27);
    bundle.read[0] = read_bytes(100, 4);
    bundle.read[1] = read_bytes(104, 4);
    bundle.meta[0] = meta_write(11, 0);
    bundle.meta[1] = meta_write(12, 1);
    bundles.push_back(bundle);
    bundle = nop(27);
    bundle.read[2] = read_bytes(108, 4);
    bundle.compare_select[0] = words(2, 0);
    bundle.compare_select[1] = words(3, 0);
    bundle.compare_select[2] = words(2, 0);
    bundle.meta[0] = meta_write(13, 2);
    bundle.meta[1] = meta_write(14, META_FLAGS);
    bundles.push_back(bundle);
    bundle = nop(27);
    bundle.read[0] = read_bytes(100, 4);
    bundle.modify[0] = modify_bytes(112, 4'b0000, OPERATION_XOR, 0);
    bundle.modify_select[0] = words(1, 0);
    bundle.read[1] = read_bytes(104, 4);
    bundle.modify[1] = modify_bytes(112, 4'b0000, OPERATION_ADD, 1);
    bundle.modify_select[1] = words(0, 0);
    bundle.meta[0] = meta_write(15, META_MODIFY0);
    bundle.meta[1] = meta_write(0, META_MODIFY1);
    bundles.push_back(bundle);
    bundles.push_back(nop(27));
    load_program(60, bundles);
    load_entry(33, 60, 1, 33);
    set_run(1);

    for (int pass = 0; pass < 2; pass++) begin
      data = random_window(next_serial++);
      {data[8*14 +: 8], data[8*15 +: 8], data[8*16 +: 8], data[8*17 +: 8]} = 32'hFFFF_00FF;
      {data[8*20 +: 8], data[8*21 +: 8], data[8*22 +: 8]} = 24'h12_3456;
      // pass 0 differs in a compared nibble, pass 1 only in a masked one
      {data[8*32 +: 8], data[8*33 +: 8], data[8*34 +: 8], data[8*35 +: 8]} = pass ? 32'h0A0B_0D0D : 32'h0A0B_0C1D;
      {data[8*41 +: 8], data[8*42 +: 8], data[8*43 +: 8]} = pass ? 24'hAB_CDEE : 24'hAB_1DEE;
      data[8*50 +: 8] = pass ? 8'hC3 : 8'hC2;
      {data[8*52 +: 8], data[8*53 +: 8]} = pass ? 16'hBEEF : 16'hBEEE;
      data[8*54 +: 8] = 8'hC3;
      {data[8*60 +: 8], data[8*61 +: 8]} = 16'h0100;
      {data[8*70 +: 8], data[8*71 +: 8], data[8*72 +: 8], data[8*73 +: 8]} = 32'h1234_5678;
      {data[8*80 +: 8], data[8*81 +: 8], data[8*82 +: 8], data[8*83 +: 8]} = 32'h0000_FFFF;
      {data[8*100 +: 8], data[8*101 +: 8], data[8*102 +: 8], data[8*103 +: 8]} = 32'h1020_3040;
      {data[8*104 +: 8], data[8*105 +: 8], data[8*106 +: 8], data[8*107 +: 8]} = 32'h5060_7080;
      {data[8*108 +: 8], data[8*109 +: 8], data[8*110 +: 8], data[8*111 +: 8]} = 32'h90A0_B0C0;
      recording = 1;
      header_beats.delete();
      meta_beats.delete();
      send_data(33, data);
      wait_idle();
      recording = 0;
      expect_packet(last_packet(), 11, 2, "byte-order packet");
      if (header_beats.size() != 2 || meta_beats.size() != 2) begin
        fail("packet did not leave");
        continue;
      end
      for (int i = 0; i < 128; i++)
        out[i] = header_beats[i / 64].data[8*(i % 64) +: 8];
      for (int r = 0; r < 16; r++)
        registers[r] = meta_beats[r / 8].data[32*(r%8) +: 32];

      expect_value({out[16], out[17]}, 16'h0100, "00 FF plus 1");
      expect_value({out[14], out[15]}, 16'h0000, "FF FF plus 1 in a 16-bit field");
      expect_value(registers[1], 32'hFFFF_0100, "modify slot 0 result");
      expect_value(registers[2], 32'h0000_00FF, "modify slot 1 result");
      expect_value(registers[3], 32'h0000_0100, "two-byte read after the add");
      expect_value(registers[4], 32'h0000_0012, "one-byte read");
      expect_value(registers[5], pass ? 32'h3 : 32'h0, "flags of the 4- and 3-byte compares");
      expect_value(registers[6], pass ? 32'h7 : 32'h4, "flags of the 1- and 2-byte compares");
      expect_value({out[60], out[61]}, 16'h00FF, "0x0100 minus 1");
      expect_value(registers[7], 32'h0000_00FF, "SUB result");
      expect_value({out[70], out[71], out[72], out[73]}, 32'h133A_5070, "REPLACE under a mask");
      expect_value(registers[8], 32'h133A_5070, "metadata source 4");
      expect_value({out[80], out[81], out[82], out[83]}, 32'hDEAD_4110, "XOR");
      expect_value(out[90], 8'h0F, "slot 1 wins a byte that both slots write");
      expect_value(registers[9], 0, "metadata write 1 wins");
      expect_value(registers[10], 32'hDEAD_BEEF, "metadata write 1 wins over write 0");
      expect_value(registers[11], 32'h1020_3040, "metadata source 0");
      expect_value(registers[12], 32'h5060_7080, "metadata source 1");
      expect_value(registers[13], 32'h90A0_B0C0, "metadata source 2");
      expect_value(registers[14], 32'h5, "metadata source 6");
      expect_value(registers[15], 32'h1F2F_3F4F, "metadata source 3");
      expect_value(registers[0], 32'h5060_7081, "metadata source 4 into register 0");
    end

    // Every offset through every read slot and every byte through both modify slots.
    // The programs overwrite bytes 0 to 3, so the serial number check is off.
    // Masked compares: in each compare slot, each bit of the word is the only one that
    // differs from the immediate, under the full mask and under alternate-bit masks
    // that include it or leave it out.
    phase("compare bits");
    load_row(row_of(30, 32'h3C5A_96E1, 32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA));
    for (int role = 0; role < 3; role++) begin
      load_program(400 + 16 * role, compare_program(role, 30));
      load_entry(38 + role, 400 + 16 * role, 1, 38 + role);
    end
    serial_check = 0;
    for (int role = 0; role < 3; role++)
      for (int half = 0; half < 2; half++) begin
        bit [31:0] masks [4] = '{32'h3C5A_96E1, 32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA};
        data = random_window(next_serial++);
        for (int r = 0; r < 16; r++)
          {data[8*(4*r) +: 8], data[8*(4*r+1) +: 8], data[8*(4*r+2) +: 8], data[8*(4*r+3) +: 8]} =
            masks[0] ^ (32'h1 << (r + 16 * half));
        recording = 1;
        meta_beats.delete();
        send_data(6'(38 + role), data);
        wait_idle();
        recording = 0;
        if (meta_beats.size() != 2) begin
          fail("compare packet did not leave");
          continue;
        end
        for (int r = 0; r < 16; r++) begin
          bit [2:0] flags;
          for (int slot = 0; slot < 3; slot++)
            flags[slot] = ((32'h1 << (r + 16 * half)) & masks[1 + (slot + role) % 3]) == 0;
          expect_value(meta_beats[r / 8].data[32*(r%8) +: 32], flags,
                       $sformatf("flags with bit %0d different, mask role %0d", r + 16 * half, role));
        end
      end
    serial_check = 1;

    // Every offset through every read slot and every byte through both modify slots, each
    // window sent as it is and inverted, so every bit is carried both ways
    phase("byte sweep");
    load_row(row_of(29, 32'hFFFF_FFFF, 32'h5AA5_C33C, 32'h0F1E_2D3C, 32'h8001_4002));
    for (int rotation = 0; rotation < 3; rotation++) begin
      load_program(132 * rotation, sweep_program(rotation, 29));
      load_entry(34 + rotation, 132 * rotation, 1, 34 + rotation);
    end
    serial_check = 0;
    for (int i = 0; i < 6; i++) begin
      if (i % 2 == 0)
        data = random_window(next_serial++);
      send_data(6'(34 + i / 2), i % 2 ? ~data : data);
    end
    wait_idle();
    for (int p = last_packet() - 5; p <= last_packet(); p++)
      expect_packet(p, 132, 2 * (window_bytes - 1), "byte sweep packet");

    // The same with the modify slots swapped, so each writes at every offset
    load_program(0, sweep_program(0, 29, 1));
    load_entry(37, 0, 1, 37);
    data = random_window(next_serial++);
    send_data(37, data);
    send_data(37, ~data);
    wait_idle();
    serial_check = 1;
    for (int p = last_packet() - 1; p <= last_packet(); p++)
      expect_packet(p, 132, 2 * (window_bytes - 1), "byte sweep packet, modify slots swapped");
    check_counters();
  endtask

  // Random programs

  // A straight-line program with forward branches, none of them in another's delay
  // slots, ending in an END with three delay slots. Bytes 0 to 3 keep the serial number.
  function automatic bundle_list_t random_program(int base, int length, int rows [$]);
    bundle_list_t bundles;
    int       last_control = -4;
    for (int i = 0; i < length; i++) begin
      bundle_t bundle = '0;
      for (int s = 0; s < 3; s++) begin
        if ($urandom_range(3) != 0) begin
          bundle.read[s].enable = 1;
          bundle.read[s].length = 2'($urandom_range(3));
          bundle.read[s].offset = 7'($urandom_range(4, 127));
        end else begin
          bundle.read[s].offset = 7'($urandom);
          bundle.read[s].length = 2'($urandom);
        end
        bundle.compare_select[s] = 4'($urandom);
      end
      for (int s = 0; s < 2; s++) begin
        bundle.modify[s].offset = 7'($urandom_range(4, 127));
        bundle.modify[s].enables = $urandom_range(2) == 0 ? 4'b0 : 4'($urandom);
        bundle.modify[s].operation = 2'($urandom);
        bundle.modify[s].source = 2'($urandom);
        bundle.modify_select[s] = 4'($urandom);
        if (bundle.modify[s].offset < 4)
          bundle.modify[s].enables = 0;
      end
      for (int m = 0; m < 2; m++)
        bundle.meta[m] = meta_write_t'(8'($urandom));
      bundle.row = 8'(rows[$urandom_range(rows.size() - 1)]);
      bundle.flag_select = 3'($urandom);
      if (i == length - 4) begin
        bundle.control = CONTROL_END;
      end else if (i < length - 4) begin
        if (i - last_control > 3 && i + 4 <= length - 4 && $urandom_range(4) == 0) begin
          bundle.control = CONTROL_BRANCH;
          bundle.target = 9'(base + $urandom_range(i + 4, length - 4));
          last_control = i;
        end
      end
      bundles.push_back(bundle);
    end
    return bundles;
  endfunction

  task automatic test_random();
      int        rows [$];
    int        bases [$];
    int        base = 0;
    int        length;
    bit [31:0] value;
    bundle_list_t  bundles;

    for (int r = 0; r < 24; r++) begin
      int row = r == 0 ? 0 : $urandom_range(1, 255);
      load_row(row_of(row, $urandom, $urandom, $urandom, $urandom));
      rows.push_back(row);
    end
    for (int p = 0; p < 6; p++) begin
      length = $urandom_range(8, 28);
      bundles = random_program(base, length, rows);
      load_program(base, bundles);
      bases.push_back(base);
      base += length + 2;
    end
    for (int t = 0; t < 40; t++) begin
      if (t % 9 == 8)
        load_entry(t, 0, 0, $urandom);
      else
        load_entry(t, bases[t % bases.size()], 1, $urandom);
    end
    set_run(1);

    for (int round = 0; round < 6; round++) begin
      header_ready_mode = $urandom_range(2);
      meta_ready_mode = $urandom_range(2);
      header_ready_percent = $urandom_range(30, 100);
      meta_ready_percent = $urandom_range(30, 100);
      source_gap_percent = $urandom_range(0, 40);
      for (int i = 0; i < 60; i++)
        send(6'($urandom_range(39)));
      fork
        wait_idle(60000);
        read_while_busy('{ADDRESS_ISSUE_CYCLES, ADDRESS_STALL_CYCLES, ADDRESS_STATUS, ADDRESS_HEADERS,
                          16'(4 * bases[0] + 1), ADDRESS_MASK_TABLE + 16'(4 * rows[1] + 2), ADDRESS_ENTRY_TABLE + 3});
      join
      if (round == 3) begin
        restart_traffic(0);
        for (int i = 0; i < 20; i++)
          send(6'($urandom_range(39)));
        wait_core($urandom_range(50, 400));
        to_reset_phase();
        reset_pulse(1, 0);
        port_check(16'(4 * bases[1]));
        set_run(1);
      end
    end
    port_read(ADDRESS_STALL_CYCLES, value);
    if (value == 0)
      fail("random programs never stalled");
    source_gap_percent = 0;
    header_ready_mode = READY_ALWAYS;
    meta_ready_mode = READY_ALWAYS;
    check_counters();
  endtask

  // Watchdog
  initial begin : watchdog
    #(2_000_000.0);
    $display("watchdog: run %s stopped at %0.3f ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // Each run in its own process, which keeps the generated code of each one small
  bit test_started = 0;
  bit test_finished = 0;

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial begin : run_interlock
    wait (test_started);
    if (test_name == "interlock") begin
      test_interlock();
      test_branch_workload();
      test_finished = 1;
    end
  end

  initial begin : run_branches
    wait (test_started);
    if (test_name == "branches") begin
      test_branch_workload();
      test_finished = 1;
    end
  end

  initial begin : run_redirect
    wait (test_started);
    if (test_name == "redirect") begin
      test_redirect();
      test_finished = 1;
    end
  end

  initial begin : run_backpressure
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1;
    end
  end

  initial begin : run_port
    wait (test_started);
    if (test_name == "port") begin
      test_port();
      test_finished = 1;
    end
  end

  initial begin : run_reset
    wait (test_started);
    if (test_name == "reset") begin
      test_reset();
      test_finished = 1;
    end
  end

  initial begin : run_run
    wait (test_started);
    if (test_name == "run") begin
      test_run();
      test_finished = 1;
    end
  end

  initial begin : run_invalid
    wait (test_started);
    if (test_name == "invalid") begin
      test_invalid();
      test_finished = 1;
    end
  end

  initial begin : run_metadata
    wait (test_started);
    if (test_name == "metadata") begin
      test_metadata();
      test_finished = 1;
    end
  end

  initial begin : run_bytes
    wait (test_started);
    if (test_name == "bytes") begin
      test_bytes();
      test_finished = 1;
    end
  end

  initial begin : run_random
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1;
    end
  end

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    model = new(CONTEXT_BYTES);
    start_up();
    if (!(test_name inside {"workload", "interlock", "branches", "redirect", "backpressure", "port", "reset",
                            "run", "invalid", "metadata", "bytes", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    test_started = 1;
    wait (test_finished);
    finish_run();
  end

endmodule

// Register port: the cfg_clk side, the four-phase crossing and the access in
// the core. The cfg_clk side registers the request, keeps even store words in
// its own staging register, and passes every other access to the core as a
// request level, with address and data held still. The core captures them in
// the cycle after its synchronized request rises, makes the access in the next
// cycle (one later for an entry access that meets a lookup) and raises its
// acknowledge when the read data is ready. While the core is in reset a
// synchronized flag keeps the request low, so an access caught by that reset
// is made again afterwards.
module config_port
  import issue_pkg::*;
(
  input  logic        cfg_clock,
  input  logic        cfg_reset,
  input  logic        core_clock,
  input  logic        core_reset,

  // pins
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // stores
  input  logic        lookup_due,
  output logic        store_access,
  output logic        store_write,
  output logic [8:0]  store_bundle,
  output logic        store_half,
  output logic [63:0] store_data,
  input  logic [63:0] store_read_half,
  output logic        mask_access,
  output logic        mask_write,
  output logic [7:0]  mask_row,
  output logic        mask_half,
  input  logic [63:0] mask_read_half,
  output logic        entry_access,
  output logic        entry_write,
  output logic [5:0]  entry_index,
  output logic [20:0] entry_data,
  input  logic [20:0] entry_read,

  // control and status
  output logic        run_next,
  input  logic        issue,
  input  logic        stall,
  input  logic        header_sent,
  input  logic        nested_control,
  input  logic        invalid_entry,
  input  logic        idle
);

  localparam logic [1:0] PORT_IDLE = 2'd0;
  localparam logic [1:0] PORT_REQUEST = 2'd1;
  localparam logic [1:0] PORT_DONE = 2'd2;

  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_ACCESS = 2'd1;
  localparam logic [1:0] CORE_RETURN = 2'd2;
  localparam logic [1:0] CORE_ACKNOWLEDGE = 2'd3;

  logic        request_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] wdata_q;
  logic [31:0] staging;
  logic [1:0]  port_state;
  logic        core_request;
  logic        ack_sync;
  logic        core_in_reset;

  logic        request_sync;
  logic [1:0]  core_state;
  logic        core_ack;
  logic [31:0] core_rdata;

  // crossings
  sync_cell u_request_sync (
    .clock(core_clock),
    .data_in(core_request),
    .data_out(request_sync)
  );

  sync_cell u_ack_sync (
    .clock(cfg_clock),
    .data_in(core_ack),
    .data_out(ack_sync)
  );

  sync_cell u_core_reset_sync (
    .clock(cfg_clock),
    .data_in(core_reset),
    .data_out(core_in_reset)
  );

  // cfg_clk side
  logic stage_only;

  assign stage_only = write_q && (address_q < ENTRY_BASE) && !address_q[0];

  always_ff @(posedge cfg_clock) begin
    if (cfg_reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_req;
    end
  end

  // Direction, address and data are taken with the first registered request
  // and held until the transfer ends.
  always_ff @(posedge cfg_clock) begin
    if ((port_state == PORT_IDLE) && !request_q) begin
      write_q <= cfg_write;
      address_q <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
  end

  always_ff @(posedge cfg_clock) begin
    if (cfg_reset) begin
      port_state <= PORT_IDLE;
      core_request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'b0;
      staging <= 32'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (request_q && !ack_sync) begin
            if (stage_only) begin
              staging <= wdata_q;
              cfg_ack <= 1'b1;
              port_state <= PORT_DONE;
            end else begin
              core_request <= !core_in_reset;
              port_state <= PORT_REQUEST;
            end
          end
        end
        PORT_REQUEST: begin
          if (core_in_reset) begin
            core_request <= 1'b0;
          end else if (core_request && ack_sync) begin
            core_request <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_rdata <= core_rdata;
            port_state <= PORT_DONE;
          end else if (!core_request && !ack_sync) begin
            core_request <= 1'b1;
          end
        end
        default: begin
          if (!request_q && !ack_sync) begin
            cfg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // core side: capture
  logic        access_write;
  logic [15:0] access_address;
  logic [63:0] access_data;

  always_ff @(posedge core_clock) begin
    if ((core_state == CORE_IDLE) && request_sync) begin
      access_write <= write_q;
      access_address <= address_q;
      access_data <= {wdata_q, staging};
    end
  end

  // decode
  logic target_store;
  logic target_mask;
  logic target_entry;
  logic entry_blocked;
  logic access_now;
  logic control_write;
  logic status_write;

  assign target_store = access_address[15:11] == 5'b00000;
  assign target_mask = access_address[15:10] == MASK_BASE[15:10];
  assign target_entry = access_address[15:6] == ENTRY_BASE[15:6];
  assign entry_blocked = target_entry && lookup_due;
  assign access_now = (core_state == CORE_ACCESS) && !entry_blocked;
  assign control_write = access_now && access_write && (access_address == CONTROL_ADDRESS);
  assign status_write = access_now && access_write && (access_address == STATUS_ADDRESS);

  assign store_access = access_now && target_store;
  assign store_write = access_write;
  assign store_bundle = access_address[10:2];
  assign store_half = access_address[1];
  assign store_data = access_data;

  assign mask_access = access_now && target_mask;
  assign mask_write = access_write;
  assign mask_row = access_address[9:2];
  assign mask_half = access_address[1];

  assign entry_access = access_now && target_entry;
  assign entry_write = access_write;
  assign entry_index = access_address[5:0];
  assign entry_data = access_data[52:32];

  // core side: handshake
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (!entry_blocked) begin
            core_state <= CORE_RETURN;
          end
        end
        CORE_RETURN: begin
          core_ack <= 1'b1;
          core_state <= CORE_ACKNOWLEDGE;
        end
        default: begin
          if (!request_sync) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // control, status and counters
  // Counted events are registered first, so that late signals such as
  // hdr_out_ready and the stall never reach a carry chain. A read adds the
  // event still pending, and so returns the count as of the access cycle.
  logic        run;
  logic        header_event;
  logic        issue_event;
  logic        stall_event;
  logic        status_nested;
  logic        status_invalid;
  logic [31:0] headers;
  logic [31:0] issue_cycles;
  logic [31:0] stall_cycles;

  assign run_next = control_write ? access_data[32] : run;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      run <= 1'b0;
      header_event <= 1'b0;
      issue_event <= 1'b0;
      stall_event <= 1'b0;
      status_nested <= 1'b0;
      status_invalid <= 1'b0;
      headers <= 32'b0;
      issue_cycles <= 32'b0;
      stall_cycles <= 32'b0;
    end else begin
      run <= run_next;
      // An event in the cycle of a clear sets the bit, so that none is lost.
      status_nested <= nested_control || (status_nested && !(status_write && access_data[33]));
      status_invalid <= invalid_entry || (status_invalid && !(status_write && access_data[34]));
      header_event <= header_sent;
      issue_event <= issue;
      stall_event <= stall;
      headers <= headers + 32'(header_event);
      issue_cycles <= issue_cycles + 32'(issue_event);
      stall_cycles <= stall_cycles + 32'(stall_event);
    end
  end

  // read data
  logic [31:0] register_value;

  always_comb begin
    case (access_address)
      CONTROL_ADDRESS: register_value = {31'b0, run};
      STATUS_ADDRESS: register_value = {29'b0, status_invalid, status_nested, idle};
      HEADERS_ADDRESS: register_value = headers + 32'(header_event);
      ISSUE_CYCLES_ADDRESS: register_value = issue_cycles + 32'(issue_event);
      STALL_CYCLES_ADDRESS: register_value = stall_cycles + 32'(stall_event);
      default: register_value = 32'b0;
    endcase
  end

  // Registers are read in the access cycle, stores one cycle later when the
  // macro data arrives.
  always_ff @(posedge core_clock) begin
    if (access_now) begin
      core_rdata <= access_write ? 32'b0 : register_value;
    end else if ((core_state == CORE_RETURN) && !access_write) begin
      if (target_store) begin
        core_rdata <= access_address[0] ? store_read_half[63:32] : store_read_half[31:0];
      end else if (target_mask) begin
        core_rdata <= access_address[0] ? mask_read_half[63:32] : mask_read_half[31:0];
      end else if (target_entry) begin
        core_rdata <= {11'b0, entry_read};
      end
    end
  end

endmodule

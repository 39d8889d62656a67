// Fetch: next-address select, instruction store, entry table and redirect.
// We keep `want`, the address of the bundle that the issue register needs
// next. In every cycle the macros are sent either `want` again or next(want),
// chosen late by `consumed`, so a stall costs nothing but a re-read of the same
// row. A branch or END arms the redirect register, whose target replaces the
// fetch that follows its third delay slot, however late that fetch comes. The
// redirect is known to be due one cycle ahead and want + 1 is kept as a
// register, so the address select starts from registers only.
module fetch
  import issue_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,

  // FR stage
  output logic                   fetch_valid,
  output logic [BUNDLE_USED-1:0] fetch_bundle,
  output logic [8:0]             fetch_address,
  output logic                   fetch_context,
  output logic                   fetch_last,
  input  logic                   consumed,

  // issue stage
  input  logic                   issue,
  input  logic [8:0]             issue_address,
  input  logic [1:0]             issue_control,
  input  logic [2:0]             issue_flag_select,
  input  logic [8:0]             issue_target,
  input  logic [2:0]             execute_flags,
  output logic                   nested_control,
  output logic                   running,

  // contexts
  input  logic [1:0]             context_ready,
  output logic [1:0]             context_start,
  output logic [1:0]             context_skip,

  // entry lookup
  input  logic                   lookup_due,
  input  logic [5:0]             lookup_type,
  input  logic                   lookup_context,
  output logic                   lookup_return,
  output logic                   lookup_return_context,
  output logic [10:0]            entry_tag,

  // register port
  input  logic                   store_access,
  input  logic                   store_write,
  input  logic [8:0]             store_bundle,
  input  logic                   store_half,
  input  logic [63:0]            store_data,
  output logic [63:0]            store_read_half,
  input  logic                   entry_access,
  input  logic                   entry_write,
  input  logic [5:0]             entry_index,
  input  logic [20:0]            entry_data,
  output logic [20:0]            entry_read
);

  logic [8:0]  want;
  logic [8:0]  want_plus_one;
  logic        want_context;
  logic        turn;
  logic [3:0]  bank_select;
  logic [8:0]  start_address [2];
  logic [1:0]  entry_valid;

  logic        armed;
  logic        redirect_due;
  logic        redirect_end;
  logic        resolving;
  logic        taken;
  logic [8:0]  second_slot;
  logic [8:0]  target;
  logic [2:0]  flag_select;
  logic [1:0]  since_control;

  logic [1:0]  read_bank;
  logic        read_half;
  logic [63:0] read_low [4];
  logic [63:0] read_high [4];
  logic [20:0] entry_word;

  // next-address candidates, all from registers
  logic        other;
  logic        approaching;
  logic        branch_due;
  logic        end_due;
  logic        end_start;
  logic        end_skip;
  logic        idle_start;
  logic        idle_skip;
  logic [8:0]  advance_address;
  logic        advance_send;
  logic [8:0]  hold_address;
  logic        hold_send;

  assign other = !turn;
  assign approaching = armed && (want == second_slot);
  assign branch_due = redirect_due && !redirect_end && taken;
  assign end_due = redirect_due && redirect_end;
  assign end_start = end_due && context_ready[other] && entry_valid[other];
  assign end_skip = end_due && context_ready[other] && !entry_valid[other];
  assign idle_start = !running && context_ready[turn] && entry_valid[turn];
  assign idle_skip = !running && context_ready[turn] && !entry_valid[turn];

  always_comb begin
    if (branch_due) begin
      advance_address = target;
    end else if (end_start) begin
      advance_address = start_address[other];
    end else begin
      advance_address = want_plus_one;
    end
  end

  assign advance_send = !end_due || end_start;
  assign hold_address = running ? want : start_address[turn];
  assign hold_send = running || idle_start;

  // late select on consumed
  logic [8:0] next_address;
  logic       send;
  logic [6:0] row_advance;
  logic [6:0] row_hold;
  logic [6:0] row;
  logic       macro_enable;

  assign next_address = consumed ? advance_address : hold_address;
  assign send = consumed ? advance_send : hold_send;

  assign row_advance = store_access ? store_bundle[6:0] : advance_address[6:0];
  assign row_hold = store_access ? store_bundle[6:0] : hold_address[6:0];
  assign row = consumed ? row_advance : row_hold;
  assign macro_enable = running || idle_start || store_access;

  // instruction store
  logic [3:0] write_low;
  logic [3:0] write_high;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_write
    assign write_low[bank] = store_access && store_write && (store_bundle[8:7] == 2'(bank)) && !store_half;
    assign write_high[bank] = store_access && store_write && (store_bundle[8:7] == 2'(bank)) && store_half;
  end

  sram_128x64 u_inst_b0_lo (
    .clock(clock),
    .enable(macro_enable),
    .write(write_low[0]),
    .address(row),
    .write_data(store_data),
    .read_data(read_low[0])
  );

  sram_128x64 u_inst_b0_hi (
    .clock(clock),
    .enable(macro_enable),
    .write(write_high[0]),
    .address(row),
    .write_data(store_data),
    .read_data(read_high[0])
  );

  sram_128x64 u_inst_b1_lo (
    .clock(clock),
    .enable(macro_enable),
    .write(write_low[1]),
    .address(row),
    .write_data(store_data),
    .read_data(read_low[1])
  );

  sram_128x64 u_inst_b1_hi (
    .clock(clock),
    .enable(macro_enable),
    .write(write_high[1]),
    .address(row),
    .write_data(store_data),
    .read_data(read_high[1])
  );

  sram_128x64 u_inst_b2_lo (
    .clock(clock),
    .enable(macro_enable),
    .write(write_low[2]),
    .address(row),
    .write_data(store_data),
    .read_data(read_low[2])
  );

  sram_128x64 u_inst_b2_hi (
    .clock(clock),
    .enable(macro_enable),
    .write(write_high[2]),
    .address(row),
    .write_data(store_data),
    .read_data(read_high[2])
  );

  sram_128x64 u_inst_b3_lo (
    .clock(clock),
    .enable(macro_enable),
    .write(write_low[3]),
    .address(row),
    .write_data(store_data),
    .read_data(read_low[3])
  );

  sram_128x64 u_inst_b3_hi (
    .clock(clock),
    .enable(macro_enable),
    .write(write_high[3]),
    .address(row),
    .write_data(store_data),
    .read_data(read_high[3])
  );

  // FR bank select
  logic [BUNDLE_USED-1:0] bank_word [4];

  for (genvar bank = 0; bank < 4; bank++) begin : gen_select
    assign bank_word[bank] = {BUNDLE_USED{bank_select[bank]}} & {read_high[bank][BUNDLE_USED-65:0], read_low[bank]};
  end

  assign fetch_bundle = bank_word[0] | bank_word[1] | bank_word[2] | bank_word[3];
  assign fetch_address = want;
  assign fetch_context = want_context;
  assign fetch_last = end_due;

  assign store_read_half = read_half ? read_high[read_bank] : read_low[read_bank];

  // contexts started or passed over
  for (genvar index = 0; index < 2; index++) begin : gen_context
    assign context_start[index] = (consumed && end_start && (other == 1'(index))) || (idle_start && (turn == 1'(index)));
    assign context_skip[index] = (consumed && end_skip && (other == 1'(index))) || (idle_skip && (turn == 1'(index)));
  end

  // fetch state
  always_ff @(posedge clock) begin
    if (reset) begin
      running <= 1'b0;
      fetch_valid <= 1'b0;
      turn <= 1'b0;
      want_context <= 1'b0;
    end else begin
      running <= send;
      fetch_valid <= send && !store_access;
      if ((consumed && end_due && !end_skip) || idle_skip) begin
        turn <= other;
      end
      if (consumed && end_start) begin
        want_context <= other;
      end else if (idle_start) begin
        want_context <= turn;
      end
    end
  end

  always_ff @(posedge clock) begin
    want <= next_address;
    want_plus_one <= next_address + 9'd1;
    bank_select <= 4'b0001 << next_address[8:7];
  end

  // redirect
  logic control_issue;
  logic control_accepted;
  logic flag_selected;

  assign control_issue = issue && ((issue_control == CONTROL_BRANCH) || (issue_control == CONTROL_END));
  assign control_accepted = control_issue && (since_control == 2'd3);
  assign nested_control = control_issue && (since_control != 2'd3);

  always_comb begin
    case (flag_select[1:0])
      2'd0: flag_selected = execute_flags[0];
      2'd1: flag_selected = execute_flags[1];
      2'd2: flag_selected = execute_flags[2];
      default: flag_selected = 1'b1;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      armed <= 1'b0;
      redirect_due <= 1'b0;
      resolving <= 1'b0;
      taken <= 1'b0;
      since_control <= 2'd3;
    end else begin
      if (control_accepted) begin
        armed <= 1'b1;
      end else if (consumed && redirect_due) begin
        armed <= 1'b0;
      end
      // `want` reaches the third delay slot exactly when it is consumed at the
      // second one. A new redirect is never due in the cycle after its branch.
      if (control_accepted) begin
        redirect_due <= 1'b0;
      end else if (consumed) begin
        redirect_due <= approaching;
      end
      resolving <= control_accepted && (issue_control == CONTROL_BRANCH);
      if (resolving) begin
        taken <= flag_selected ^ flag_select[2];
      end
      if (control_accepted) begin
        since_control <= 2'd0;
      end else if (issue && (since_control != 2'd3)) begin
        since_control <= since_control + 2'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (control_accepted) begin
      redirect_end <= issue_control == CONTROL_END;
      second_slot <= issue_address + 9'd2;
      target <= issue_target;
      flag_select <= issue_flag_select;
    end
  end

  // entry table
  sram_64x21 u_entry (
    .clock(clock),
    .enable(lookup_due || entry_access),
    .write(entry_access && entry_write),
    .address(entry_access ? entry_index : lookup_type),
    .write_data(entry_data),
    .read_data(entry_word)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_return <= 1'b0;
      entry_valid <= 2'b00;
    end else begin
      lookup_return <= lookup_due;
      if (lookup_return) begin
        entry_valid[lookup_return_context] <= entry_word[9];
      end
    end
  end

  always_ff @(posedge clock) begin
    lookup_return_context <= lookup_context;
    if (lookup_return) begin
      start_address[lookup_return_context] <= entry_word[8:0];
    end
    if (store_access) begin
      read_bank <= store_bundle[8:7];
      read_half <= store_half;
    end
  end

  assign entry_tag = entry_word[20:10];
  assign entry_read = entry_word;

endmodule

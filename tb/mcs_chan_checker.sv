// ------------------------------------------------------------------
// mcs_chan_checker.sv
// Port checker bound into every subchannel partition
// ------------------------------------------------------------------
`timescale 1ns/1ps

package mcs_chan_checker_pkg;

  int unsigned error_count = 0;

  // Ring rule after rst_ring_n. A node drops a frame whose first byte
  // arrives while it is in reset, and with this set it also drops every
  // byte up to the first cycle without one.
  localparam bit RING_DROP_TO_IDLE = 1'b0;

  // A ring reset ends two cycles after its pin rises, so the node takes a
  // byte from the third clk_ring rise on.
  localparam int RING_LIVE_AGE = 3;

endpackage

module mcs_chan_checker #(
  parameter int BATCH_DEPTH = 32
) (
  input logic        clk_ch,
  input logic        rst_ch_n,
  input logic        clk_ring,
  input logic        rst_ring_n,

  input logic [47:0] cmd_data,
  input logic        cmd_valid,
  input logic        cmd_parity,

  input logic [31:0] sts_ready,
  input logic        sts_refresh,
  input logic        sts_credit,
  input logic        sts_parity,

  input logic        q_valid,
  input logic [63:0] q_data,
  input logic        q_ready,

  input logic        ret_valid,
  input logic [35:0] ret_data,
  input logic        ret_ready,

  input logic [7:0]  ring_in_data,
  input logic        ring_in_valid,
  input logic [7:0]  ring_out_data,
  input logic        ring_out_valid
);

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------
  localparam int     BANKS        = 32;
  localparam longint NEVER        = -1_000_000;
  localparam longint FAR          = 64'h3fff_ffff_ffff_ffff;
  localparam longint WINDOW       = 4095;

  // Queue words taken this many cycles before a command were seen by
  // its pick, whatever the pipeline does in between.
  localparam longint SETTLED      = 9;

  // Status words sampled in these cycles before a command decide its pick.
  localparam longint STATUS_FIRST = 6;
  localparam longint STATUS_LAST  = 3;

  // A ring write reaches the functional copy within 12 ring cycles, and
  // two more cover the end of a subchannel reset.
  localparam longint COPY_CYCLES  = 14;

  // The least pending finish time that holds the virtual time may be up to
  // two table passes old, so requests released this recently still count.
  localparam longint BOUND_AGE    = 2 * BATCH_DEPTH + 8;

  localparam int     REG_HIT      = 0;
  localparam int     REG_MISS     = 1;
  localparam int     REG_HOLD     = 2;
  localparam int     REG_CREDIT   = 3;

  typedef struct {
    logic [47:0] command;
    longint      finish;
    longint      taken;
    bit          member;
  } entry_t;

  typedef struct {
    logic [7:0] thread;
    logic [2:0] group;
    bit         hit;
    longint     finish;
    longint     pending_settled;
    longint     pending_any;
  } message_t;

  typedef struct {
    longint cycle;
    longint finish;
  } released_t;

  typedef struct {
    int     value;
    longint expiry;
  } old_value_t;

  string instance_name;

  initial instance_name = $sformatf("%m");

  function automatic void fail(string message);
    mcs_chan_checker_pkg::error_count++;
    $error("%s: %s", instance_name, message);
  endfunction

  function automatic logic [4:0] bank_of(logic [47:0] command);
    return command[46:42];
  endfunction

  function automatic logic [16:0] row_of(logic [47:0] command);
    return command[41:25];
  endfunction

  function automatic longint minimum(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint maximum(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // ----------------------------------------------------------------
  // Ring registers and their functional copies
  // ----------------------------------------------------------------
  localparam int RESET_VALUE [4] = '{2, 20, 6, 8};
  localparam int VALUE_MASK [4]  = '{'hf, 'h1ff, 'hff, 'hf};

  longint     ring_cycle = 0;
  int         ring_value [4];
  int         copy_value [4];
  old_value_t copy_old [4][$];
  int         parity_history [16];

  initial begin
    foreach (parity_history[i])
      parity_history[i] = 0;
    foreach (ring_value[r]) begin
      ring_value[r] = RESET_VALUE[r];
      copy_value[r] = RESET_VALUE[r];
    end
  end

  function automatic void copy_pending(int field, int value);
    copy_old[field].push_back('{value, ring_cycle + COPY_CYCLES});
  endfunction

  function automatic void copy_expire(int field);
    while (copy_old[field].size() > 0 && copy_old[field][0].expiry < ring_cycle)
      void'(copy_old[field].pop_front());
  endfunction

  function automatic bit copy_allows(int field, int value);
    copy_expire(field);
    if (value == copy_value[field])
      return 1;
    for (int i = 0; i < copy_old[field].size(); i++)
      if (copy_old[field][i].value == value)
        return 1;
    return 0;
  endfunction

  function automatic int copy_low(int field);
    int low;
    copy_expire(field);
    low = copy_value[field];
    for (int i = 0; i < copy_old[field].size(); i++)
      if (copy_old[field][i].value < low)
        low = copy_old[field][i].value;
    return low;
  endfunction

  function automatic int copy_high(int field);
    int high;
    copy_expire(field);
    high = copy_value[field];
    for (int i = 0; i < copy_old[field].size(); i++)
      if (copy_old[field][i].value > high)
        high = copy_old[field][i].value;
    return high;
  endfunction

  // ----------------------------------------------------------------
  // Partition model
  // ----------------------------------------------------------------
  longint      cycle = 0;
  int          reset_age = 0;
  int          reset_low = 0;
  bit          model_clear = 1'b1;

  entry_t      bank_entries [BANKS][$];
  int          held = 0;
  bit          open_valid [BANKS];
  logic [16:0] open_row [BANKS];
  longint      batch_key [BANKS];
  longint      last_release [BANKS];
  longint      last_not_ready [BANKS];

  logic [31:0] ready_history [8];
  longint      status_cycle [8];

  message_t    expected [$];
  released_t   recent [$];
  longint      virtual_time = 0;
  longint      released_top = 0;

  int          outstanding = 0;
  longint      spare_credit [$];
  int          outstanding_high = 0;
  logic [7:0]  credit_delay = '0;

  bit          expect_time_only = 1'b0;
  longint      drop_until = NEVER;
  bit          sync_last = 1'b0;
  longint      last_sync = NEVER;
  longint      last_ret_stall = NEVER;
  longint      last_message_backlog = NEVER;
  longint      last_credit_short = NEVER;

  int          parity_low = 0;
  int          parity_high = 0;

  function automatic void clear_model();
    foreach (bank_entries[b]) begin
      bank_entries[b].delete();
      open_valid[b]     = 1'b0;
      batch_key[b]      = 0;
      last_release[b]   = NEVER;
      last_not_ready[b] = NEVER;
    end
    foreach (ready_history[k]) begin
      ready_history[k] = '0;
      status_cycle[k]  = NEVER;
    end
    held              = 0;
    expected.delete();
    recent.delete();
    virtual_time      = 0;
    released_top      = 0;
    outstanding       = 0;
    outstanding_high  = 0;
    credit_delay      = '0;
    spare_credit.delete();
    expect_time_only  = 1'b0;
    drop_until        = NEVER;
    last_sync         = NEVER;
    parity_low        = 0;
    parity_high       = 0;
    model_clear       = 1'b1;
  endfunction

  initial clear_model();

  // First time at or after a start that matches a 15-bit port value
  function automatic longint forward(longint start, logic [14:0] value);
    logic [14:0] step;
    step = value - start[14:0];
    return start + longint'(step);
  endfunction

  // Finish times are 15 bits at the port. A queued finish time lies within
  // 4,096 of the partition's virtual time, which is never below the time
  // of the last return message and at most six releases ahead of it.
  function automatic longint extend(logic [14:0] finish);
    return forward(virtual_time - 4096, finish);
  endfunction

  // Ready banks of the status words that decide a pick seen in this cycle
  function automatic logic [31:0] ready_window();
    logic [31:0] ready;
    ready = '1;
    for (longint back = STATUS_LAST; back <= STATUS_FIRST; back++) begin
      if (status_cycle[3'(cycle - back)] != cycle - back)
        return '0;
      ready &= ready_history[3'(cycle - back)];
    end
    return ready;
  endfunction

  function automatic bit bank_free(int bank);
    if (cycle - last_release[bank] >= longint'(copy_high(REG_HOLD)) + 3)
      return 1;
    return last_not_ready[bank] >= last_release[bank] && last_not_ready[bank] <= cycle - 7;
  endfunction

  function automatic bit bank_settled(int bank);
    return bank_entries[bank].size() > 0 && bank_entries[bank][0].taken <= cycle - SETTLED;
  endfunction

  // A batch member takes the key of the request that opened its batch.
  function automatic longint key_of(int bank, int index);
    return bank_entries[bank][index].member ? batch_key[bank] : bank_entries[bank][index].finish;
  endfunction

  function automatic bit is_row_head(int bank, int index);
    logic [16:0] row;
    row = row_of(bank_entries[bank][index].command);
    for (int i = 0; i < index; i++)
      if (row_of(bank_entries[bank][i].command) == row)
        return 0;
    return 1;
  endfunction

  // Upper bound on a bank's key, taken over its settled row heads
  function automatic longint bank_key_high(int bank);
    longint best;
    best = FAR;
    for (int i = 0; i < bank_entries[bank].size(); i++)
      if (bank_entries[bank][i].taken <= cycle - SETTLED && is_row_head(bank, i))
        best = minimum(best, key_of(bank, i));
    return best;
  endfunction

  function automatic longint pending_least(longint taken_limit);
    longint least;
    least = FAR;
    foreach (bank_entries[b])
      for (int i = 0; i < bank_entries[b].size(); i++)
        if (bank_entries[b][i].taken <= taken_limit)
          least = minimum(least, bank_entries[b][i].finish);
    return least;
  endfunction

  // ----------------------------------------------------------------
  // Command lane
  // ----------------------------------------------------------------
  function automatic void check_choice(int bank, int index);
    longint      chosen;
    longint      other_key;
    logic [31:0] ready;

    chosen = key_of(bank, index);

    // Inside the bank
    for (int i = 0; i < bank_entries[bank].size(); i++)
      if (i != index && bank_entries[bank][i].taken <= cycle - SETTLED && is_row_head(bank, i)) begin
        other_key = key_of(bank, i);
        if (other_key < chosen)
          fail($sformatf("bank %0d released row %0h with key %0d while row %0h waited with key %0d",
                         bank, row_of(bank_entries[bank][index].command), chosen,
                         row_of(bank_entries[bank][i].command), other_key));
        else if (other_key == chosen && bank_entries[bank][i].member && !bank_entries[bank][index].member)
          fail($sformatf("bank %0d released row %0h ahead of the open row's batch of equal key %0d",
                         bank, row_of(bank_entries[bank][index].command), chosen));
      end

    // Across banks
    ready = ready_window();
    for (int other = 0; other < BANKS; other++)
      if (other != bank && ready[other] && bank_settled(other) && bank_free(other)) begin
        other_key = bank_key_high(other);
        if (other_key < chosen)
          fail($sformatf("bank %0d released with key %0d while ready bank %0d waited with key %0d",
                         bank, chosen, other, other_key));
      end
  endfunction

  // A release from outside the batch opens a new batch of the requests to
  // its row that were in the table when it left, and the bank's other
  // rows leave theirs.
  function automatic void open_batch(int bank, entry_t chosen);
    for (int i = 0; i < bank_entries[bank].size(); i++)
      bank_entries[bank][i].member = row_of(bank_entries[bank][i].command) == row_of(chosen.command)
                                     && bank_entries[bank][i].taken <= cycle - 3;
    batch_key[bank] = chosen.finish;
  endfunction

  function automatic void take_command(logic [47:0] command);
    int     bank;
    int     index;
    entry_t chosen;
    bit     hit;
    longint least_any;

    bank  = int'(bank_of(command));
    index = -1;
    for (int i = 0; i < bank_entries[bank].size(); i++)
      if (index < 0 && bank_entries[bank][i].command == command)
        index = i;
    if (index < 0) begin
      fail($sformatf("command %h was not taken from the queue or was already released", command));
      return;
    end
    chosen = bank_entries[bank][index];

    // Order within a row
    for (int i = 0; i < index; i++)
      if (row_of(bank_entries[bank][i].command) == row_of(command))
        fail($sformatf("command %h left ahead of the earlier %h to the same bank and row",
                       command, bank_entries[bank][i].command));

    check_choice(bank, index);

    // Bank hold
    if (cycle - last_release[bank] < 2)
      fail($sformatf("bank %0d released in two consecutive cycles", bank));
    else if (cycle - last_release[bank] < longint'(copy_low(REG_HOLD))
             && last_not_ready[bank] < last_release[bank] - 2)
      fail($sformatf("bank %0d released %0d cycles after its previous command, hold_cycles %0d",
                     bank, cycle - last_release[bank], copy_low(REG_HOLD)));

    // Command credits
    while (spare_credit.size() > 0 && spare_credit[0] < cycle)
      void'(spare_credit.pop_front());
    if (spare_credit.size() > 0)
      void'(spare_credit.pop_front());
    else
      outstanding++;
    if (outstanding > copy_high(REG_CREDIT))
      fail($sformatf("command %h leaves %0d commands outstanding against credit_init %0d",
                     command, outstanding, copy_high(REG_CREDIT)));
    outstanding_high++;

    // Bank state after the release
    hit = open_valid[bank] && open_row[bank] == row_of(command);
    bank_entries[bank].delete(index);
    held--;
    if (!chosen.member)
      open_batch(bank, chosen);
    open_valid[bank]   = 1'b1;
    open_row[bank]     = row_of(command);
    last_release[bank] = cycle;
    released_top       = maximum(released_top, chosen.finish);
    recent.push_back('{cycle, chosen.finish});
    while (recent.size() > 0 && recent[0].cycle < cycle - BOUND_AGE)
      void'(recent.pop_front());

    // Return message owed, with the least finish times that bound its
    // virtual time
    if (cycle > drop_until) begin
      least_any = pending_least(FAR);
      foreach (recent[i])
        least_any = minimum(least_any, recent[i].finish);
      expected.push_back('{command[17:10], command[46:44], hit, chosen.finish,
                           pending_least(cycle - 3), least_any});
    end
  endfunction

  // ----------------------------------------------------------------
  // Return port
  // ----------------------------------------------------------------
  function automatic void take_message(logic [35:0] message);
    message_t    owed;
    longint      time_now;
    logic [14:0] time_field;
    longint      raised;

    time_field = message[34:20];
    time_now   = forward(virtual_time, time_field);

    if (expect_time_only) begin
      if (!message[35] || message[19:0] != 20'd0)
        fail($sformatf("return message %h where the answer to the sync word was due", message));
      else if (time_now > maximum(virtual_time, released_top))
        fail($sformatf("time-only message carries %0d, beyond every released finish time", time_now));
      expect_time_only = 1'b0;
      virtual_time     = time_now;
      return;
    end
    if (message[35]) begin
      fail($sformatf("time-only message %h without a sync word", message));
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("return message %h without a released command", message));
      return;
    end

    owed = expected.pop_front();
    if (message[7:0] != owed.thread || message[10:8] != owed.group)
      fail($sformatf("return message %h names thread %0d group %0d, expected thread %0d group %0d",
                     message, message[7:0], message[10:8], owed.thread, owed.group));
    if (owed.hit && !copy_allows(REG_HIT, int'(message[19:11])))
      fail($sformatf("return message %h gives occupancy %0d for a row hit, hit_cost is %0d",
                     message, message[19:11], copy_value[REG_HIT]));
    else if (!owed.hit && !copy_allows(REG_MISS, int'(message[19:11])))
      fail($sformatf("return message %h gives occupancy %0d for a row miss, miss_cost is %0d",
                     message, message[19:11], copy_value[REG_MISS]));

    // Virtual time
    raised = maximum(virtual_time, owed.finish);
    if (time_now > raised)
      fail($sformatf("virtual time %0d passes the largest released finish time %0d", time_now, raised));
    else if (time_now > maximum(virtual_time, owed.pending_settled + WINDOW))
      fail($sformatf("virtual time %0d is more than %0d above the least pending finish time %0d",
                     time_now, WINDOW, owed.pending_settled));
    else if (time_now < minimum(raised, owed.pending_any + WINDOW))
      fail($sformatf("virtual time %0d stays below %0d although no finish time below %0d is pending",
                     time_now, minimum(raised, owed.pending_any + WINDOW), owed.pending_any));
    virtual_time = time_now;
  endfunction

  // ----------------------------------------------------------------
  // Subchannel clock
  // ----------------------------------------------------------------
  always @(posedge clk_ch) begin
    logic [31:0] ready;
    bit          good;
    bit          sync_now;
    bit          released;

    cycle++;

    // Reset
    if (rst_ch_n !== 1'b1) begin
      reset_age = 0;
      reset_low++;
      // Picks already made may still reach the lane for a few cycles.
      if (reset_low == 4)
        clear_model();
    end else begin
      if (reset_age == 0)
        for (int r = 0; r < 4; r++) begin
          copy_pending(r, copy_value[r]);
          copy_pending(r, RESET_VALUE[r]);
          copy_value[r] = ring_value[r];
        end
      reset_low = 0;
      reset_age++;
      model_clear = 1'b0;
    end

    // Status lane
    if (reset_age >= 1) begin
      good = !$isunknown({sts_ready, sts_refresh, sts_credit, sts_parity})
             && ^{sts_ready, sts_refresh, sts_credit, sts_parity} == 1'b0;
      if (!good) begin
        parity_high = parity_high < 'hffff ? parity_high + 1 : parity_high;
        if (reset_age >= 3)
          parity_low = parity_low < 'hffff ? parity_low + 1 : parity_low;
      end
      ready_history[3'(cycle)] = good && !sts_refresh ? sts_ready : '0;
      status_cycle[3'(cycle)]  = cycle;
      if (good)
        for (int b = 0; b < BANKS; b++)
          if (!sts_ready[b])
            last_not_ready[b] = cycle;
      // Credits near the end of a reset may or may not count.
      credit_delay = {credit_delay[6:0], good && sts_credit === 1'b1 && reset_age >= 3};
      if (good && sts_credit === 1'b1) begin
        if (outstanding > 0 && reset_age >= 3)
          outstanding--;
        else
          spare_credit.push_back(cycle + 3);
      end
      if (credit_delay[7] && outstanding_high > 0)
        outstanding_high--;
    end

    // Command lane
    released = 1'b0;
    if (reset_age >= 1 || reset_low >= 4 || (reset_low >= 1 && !model_clear)) begin
      if ($isunknown({cmd_valid, cmd_parity}))
        fail("cmd_valid or cmd_parity unknown");
      else begin
        if (cmd_parity != ^{cmd_valid, cmd_data})
          fail($sformatf("cmd_parity %b does not make valid %b and data %h even",
                         cmd_parity, cmd_valid, cmd_data));
        if (cmd_valid) begin
          released = 1'b1;
          if ($isunknown(cmd_data))
            fail("cmd_data unknown with cmd_valid");
          else if (model_clear)
            fail($sformatf("command %h more than three cycles into a subchannel reset", cmd_data));
          else
            take_command(cmd_data);
        end
      end
    end

    // Return port
    if (reset_age >= 1) begin
      if ($isunknown(ret_valid))
        fail("ret_valid unknown");
      else if (ret_valid && ret_ready === 1'b1) begin
        if ($isunknown(ret_data))
          fail("ret_data unknown with ret_valid");
        else
          take_message(ret_data);
      end
    end
    if (ret_ready !== 1'b1)
      last_ret_stall = cycle;
    if (expected.size() > 1)
      last_message_backlog = cycle;

    // Queue port
    sync_now = q_valid === 1'b1 && q_data[63] === 1'b1;
    if (reset_age >= 1) begin
      if ($isunknown(q_ready))
        fail("q_ready unknown");
      else if (q_ready && reset_age <= 2)
        fail("q_ready high while the subchannel reset has not ended");
      else if (sync_now && !sync_last) begin
        expect_time_only = 1'b1;
        expected.delete();
        drop_until = cycle + 4;
        last_sync  = cycle;
      end else if (q_valid === 1'b1 && q_ready && !q_data[63]) begin
        logic [47:0] command;
        command = q_data[47:0];
        if (held >= BATCH_DEPTH)
          fail($sformatf("queue word %h taken with %0d requests already held", command, held));
        bank_entries[bank_of(command)].push_back('{command, extend(q_data[62:48]), cycle, 1'b0});
        held++;
      end else if (!q_ready && reset_age > 4 && held <= BATCH_DEPTH - 3)
        fail($sformatf("q_ready low with %0d of %0d entries held", held, BATCH_DEPTH));
    end
    sync_last = sync_now;

    // Release bound
    if (outstanding_high + 2 >= copy_low(REG_CREDIT))
      last_credit_short = cycle;
    if (!released && reset_age > 12 && cycle - last_sync > 12 && !expect_time_only
        && cycle - last_ret_stall > 8 && cycle - last_message_backlog > 5 && cycle - last_credit_short > 5) begin
      ready = ready_window();
      for (int bank = 0; bank < BANKS; bank++)
        if (ready[bank] && bank_settled(bank) && bank_free(bank)) begin
          fail($sformatf("no command although bank %0d showed ready from %0d cycles ago with requests waiting",
                         bank, STATUS_FIRST));
          break;
        end
    end
  end

  // ----------------------------------------------------------------
  // Ring node
  // ----------------------------------------------------------------
  int          ring_reset_age = 0;
  int          byte_count = 0;
  bit          ring_dropping = 1'b0;
  bit          frame_checked;
  bit          frame_target;
  bit          frame_write;
  logic [7:0]  frame_address;
  logic [7:0]  frame_high;
  bit          out_check = 1'b0;
  bit          out_valid_expected;
  logic [7:0]  out_data_expected;
  bit          out_data_any;
  bit          out_parity_read = 1'b0;
  logic [7:0]  out_parity_high;

  function automatic int register_of(logic [7:0] address);
    case (address)
      8'h01:   return REG_HIT;
      8'h02:   return REG_MISS;
      8'h03:   return REG_HOLD;
      8'h04:   return REG_CREDIT;
      default: return -1;
    endcase
  endfunction

  function automatic bit parity_read_allowed(int value);
    int low;
    low = parity_low;
    foreach (parity_history[i])
      low = parity_history[i] < low ? parity_history[i] : low;
    return value >= low && value <= parity_high;
  endfunction

  always @(posedge clk_ring) begin
    int field;

    ring_cycle++;
    if (rst_ring_n !== 1'b1) begin
      ring_reset_age = 0;
      foreach (ring_value[r])
        ring_value[r] = RESET_VALUE[r];
    end else
      ring_reset_age++;
    parity_history[4'(ring_cycle)] = ring_reset_age >= 1 ? parity_low : 0;

    // Node output against the byte taken in the previous cycle
    if (out_check && ring_reset_age > mcs_chan_checker_pkg::RING_LIVE_AGE) begin
      if (ring_out_valid !== out_valid_expected)
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, out_valid_expected));
      else if (out_valid_expected && !out_data_any && ring_out_data !== out_data_expected)
        fail($sformatf("ring_out_data %h, expected %h", ring_out_data, out_data_expected));
      else if (out_parity_read && byte_count == 0 && !parity_read_allowed(int'({out_parity_high, ring_out_data})))
        fail($sformatf("parity_errors reads %0d, %0d to %0d bad status words were seen",
                       {out_parity_high, ring_out_data}, parity_low, parity_high));
    end
    if (out_parity_read && byte_count == 3)
      out_parity_high = ring_out_data;

    // Node input
    out_check          = ring_reset_age >= mcs_chan_checker_pkg::RING_LIVE_AGE;
    out_valid_expected = ring_in_valid === 1'b1;
    out_data_expected  = ring_in_data;
    out_data_any       = 1'b0;
    out_parity_read    = 1'b0;
    if (ring_in_valid !== 1'b1) begin
      byte_count    = 0;
      ring_dropping = 1'b0;
    end else begin
      case (byte_count)
        0: begin
          frame_checked = ring_reset_age >= mcs_chan_checker_pkg::RING_LIVE_AGE
                          && !(mcs_chan_checker_pkg::RING_DROP_TO_IDLE && ring_dropping);
          frame_target  = ring_in_data[7:4] == 4'd0;
          frame_write   = ring_in_data[3];
          out_data_expected = {ring_in_data[7:4] - 4'd1, ring_in_data[3:0]};
        end
        1: frame_address = ring_in_data;
        2: begin
          frame_high = ring_in_data;
          if (frame_target && !frame_write) begin
            field = register_of(frame_address);
            if (field >= 0)
              out_data_expected = 8'(ring_value[field] >> 8);
            else if (frame_address == 8'h10)
              out_parity_read = 1'b1;
            else
              out_data_any = 1'b1;
          end
        end
        default: begin
          if (frame_target && !frame_write) begin
            field = register_of(frame_address);
            if (field >= 0)
              out_data_expected = 8'(ring_value[field]);
            else
              out_data_any = 1'b1;
            out_parity_read = frame_address == 8'h10;
          end
          if (frame_target && frame_write && frame_checked) begin
            field = register_of(frame_address);
            if (field >= 0) begin
              ring_value[field] = int'({frame_high, ring_in_data}) & VALUE_MASK[field];
              copy_pending(field, copy_value[field]);
              copy_value[field] = ring_value[field];
            end
          end
        end
      endcase
      // A dropped frame is not passed on
      if (!frame_checked)
        out_valid_expected = 1'b0;
      if (ring_reset_age < mcs_chan_checker_pkg::RING_LIVE_AGE)
        ring_dropping = 1'b1;
      byte_count = byte_count == 3 ? 0 : byte_count + 1;
    end
  end

endmodule

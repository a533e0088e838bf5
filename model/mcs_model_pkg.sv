// ------------------------------------------------------------------
// mcs_model_pkg.sv
// Reference model and scoreboard of Velan-MCS
// ------------------------------------------------------------------
`timescale 1ns/1ps

package mcs_model_pkg;

  // ----------------------------------------------------------------
  // Sizes and bounds
  // ----------------------------------------------------------------
  localparam int LANES           = 8;
  localparam int LINKS           = 2;
  localparam int BANKS           = 32;
  localparam int LINK_CREDITS    = 6;
  localparam int SWEEP_WORDS     = 256;
  localparam int BATCH_DEPTH_MIN = 32;
  localparam int BATCH_DEPTH_MAX = 64;
  localparam int STATUS_TO_LANE  = 7;
  localparam int RING_NODES      = 9;

  // Ring register reset values
  localparam int HIT_COST_RESET    = 2;
  localparam int MISS_COST_RESET   = 20;
  localparam int HOLD_CYCLES_RESET = 6;
  localparam int CREDIT_INIT_RESET = 8;

  // A core reset can meet a few picks already made and the stall latency.
  localparam int SURVIVOR_SLACK  = 8;

  // Edges of a subchannel reset, in clk_core rises counted from the one
  // before the edge. A request sampled at the link pins after a fall is
  // never delivered and is counted. One sampled at the first two rises
  // after a rise may be discarded or kept, because it can wait in the
  // link buffer, and a later one is kept.
  localparam int DISCARD_MARGIN  = 0;
  localparam int EDGE_WINDOW     = 3;

  typedef enum int {
    PENDING,
    DELIVERED,
    MAYBE_CORE,
    MAYBE_CHAN,
    CLEARED,
    DISCARD,
    EDGE
  } fate_t;

  // ----------------------------------------------------------------
  // Word formats
  // ----------------------------------------------------------------
  function automatic logic [127:0] request_word(bit write, int thread, int stride, int tag,
                                                int lane, int bank, int row, int column,
                                                logic [68:0] filler);
    logic [127:0] word;
    word         = '0;
    word[5:0]    = filler[68:63];
    word[8:6]    = 3'(lane);
    word[11:9]   = 3'(bank >> 2);
    word[13:12]  = 2'(bank);
    word[20:14]  = 7'(column);
    word[37:21]  = 17'(row);
    word[38]     = write;
    word[46:39]  = 8'(thread);
    word[54:47]  = 8'(stride);
    word[64:55]  = 10'(tag);
    word[127:65] = filler[62:0];
    return word;
  endfunction

  function automatic logic [47:0] command_of(logic [127:0] word);
    return {word[38], word[11:9], word[13:12], word[37:21], word[20:14], word[46:39], word[64:55]};
  endfunction

  function automatic int lane_of(logic [127:0] word);
    return int'(word[8:6]);
  endfunction

  function automatic int command_bank(logic [47:0] command);
    return int'(command[46:42]);
  endfunction

  function automatic int command_row(logic [47:0] command);
    return int'(command[41:25]);
  endfunction

  function automatic int command_thread(logic [47:0] command);
    return int'(command[17:10]);
  endfunction

  // ----------------------------------------------------------------
  // Random numbers, the same in every simulator
  // ----------------------------------------------------------------
  class mcs_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e37_79b9;
      if (state == 0)
        state = 32'h1234_5678;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % $unsigned(limit));
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Virtual clocks of one slice
  // ----------------------------------------------------------------
  // Times are plain integers counted from the VT at which a run starts
  // to predict, so no value wraps and VT itself need not be known. A
  // clock is kept as a range, because the VT of a charge's cycle and a
  // scrub that raises a clock first are not seen at the ports. A clock
  // not written since the sweep lies at or below VT.
  localparam int SATURATION = 4096;
  localparam int FAR_BELOW  = -(1 << 30);

  class mcs_slice_model;
    int hit_cost;
    int vt;
    int clock_low [256][8];
    int clock_high [256][8];
    int stride [256];

    function new(int hit_cost);
      this.hit_cost = hit_cost;
      restart();
    endfunction

    // A sweep sets every stride to zero and every clock to VT.
    function void restart();
      vt = 0;
      foreach (clock_low[t, g]) begin
        clock_low[t][g]  = FAR_BELOW;
        clock_high[t][g] = FAR_BELOW;
      end
      foreach (stride[t])
        stride[t] = 0;
    endfunction

    static function int larger(int a, int b);
      return a > b ? a : b;
    endfunction

    static function int smaller(int a, int b);
      return a < b ? a : b;
    endfunction

    // Stamp a request while VT stands still, and return its finish range.
    function void intake(int thread, int group, int request_stride, output int low, output int high);
      low  = smaller(larger(clock_low[thread][group], vt) + request_stride * hit_cost, vt + SATURATION);
      high = smaller(larger(clock_high[thread][group], vt) + request_stride * hit_cost, vt + SATURATION);
      clock_low[thread][group]  = low;
      clock_high[thread][group] = high;
      stride[thread]            = request_stride;
    endfunction

    // Charge of one return message while VT stands still, with the stride
    // that the word then holds. A charge never lowers a clock.
    function void charge_now(int thread, int group, int excess);
      int product;
      if (excess <= 0)
        return;
      product = excess * stride[thread];
      clock_low[thread][group]  = larger(clock_low[thread][group],
                                         smaller(clock_low[thread][group] + product, vt + SATURATION));
      clock_high[thread][group] = larger(clock_high[thread][group],
                                         smaller(clock_high[thread][group] + product, vt + SATURATION));
    endfunction

    // A request and a charge of one thread, while VT stands still. A charge
    // never passes a waiting request of its own thread at I3, so when the
    // charge's message reached the slice after the request reached I3
    // (request_first), the request is stamped first and the charge uses the
    // stride that it wrote. Otherwise the charge may have been issued
    // before the request, and the finish and the clock are kept as the
    // range over both orders.
    function void intake_with_charge(int thread, int group, int request_stride, int excess,
                                     bit request_first, output int low, output int high);
      int saved_low;
      int saved_high;
      int saved_stride;
      int charge_low;
      int charge_high;
      int clock_first_low;
      int clock_first_high;
      int stride_after;
      saved_low    = clock_low[thread][group];
      saved_high   = clock_high[thread][group];
      saved_stride = stride[thread];

      intake(thread, group, request_stride, low, high);
      charge_now(thread, group, excess);
      if (request_first)
        return;

      clock_first_low  = clock_low[thread][group];
      clock_first_high = clock_high[thread][group];
      stride_after     = stride[thread];
      clock_low[thread][group]  = saved_low;
      clock_high[thread][group] = saved_high;
      stride[thread]            = saved_stride;
      charge_now(thread, group, excess);
      intake(thread, group, request_stride, charge_low, charge_high);

      low  = smaller(low, charge_low);
      high = larger(high, charge_high);
      clock_low[thread][group]  = smaller(clock_low[thread][group], clock_first_low);
      clock_high[thread][group] = larger(clock_high[thread][group], clock_first_high);
      stride[thread]            = stride_after;
    endfunction

    // Releases of one phase in release order, each with the exact finish
    // that it was stamped with and its occupancy. The charge of a release
    // runs at a VT between the one that its message carries and the one
    // at the end of the phase, and a scrub may raise the clock to any VT
    // up to that point before the charge reaches it.
    function void charge_phase(int threads[$], int groups[$], int finishes[$], int occupancies[$]);
      int vt_end;
      int vt_message;
      int excess;
      int product;
      int raised;
      vt_end = vt;
      foreach (finishes[i])
        vt_end = larger(vt_end, finishes[i]);
      vt_message = vt;
      foreach (threads[i]) begin
        vt_message = larger(vt_message, finishes[i]);
        excess     = occupancies[i] - hit_cost;
        if (excess <= 0)
          continue;
        product = excess * stride[threads[i]];
        raised  = clock_high[threads[i]][groups[i]];
        if (clock_low[threads[i]][groups[i]] < vt_end)
          raised = larger(raised, vt_end);
        clock_low[threads[i]][groups[i]]  = smaller(clock_low[threads[i]][groups[i]] + product,
                                                    vt_message + SATURATION);
        clock_high[threads[i]][groups[i]] = smaller(raised + product, vt_end + SATURATION);
      end
      vt = vt_end;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // One request as sent on a link
  // ----------------------------------------------------------------
  class mcs_request;
    logic [127:0] word;
    logic [47:0]  command;
    int           index;
    int           link;
    int           lane;
    int           bank;
    int           row;
    int           thread;
    fate_t        fate;
    fate_t        sent_fate;
    int           core_epoch;
    int           survivor_epoch;
    longint       sent_cycle;
    longint       release_cycle;
    int           release_rank;
  endclass

  // ----------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------
  class mcs_scoreboard;
    mcs_request requests[$];
    int         by_command[bit [50:0]];
    int         order_lists[bit [25:0]][$];
    int         next_serial[LANES];
    mcs_random  random;

    int         errors;
    int         error_limit;
    int         open_count;

    // core reset and link credits
    int         core_epoch;
    bit         core_in_reset;
    longint     core_assert_cycle;
    longint     core_release_cycle;
    int         link_credits[LINKS];
    bit         first_credit_seen[LINKS];
    int         link_sent[LINKS];

    // subchannel resets and discards
    bit         lane_in_reset[LANES];
    longint     lane_assert_cycle[LANES];
    longint     lane_release_cycle[LANES];
    bit         lane_released_once[LANES];
    int         discard_sure[LANES];
    int         discard_unsure[LANES];
    int         releases[LANES];

    function new(int unsigned seed);
      random        = new(seed);
      error_limit   = 25;
      core_in_reset = 1;
      foreach (link_credits[k])
        first_credit_seen[k] = 1;
    endfunction

    function void error(string message);
      errors++;
      if (errors <= error_limit)
        $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
    endfunction

    function void set_fate(mcs_request request, fate_t fate);
      if (request.fate == PENDING)
        open_count--;
      if (fate == PENDING)
        open_count++;
      request.fate = fate;
    endfunction

    // Build a request whose command is unique in its lane: the column
    // and tag carry a serial number.
    function logic [127:0] make_request(bit write, int thread, int stride, int lane, int bank, int row);
      int          serial;
      logic [68:0] filler;
      serial = next_serial[lane];
      next_serial[lane]++;
      filler = 69'({random.next(), random.next(), random.next()});
      return request_word(write, thread, stride, serial % 1024, lane, bank, row,
                          (serial / 1024) % 128, filler);
    endfunction

    // --------------------------------------------------------------
    // Link side
    // --------------------------------------------------------------
    function void sent(int link, logic [127:0] word, longint core_cycle);
      mcs_request request;
      bit [50:0]  key;
      request                = new;
      request.word           = word;
      request.command        = command_of(word);
      request.index          = requests.size();
      request.link           = link;
      request.lane           = lane_of(word);
      request.bank           = command_bank(request.command);
      request.row            = command_row(request.command);
      request.thread         = command_thread(request.command);
      request.core_epoch     = core_epoch;
      request.survivor_epoch = -1;
      request.sent_cycle     = core_cycle;
      request.release_rank   = -1;
      key                    = {3'(request.lane), request.command};

      if (core_in_reset)
        error($sformatf("link %0d: request sent while rst_core_n is low", link));
      link_credits[link]--;
      link_sent[link]++;
      if (link_credits[link] < 0)
        error($sformatf("link %0d: request sent without a credit", link));
      if (by_command.exists(key))
        error($sformatf("lane %0d: bench sent command %h twice", request.lane, request.command));

      if (lane_in_reset[request.lane]) begin
        if (core_cycle >= lane_assert_cycle[request.lane] + longint'(DISCARD_MARGIN)) begin
          request.fate = DISCARD;
          discard_sure[request.lane]++;
        end else begin
          request.fate = MAYBE_CHAN;
        end
      end else if (lane_released_once[request.lane]
                   && core_cycle < lane_release_cycle[request.lane] + longint'(EDGE_WINDOW)) begin
        request.fate = EDGE;
      end else begin
        request.fate = PENDING;
        open_count++;
      end
      request.sent_fate = request.fate;

      requests.push_back(request);
      by_command[key] = request.index;
      order_lists[order_key(request)].push_back(request.index);
    endfunction

    function int open_of(int lane);
      int count;
      for (int i = requests.size() - 1; i >= 0; i--)
        if (requests[i].lane == lane && requests[i].fate inside {PENDING, EDGE})
          count++;
      return count;
    endfunction

    function bit [25:0] order_key(mcs_request request);
      return {3'(request.lane), 1'(request.link), 5'(request.bank), 17'(request.row)};
    endfunction

    function void credit_pulse(int link, longint core_cycle);
      // The mesh end is held at zero credits while rst_core_n is low.
      if (core_in_reset) begin
        if (core_cycle > core_assert_cycle + 3)
          error($sformatf("link %0d: credit returned while rst_core_n is low", link));
        return;
      end
      if (!first_credit_seen[link]) begin
        first_credit_seen[link] = 1;
        if (core_cycle < core_release_cycle + longint'(SWEEP_WORDS))
          error($sformatf("link %0d: first credit %0d core cycles after reset, before a sweep of %0d words could end",
                          link, core_cycle - core_release_cycle, SWEEP_WORDS));
      end
      link_credits[link]++;
      if (link_credits[link] > LINK_CREDITS)
        error($sformatf("link %0d: credit count exceeds %0d", link, LINK_CREDITS));
    endfunction

    // --------------------------------------------------------------
    // Resets
    // --------------------------------------------------------------
    function void core_reset_asserted(longint core_cycle);
      core_in_reset     = 1;
      core_assert_cycle = core_cycle;
      core_epoch++;
      foreach (link_credits[k])
        link_credits[k] = 0;
      foreach (discard_sure[lane]) begin
        discard_sure[lane]   = 0;
        discard_unsure[lane] = 0;
      end
      foreach (requests[i])
        if (requests[i].fate inside {PENDING, EDGE}) begin
          set_fate(requests[i], MAYBE_CORE);
          requests[i].survivor_epoch = core_epoch;
        end
    endfunction

    function void core_reset_released(longint core_cycle);
      core_in_reset      = 0;
      core_release_cycle = core_cycle;
      foreach (first_credit_seen[k])
        first_credit_seen[k] = 0;
    endfunction

    // A request that the reset finds undelivered may be counted if it is
    // still in the top, and is lost uncounted if it has reached the
    // partition. With held_in_top the run vouches that the slice was
    // sweeping, so every such request is still in a link buffer.
    function void chan_reset_asserted(int lane, longint core_cycle, bit held_in_top);
      lane_in_reset[lane]     = 1;
      lane_assert_cycle[lane] = core_cycle;
      foreach (requests[i])
        if (requests[i].lane == lane && requests[i].fate inside {PENDING, EDGE, MAYBE_CORE}) begin
          if (requests[i].fate != MAYBE_CORE && requests[i].core_epoch == core_epoch && !held_in_top)
            discard_unsure[lane]++;
          set_fate(requests[i], MAYBE_CHAN);
        end
    endfunction

    function void chan_reset_released(int lane, longint core_cycle);
      lane_in_reset[lane]      = 0;
      lane_release_cycle[lane] = core_cycle;
      lane_released_once[lane] = 1;
      foreach (requests[i])
        if (requests[i].lane == lane && requests[i].fate == MAYBE_CHAN)
          set_fate(requests[i], CLEARED);
    endfunction

    // --------------------------------------------------------------
    // Command lane side
    // --------------------------------------------------------------
    function void released(int lane, logic [47:0] command, longint ch_cycle);
      bit [50:0]  key;
      mcs_request request;
      mcs_request earlier;
      bit [25:0]  list_key;
      int         same_row[$];
      key = {3'(lane), command};
      if (!by_command.exists(key)) begin
        error($sformatf("lane %0d: command %h was never sent to this lane", lane, command));
        return;
      end
      request = requests[by_command[key]];
      case (request.fate)
        DELIVERED: begin
          error($sformatf("lane %0d: command %h released twice", lane, command));
          return;
        end
        CLEARED: begin
          error($sformatf("lane %0d: command %h released after its queue was cleared or a later request of its row went first",
                          lane, command));
          return;
        end
        DISCARD: begin
          error($sformatf("lane %0d: command %h released although dispatched while rst_ch%0d_n was low",
                          lane, command, lane));
          return;
        end
        default: ;
      endcase

      // Requests of one link to one bank and row leave in link order.
      list_key = order_key(request);
      same_row = order_lists[list_key];
      foreach (same_row[i]) begin
        earlier = requests[same_row[i]];
        if (earlier.index >= request.index)
          break;
        if (earlier.fate == DELIVERED || earlier.fate == CLEARED || earlier.fate == DISCARD)
          continue;
        if (earlier.fate == PENDING || earlier.fate == MAYBE_CHAN
            || (earlier.fate == MAYBE_CORE && request.fate == MAYBE_CORE
                && earlier.survivor_epoch == request.survivor_epoch))
          error($sformatf("lane %0d bank %0d row %0h: command %h overtook %h of the same link",
                          lane, request.bank, request.row, command, earlier.command));
        else
          set_fate(earlier, CLEARED);
      end

      set_fate(request, DELIVERED);
      request.release_cycle = ch_cycle;
      request.release_rank  = releases[lane];
      releases[lane]++;
      while (same_row.size() > 0 && requests[same_row[0]].fate inside {DELIVERED, CLEARED, DISCARD})
        void'(same_row.pop_front());
      order_lists[list_key] = same_row;
    endfunction

    // --------------------------------------------------------------
    // End-of-run checks
    // --------------------------------------------------------------
    // discard_count<i> runs from the last core reset. Every request of
    // the lane sent since then is either released once or counted, except
    // those that a subchannel reset found inside the partition.
    function int never_released(int lane);
      int count;
      foreach (requests[i])
        if (requests[i].lane == lane && requests[i].core_epoch == core_epoch
            && requests[i].fate != DELIVERED)
          count++;
      return count;
    endfunction

    function void check_discards(int lane, int value);
      int high;
      int low;
      high = never_released(lane);
      low  = high - discard_unsure[lane];
      if (low < discard_sure[lane])
        low = discard_sure[lane];
      if (value < low || value > high)
        error($sformatf("discard_count%0d reads %0d, expected %0d to %0d (%0d never released, %0d sure discards)",
                        lane, value, low, high, high, discard_sure[lane]));
    endfunction

    // Requests that a core reset found undelivered either stay in the
    // batch table or are cleared with the queue. Those released form a
    // prefix of their link's order and fit in the largest batch table.
    function int check_survivors(int epoch, int lane);
      int delivered_count;
      bit gap_seen[LINKS];
      foreach (requests[i])
        if (requests[i].lane == lane && requests[i].survivor_epoch == epoch) begin
          if (requests[i].fate == DELIVERED) begin
            delivered_count++;
            if (gap_seen[requests[i].link])
              error($sformatf("lane %0d: command %h released after a core reset although an earlier request of link %0d was cleared",
                              lane, requests[i].command, requests[i].link));
          end else begin
            gap_seen[requests[i].link] = 1;
          end
        end
      if (delivered_count > BATCH_DEPTH_MAX + SURVIVOR_SLACK)
        error($sformatf("lane %0d: %0d requests released after a core reset, more than a batch table holds",
                        lane, delivered_count));
      return delivered_count;
    endfunction

    function void check_final();
      int lost;
      foreach (requests[i])
        if (requests[i].fate == PENDING) begin
          lost++;
          if (lost <= 5)
            error($sformatf("lane %0d: command %h (link %0d, sent at core cycle %0d) never released",
                            requests[i].lane, requests[i].command, requests[i].link, requests[i].sent_cycle));
        end
      if (lost > 5)
        error($sformatf("%0d requests never released", lost));
      if (!core_in_reset)
        foreach (link_credits[k])
          if (link_credits[k] != LINK_CREDITS)
            error($sformatf("link %0d: %0d credits held at the end, expected %0d", k, link_credits[k], LINK_CREDITS));
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Stamping plan of one lane
  // ----------------------------------------------------------------
  // One request per bank, stamped while every bank is held not ready, so
  // that VT stands still and the slice model gives every finish exactly.
  // Thread base + 0 climbs in bank group `lane` with three requests of
  // stride 255, the third saturating, and sends the last request of the
  // lane with a small stride, which its charges use later. Other threads
  // send chains in one group, back to back or interleaved, and keep
  // clear of the finish times that the small stride can give. No two
  // finish times are equal, so the order of release is fixed.
  localparam int PLAN_THREADS = 6;
  localparam int BRACKET      = 7;
  localparam int EARLY_FIRST  = 1;
  localparam int EARLY_LAST   = 8;

  class mcs_stamp_plan;
    int             lane;
    int             hit_cost;
    mcs_slice_model model;
    mcs_scoreboard  scoreboard;
    mcs_random      random;
    int             base;
    logic [127:0]   words [BANKS];
    int             threads [BANKS];
    int             finishes [BANKS];
    bit             used [BANKS];

    function new(int lane, int hit_cost, mcs_scoreboard scoreboard, mcs_random random);
      this.lane       = lane;
      this.hit_cost   = hit_cost;
      this.scoreboard = scoreboard;
      this.random     = random;
      model           = new(hit_cost);
    endfunction

    function int free_bank(int group);
      for (int b = 4 * group; b < 4 * group + 4; b++)
        if (!used[b])
          return b;
      return -1;
    endfunction

    // Stamps one request in the model, or leaves the model as it was and
    // returns 0 when the finish would tie with an earlier one, lie within
    // `floor` of VT, or saturate where saturation is not wanted.
    function bit try_stamp(int count, int thread, int group, int stride, bit saturate_ok, int floor);
      int low;
      int high;
      int old_low;
      int old_high;
      int old_stride;
      bit tied;
      old_low    = model.clock_low[thread][group];
      old_high   = model.clock_high[thread][group];
      old_stride = model.stride[thread];
      model.intake(thread, group, stride, low, high);
      tied = 0;
      for (int n = 0; n < count; n++)
        tied |= finishes[n] == low;
      if (tied || low != high || low - model.vt <= floor || (!saturate_ok && low == model.vt + SATURATION)) begin
        model.clock_low[thread][group]  = old_low;
        model.clock_high[thread][group] = old_high;
        model.stride[thread]            = old_stride;
        return 0;
      end
      finishes[count] = low;
      return 1;
    endfunction

    function void place(int count, int thread, int stride, int group, int row);
      int bank;
      bank            = free_bank(group);
      used[bank]      = 1;
      threads[count]  = thread;
      words[count]    = scoreboard.make_request(count % 3 == 0, thread, stride, lane, bank, row);
    endfunction

    function bit stamp(int thread_base, int last_stride_limit);
      int last_group [PLAN_THREADS];
      int open_groups [$];
      int newer;
      int older;
      int thread;
      int group;
      int stride;
      int climb_group;
      int floor;
      bit placed;

      base        = model.vt;
      climb_group = lane % 8;
      floor       = hit_cost * last_stride_limit;
      foreach (used[b])
        used[b] = 0;
      foreach (last_group[k])
        last_group[k] = -1;
      newer = 1;
      older = 2;
      for (int n = 0; n < BANKS; n++) begin
        placed = 0;
        open_groups.delete();
        for (int g = 0; g < 8; g++)
          if (free_bank(g) >= 0 && (g == climb_group) == (n == 0))
            open_groups.push_back(g);

        if (n == 2 || n == 3 || n == 9) begin
          thread = 0;
          group  = climb_group;
          for (int trial = 255; trial > 240 && !placed; trial--) begin
            stride = trial;
            placed = try_stamp(n, thread_base, group, stride, n == 9, 0);
          end
        end else if (n == BANKS - 1) begin
          thread = 0;
          group  = open_groups[0];
          for (int trial = last_stride_limit; trial >= 1 && !placed; trial--) begin
            stride = trial;
            placed = try_stamp(n, thread_base, group, stride, 0, 0);
          end
        end else begin
          for (int attempt = 0; attempt < 64 && !placed; attempt++) begin
            case (random.below(4))
              0, 1:    thread = newer;
              2:       thread = older;
              default: thread = 1 + random.below(PLAN_THREADS - 1);
            endcase
            group = last_group[thread];
            if (!(group inside {open_groups}) || random.below(3) == 0)
              group = open_groups[random.below(open_groups.size())];
            stride = random.below(4) == 0 ? 1 + random.below(255) : 1 + random.below(24);
            placed = try_stamp(n, thread_base + thread, group, stride, 0, floor);
          end

          // Rarely the random draws all tie, so search in order
          for (int candidate = 1; candidate < PLAN_THREADS && !placed; candidate++)
            foreach (open_groups[i])
              for (int trial = 1; trial <= 255 && !placed; trial++) begin
                thread = candidate;
                group  = open_groups[i];
                stride = trial;
                placed = try_stamp(n, thread_base + thread, group, stride, 0, floor);
              end
        end

        if (!placed) begin
          scoreboard.error($sformatf("lane %0d: no untied finish time for step %0d of the stamping plan", lane, n));
          return 0;
        end
        place(n, thread_base + thread, stride, group, 'h100 + 2 * n);
        if (thread != 0) begin
          last_group[thread] = group;
          older              = newer;
          newer              = thread;
        end
      end
      return 1;
    endfunction

    // Charges of the burst, whose releases leave in finish order. The
    // step `hit_step` is a row hit and every other release a row miss.
    function void charge(int hit_step, int miss_cost);
      int order [$];
      int charged_threads [$];
      int groups [$];
      int finish_list [$];
      int occupancies [$];
      for (int n = 0; n < BANKS; n++)
        order.push_back(n);
      order.sort() with (finishes[item]);
      foreach (order[i]) begin
        charged_threads.push_back(threads[order[i]]);
        groups.push_back(command_bank(command_of(words[order[i]])) / 4);
        finish_list.push_back(finishes[order[i]]);
        occupancies.push_back(order[i] == hit_step ? hit_cost : miss_cost);
      end
      model.charge_phase(charged_threads, groups, finish_list, occupancies);
    endfunction

    // The climbing thread's charged clock, bracketed by fresh threads
    // whose finish times lie one hit_cost apart on both sides of it. Steps
    // 1 to 8 come first: thread `fresh_base` stamps once in every bank
    // group, which leaves its clocks ahead of VT. Its second request in
    // each group, steps 9 to 16, comes after a scrub pass, which must
    // not have moved those clocks.
    // Without `charged`, a fresh thread takes the climbing thread's step.
    function bit bracket(int thread_base, int fresh_base, bit charged);
      int climb_group;
      int center;
      int stride;
      int group;
      int first;
      bit placed;
      base        = model.vt;
      climb_group = lane % 8;
      first       = charged ? thread_base : fresh_base + BANKS;
      foreach (used[b])
        used[b] = 0;
      placed = 0;
      for (int trial = 1 + random.below(6); trial < 64 && !placed; trial++) begin
        stride = trial;
        placed = try_stamp(0, first, climb_group, stride, 0, 0);
      end
      if (!placed) begin
        scoreboard.error($sformatf("lane %0d: the charged clock of thread %0d is not known exactly", lane, first));
        return 0;
      end
      place(0, first, stride, climb_group, 'h400);

      // Clocks ahead of VT, then the requests that read them back
      for (int n = EARLY_FIRST; n < EARLY_FIRST + 16; n++) begin
        group  = (n - EARLY_FIRST) % 8;
        placed = 0;
        for (int trial = n <= EARLY_LAST ? 40 + group : 10; trial < 256 && !placed; trial += 8) begin
          stride = trial;
          placed = try_stamp(n, fresh_base, group, stride, 0, 0);
        end
        if (!placed) begin
          scoreboard.error($sformatf("lane %0d: no untied finish time for step %0d of the charge plan", lane, n));
          return 0;
        end
        place(n, fresh_base, stride, group, 'h480 + n);
      end

      center = (finishes[0] - model.vt) / hit_cost;
      stride = center > BRACKET ? center - BRACKET : 1;
      for (int n = EARLY_FIRST + 16; n < BANKS; n++) begin
        for (group = 0; group < 8 && free_bank(group) < 0; group++)
          ;
        placed = 0;
        for (; stride < 256 && !placed; stride++)
          placed = try_stamp(n, fresh_base + n, group, stride, 0, 0);
        if (!placed) begin
          scoreboard.error($sformatf("lane %0d: no untied finish time for step %0d of the charge plan", lane, n));
          return 0;
        end
        place(n, fresh_base + n, stride - 1, group, 'h500 + n);
      end
      return 1;
    endfunction

    // Checks the release ranks of the burst against the finish order.
    function void check_order(int start_count, string what);
      int wrong;
      int expected;
      int rank;
      bit [50:0] key;
      wrong = 0;
      for (int n = 0; n < BANKS; n++) begin
        expected = 0;
        for (int m = 0; m < BANKS; m++)
          if (finishes[m] < finishes[n])
            expected++;
        key  = {3'(lane), command_of(words[n])};
        rank = scoreboard.by_command.exists(key) ? scoreboard.requests[scoreboard.by_command[key]].release_rank : -1;
        if (rank >= 0)
          rank -= start_count;
        if (rank != expected) begin
          wrong++;
          if (wrong == 1)
            scoreboard.error($sformatf("lane %0d, %s: thread %0d with finish VT + %0d left as release %0d, expected %0d",
                                       lane, what, threads[n], finishes[n] - base, rank, expected));
        end
      end
      if (wrong > 1)
        scoreboard.error($sformatf("lane %0d, %s: %0d of %0d banks left out of finish order", lane, what, wrong, BANKS));
    endfunction
  endclass

endpackage

# ------------------------------------------------------------------
# bench_1_3.patch
# Release 1.3 tests of the mends and steady-state workload figure
# ------------------------------------------------------------------

diff -ruN a/tb/mcs_chan_checker.sv b/tb/mcs_chan_checker.sv
--- a/tb/mcs_chan_checker.sv	2026-12-24 16:01:13.293434665 +0000
+++ b/tb/mcs_chan_checker.sv	2026-12-24 16:42:17.637388868 +0000
@@ -22,6 +22,11 @@
   int unsigned count_reads [2] = '{0, 0};
   real         count_age_high [2] = '{0.0, 0.0};
 
+  // Zero answers that only the copies' restart after a ring reset allows,
+  // and the latest of them after the end of that reset, in clk_ring cycles
+  int unsigned restart_zero_reads = 0;
+  real         restart_zero_high  = 0.0;
+
 endpackage
 
 module mcs_chan_checker #(
@@ -57,6 +62,7 @@
 
   import mcs_model_pkg::mcs_count_history;
   import mcs_model_pkg::COUNT_AGE_CYCLES;
+  import mcs_model_pkg::COUNT_RESTART_CYCLES;
 
   // ----------------------------------------------------------------
   // Constants
@@ -79,9 +85,9 @@
   // end of a subchannel reset.
   localparam longint COPY_CYCLES  = 12;
 
-  // The least pending finish time that holds the virtual time may be up to
-  // two table passes old, so requests released this recently still count.
-  localparam longint BOUND_AGE    = 2 * BATCH_DEPTH + 8;
+  // The least pending finish time reaches the virtual time through a few
+  // registers, so requests released this recently still count.
+  localparam longint BOUND_AGE    = 4;
 
   localparam int     REG_HIT      = 0;
   localparam int     REG_MISS     = 1;
@@ -92,7 +98,6 @@
     logic [47:0] command;
     longint      finish;
     longint      taken;
-    bit          member;
   } entry_t;
 
   typedef struct {
@@ -100,6 +105,7 @@
     logic [2:0] group;
     bit         hit;
     longint     finish;
+    longint     released_top;
     longint     pending_settled;
     longint     pending_any;
   } message_t;
@@ -219,7 +225,6 @@
   int          held = 0;
   bit          open_valid [BANKS];
   logic [16:0] open_row [BANKS];
-  longint      batch_key [BANKS];
   longint      last_release [BANKS];
   longint      last_not_ready [BANKS];
 
@@ -268,7 +273,6 @@
     foreach (bank_entries[b]) begin
       bank_entries[b].delete();
       open_valid[b]     = 1'b0;
-      batch_key[b]      = 0;
       last_release[b]   = NEVER;
       last_not_ready[b] = NEVER;
     end
@@ -331,9 +335,14 @@
     return bank_entries[bank].size() > 0 && bank_entries[bank][0].taken <= cycle - SETTLED;
   endfunction
 
-  // A batch member takes the key of the request that opened its batch.
+  // Every request competes with its own finish time, in its bank and
+  // across banks.
   function automatic longint key_of(int bank, int index);
-    return bank_entries[bank][index].member ? batch_key[bank] : bank_entries[bank][index].finish;
+    return bank_entries[bank][index].finish;
+  endfunction
+
+  function automatic bit in_open_row(int bank, int index);
+    return open_valid[bank] && row_of(bank_entries[bank][index].command) == open_row[bank];
   endfunction
 
   function automatic bit is_row_head(int bank, int index);
@@ -383,8 +392,8 @@
           fail($sformatf("bank %0d released row %0h with key %0d while row %0h waited with key %0d",
                          bank, row_of(bank_entries[bank][index].command), chosen,
                          row_of(bank_entries[bank][i].command), other_key));
-        else if (other_key == chosen && bank_entries[bank][i].member && !bank_entries[bank][index].member)
-          fail($sformatf("bank %0d released row %0h ahead of the open row's batch of equal key %0d",
+        else if (other_key == chosen && in_open_row(bank, i) && !in_open_row(bank, index))
+          fail($sformatf("bank %0d released row %0h ahead of the open row's request of equal key %0d",
                          bank, row_of(bank_entries[bank][index].command), chosen));
       end
 
@@ -399,16 +408,6 @@
       end
   endfunction
 
-  // A release from outside the batch opens a new batch of the requests to
-  // its row that were in the table when it left, and the bank's other
-  // rows leave theirs.
-  function automatic void open_batch(int bank, entry_t chosen);
-    for (int i = 0; i < bank_entries[bank].size(); i++)
-      bank_entries[bank][i].member = row_of(bank_entries[bank][i].command) == row_of(chosen.command)
-                                     && bank_entries[bank][i].taken <= cycle - 3;
-    batch_key[bank] = chosen.finish;
-  endfunction
-
   function automatic void take_command(logic [47:0] command);
     int     bank;
     int     index;
@@ -459,8 +458,6 @@
     hit = open_valid[bank] && open_row[bank] == row_of(command);
     bank_entries[bank].delete(index);
     held--;
-    if (!chosen.member)
-      open_batch(bank, chosen);
     open_valid[bank]   = 1'b1;
     open_row[bank]     = row_of(command);
     last_release[bank] = cycle;
@@ -475,7 +472,7 @@
       least_any = pending_least(FAR);
       foreach (recent[i])
         least_any = minimum(least_any, recent[i].finish);
-      expected.push_back('{command[17:10], command[46:44], hit, chosen.finish,
+      expected.push_back('{command[17:10], command[46:44], hit, chosen.finish, released_top,
                            pending_least(cycle - 3), least_any});
     end
   endfunction
@@ -522,7 +519,7 @@
                      message, message[19:11], copy_value[REG_MISS]));
 
     // Virtual time
-    raised = maximum(virtual_time, owed.finish);
+    raised = maximum(virtual_time, owed.released_top);
     if (time_now > raised)
       fail($sformatf("virtual time %0d passes the largest released finish time %0d", time_now, raised));
     else if (time_now > maximum(virtual_time, owed.pending_settled + WINDOW))
@@ -675,7 +672,7 @@
         command = q_data[47:0];
         if (held >= BATCH_DEPTH)
           fail($sformatf("queue word %h taken with %0d requests already held", command, held));
-        bank_entries[bank_of(command)].push_back('{command, extend(q_data[62:48]), cycle, 1'b0});
+        bank_entries[bank_of(command)].push_back('{command, extend(q_data[62:48]), cycle});
         held++;
       end else if (!q_ready && reset_age > 4 && held <= BATCH_DEPTH - 3)
         fail($sformatf("q_ready low with %0d of %0d entries held", held, BATCH_DEPTH));
@@ -719,6 +716,7 @@
   realtime     ring_rise = 0.0;
   realtime     answer_rise = 0.0;
   realtime     ring_period = 10.0;
+  realtime     ring_reset_end = -1.0e9;
 
   function automatic int count_of(logic [7:0] address);
     case (address)
@@ -758,10 +756,19 @@
   function automatic void check_count_read(int field, int value);
     mcs_count_history counts;
     realtime          age;
+    realtime          restart_age;
     string            name;
     counts = field == 0 ? parity_counts : outstanding_counts;
     name   = field == 0 ? "parity_errors" : "outstanding";
     mcs_chan_checker_pkg::count_reads[field]++;
+    restart_age = (answer_rise - ring_reset_end) / ring_period;
+    if (value == 0 && restart_age < COUNT_RESTART_CYCLES + 0.5
+        && !counts.allows(value, answer_rise, COUNT_AGE_CYCLES * ring_period)) begin
+      mcs_chan_checker_pkg::restart_zero_reads++;
+      if (restart_age > mcs_chan_checker_pkg::restart_zero_high)
+        mcs_chan_checker_pkg::restart_zero_high = restart_age;
+      return;
+    end
     if (!counts.allows(value, answer_rise, COUNT_AGE_CYCLES * ring_period)) begin
       fail($sformatf("%s reads %0d, which the count did not hold in the %0d clk_ring cycles before the answer",
                      name, value, COUNT_AGE_CYCLES));
@@ -786,6 +793,8 @@
         ring_value[r] = RESET_VALUE[r];
     end else
       ring_reset_age++;
+    if (ring_reset_age == 2)
+      ring_reset_end = ring_rise;
     parity_history[4'(ring_cycle)]      = ring_reset_age >= 1 ? parity_low : 0;
     parity_high_history[4'(ring_cycle)] = parity_high;
 
diff -ruN a/tb/mcs_chan_tb.sv b/tb/mcs_chan_tb.sv
--- a/tb/mcs_chan_tb.sv	2026-12-24 16:01:13.294120556 +0000
+++ b/tb/mcs_chan_tb.sv	2026-12-24 16:42:17.638543549 +0000
@@ -498,6 +498,7 @@
     int thread;
     int stride;
     int gap;
+    longint finish;
   } request_t;
 
   typedef enum int {
@@ -540,6 +541,14 @@
   longint       release_cycles [$];
   int           chan_low       = 0;
 
+  // Release order and return messages watched by the order runs
+  bit           order_watch       = 1'b0;
+  int           order_log [$];
+  int           hold_after_thread = -1;
+  logic [31:0]  hold_after_banks  = '0;
+  bit           vt_watch          = 1'b0;
+  logic [35:0]  vt_log [$];
+
   // Releases from the reset of the slice's return FIFO to the sync word
   int           reset_releases = 0;
   bit           reset_counting = 1'b0;
@@ -552,6 +561,7 @@
     return a > b ? a : b;
   endfunction
 
+  // A request given a finish time of its own is queued with it as it is.
   function automatic logic [63:0] stamp(request_t request);
     longint finish;
     int     group;
@@ -559,6 +569,8 @@
     finish = later(clocks[request.thread][group], virtual_time) + longint'(request.stride * hit_cost_top);
     if (finish > virtual_time + SATURATION)
       finish = virtual_time + SATURATION;
+    if (request.finish >= 0)
+      finish = request.finish;
     clocks[request.thread][group] = finish;
     strides[request.thread]       = request.stride;
     serial++;
@@ -588,6 +600,8 @@
 
     messages++;
     virtual_time += longint'(15'(message[34:20] - 15'(virtual_time)));
+    if (vt_watch)
+      vt_log.push_back(message);
     thread    = int'(message[7:0]);
     group     = int'(message[10:8]);
     occupancy = int'(message[19:11]);
@@ -606,6 +620,12 @@
       bench_error($sformatf("command %h was never queued or left twice", command));
     released++;
     release_cycles.push_back(ch_cycle);
+    if (order_watch)
+      order_log.push_back(int'(command[17:10]));
+    if (hold_after_thread >= 0 && int'(command[17:10]) == hold_after_thread) begin
+      lane_bank_hold    = lane_bank_hold | hold_after_banks;
+      hold_after_thread = -1;
+    end
     if (reset_counting)
       reset_releases++;
     if (ch_cycle > sync_cycle + 4)
@@ -722,7 +742,13 @@
 
   function automatic void offer(bit write, int bank, int row, int thread, int stride, int gap);
     request_t request;
-    request = '{write, bank, row, thread, stride, gap};
+    request = '{write, bank, row, thread, stride, gap, -1};
+    requests.push_back(request);
+  endfunction
+
+  function automatic void offer_at(int bank, int row, int thread, longint finish);
+    request_t request;
+    request = '{1'b0, bank, row, thread, 1, 0, finish};
     requests.push_back(request);
   endfunction
 
@@ -872,9 +898,10 @@
       bench_error($sformatf("%0d return messages for %0d to %0d commands after the last sync word",
                             messages, released_sure, released_maybe));
     expect_idle_outstanding("end of run");
-    $display("count reads: parity_errors %0d, largest age %0.1f clk_ring cycles; outstanding %0d, largest age %0.1f",
+    $display("count reads: parity_errors %0d, largest age %0.1f clk_ring cycles; outstanding %0d, largest age %0.1f; %0d zero after a ring reset, latest %0.1f cycles after its end",
              mcs_chan_checker_pkg::count_reads[0], mcs_chan_checker_pkg::count_age_high[0],
-             mcs_chan_checker_pkg::count_reads[1], mcs_chan_checker_pkg::count_age_high[1]);
+             mcs_chan_checker_pkg::count_reads[1], mcs_chan_checker_pkg::count_age_high[1],
+             mcs_chan_checker_pkg::restart_zero_reads, mcs_chan_checker_pkg::restart_zero_high);
 
     count = bench_errors + lane_errors + int'(mcs_chan_checker_pkg::error_count);
     $display("released %0d commands, %0d return messages, %0d bad status words",
@@ -1148,6 +1175,8 @@
 
     // rst_ring_n held 100 ring cycles under traffic with bad status words,
     // and a count read in the first frame after it, once for each count.
+    // That answer may be zero while the copy restarts. The read behind it
+    // answers in the first cycle after that window and must meet the age.
     // The lane keeps its copies of the registers.
     for (int round = 0; round < 2; round++) begin
       wait_sent();
@@ -1158,6 +1187,7 @@
       repeat (99) @(posedge clk_ring);
       ring_reset_high();
       count_read_train(round == 0 ? REG_OUTSTANDING : REG_PARITY_ERRORS, 1);
+      count_read_train(round == 0 ? REG_OUTSTANDING : REG_PARITY_ERRORS, 1);
       ring_hit    = 2;
       ring_miss   = 20;
       ring_hold   = 6;
@@ -1486,6 +1516,351 @@
     end
   endtask
 
+  // ================================================================
+  // Configuration copies after a ring reset
+  // ================================================================
+  // Commands outstanding and the gap between two picks of one bank,
+  // watched while credit_limit_watch is set. Every bank shows ready, so
+  // the hold alone spaces two picks of one bank.
+  int     credit_limit_watch = 0;
+  int     hold_watch         = 0;
+  int     outstanding_high   = 0;
+  int     repeat_gap_low     = 1_000_000;
+  longint watch_cycle        = 0;
+  longint watch_last [BANKS];
+
+  initial
+    foreach (watch_last[b])
+      watch_last[b] = -100_000;
+
+  always @(posedge clk_ch) begin
+    int bank;
+    int out;
+    int gap;
+    watch_cycle++;
+    if (credit_limit_watch > 0 && rst_ch_n === 1'b1 && cmd_valid === 1'b1) begin
+      bank = int'(cmd_data[46:42]);
+      out  = lane_commands - lane_credits_returned;
+      gap  = int'(watch_cycle - watch_last[bank]);
+      outstanding_high = out > outstanding_high ? out : outstanding_high;
+      if (out > credit_limit_watch)
+        bench_error($sformatf("command %h leaves %0d commands outstanding, credit_init is %0d",
+                              cmd_data, out, credit_limit_watch));
+      repeat_gap_low = gap < repeat_gap_low ? gap : repeat_gap_low;
+      if (gap < hold_watch - 1)
+        bench_error($sformatf("bank %0d picked again %0d cycles after its last pick, hold_cycles is %0d",
+                              bank, gap, hold_watch));
+      watch_last[bank] = watch_cycle;
+    end
+  end
+
+  // Each credit comes back 10 to 30 cycles after its command.
+  task automatic credit_jitter(input int cycles);
+    for (int n = 0; n < cycles; n++) begin
+      @(negedge clk_ch);
+      lane_credit_latency = 10 + random.below(21);
+    end
+  endtask
+
+  // A write of one register after rst_ring_n copies only that register.
+  // The lane keeps credit_init 3, miss_cost 40 and hold_cycles 9 from
+  // before the ring reset, whose reset values (8, 20 and 6) must not
+  // reach it.
+  task automatic run_config_copy();
+    lane_busy_cycles    = 0;
+    lane_credit_latency = 10;
+    start_up(5, 40, 9, 3);
+    credit_limit_watch = 3;
+    hold_watch         = 9;
+    fork
+      credit_jitter(9000);
+      begin
+        random_traffic(400, '1, 4, 1, 4, 64);
+        wait_cycles(600);
+        ring_reset_low();
+        repeat (5) @(posedge clk_ring);
+        ring_reset_high();
+        ring_hit    = 2;
+        ring_miss   = 20;
+        ring_hold   = 6;
+        ring_credit = 8;
+        ring_write('h01, 5);
+        ring_wait_copy();
+        ring_expect_all();
+
+        // All banks, then two banks of row hits that a shorter hold
+        // would pick more often
+        random_traffic(300, '1, 4, 1, 4, 64);
+        wait_sent();
+        random_traffic(200, 32'h0002_0001, 8, 0, 1, 16);
+        wait_sent();
+        while (outstanding.size() > 0)
+          @(posedge clk_ch);
+      end
+    join_any
+    disable fork;
+    lane_credit_latency = 10;
+    wait_cycles(40);
+    credit_limit_watch = 0;
+    $display("config_copy: at most %0d commands outstanding, closest picks of one bank %0d cycles apart",
+             outstanding_high, repeat_gap_low);
+    if (outstanding_high < 3 || repeat_gap_low > 12)
+      bench_error($sformatf("config_copy: traffic never reached the credit limit (%0d) or the hold (%0d cycles)",
+                            outstanding_high, repeat_gap_low));
+  endtask
+
+  // ================================================================
+  // Release order of batches
+  // ================================================================
+  task automatic wait_quiet();
+    wait_sent();
+    while (outstanding.size() > 0)
+      @(posedge clk_ch);
+    wait_cycles(30);
+  endtask
+
+  // Every bank shown not ready while a case is queued, so that the whole
+  // case is in the table before the first pick
+  task automatic hold_all_banks();
+    wait_quiet();
+    hold_banks('1);
+    wait_cycles(10);
+  endtask
+
+  task automatic wait_queued();
+    wait_sent();
+    wait_cycles(12);
+    order_log.delete();
+    order_watch = 1'b1;
+  endtask
+
+  // Threads of the commands released since wait_queued, against the
+  // order that the case must give
+  task automatic expect_order(input string name, input int threads [$], input string labels [$]);
+    string seen;
+    string wanted;
+    bit    wrong;
+    for (int n = 0; n < 600 && order_log.size() < threads.size(); n++)
+      @(posedge clk_ch);
+    order_watch = 1'b0;
+    wrong = order_log.size() != threads.size();
+    foreach (threads[i]) begin
+      wanted = {wanted, " ", labels[i]};
+      if (i < order_log.size() && order_log[i] != threads[i])
+        wrong = 1'b1;
+    end
+    foreach (order_log[i]) begin
+      int k;
+      k = -1;
+      foreach (threads[j])
+        if (threads[j] == order_log[i])
+          k = j;
+      seen = {seen, " ", k >= 0 ? labels[k] : $sformatf("thread%0d", order_log[i])};
+    end
+    if (wrong)
+      bench_error($sformatf("case %s: released%s, expected%s", name, seen, wanted));
+    else
+      $display("case %s: released%s", name, seen);
+  endtask
+
+  // The cases use banks that hold nothing else, with finish times given
+  // relative to the slice's virtual time S. Requests are read.
+  task automatic run_batch_order();
+    longint base;
+    lane_busy_cycles    = 0;
+    lane_credit_latency = 2;
+    start_up(2, 20, 6, 8);
+
+    // (a) After a1 the batch is {a2}, and b1 of another row is lower.
+    hold_all_banks();
+    base = virtual_time;
+    offer_at(4, 10, 101, base + 100);
+    offer_at(4, 10, 102, base + 300);
+    offer_at(4, 11, 103, base + 200);
+    wait_queued();
+    lane_bank_hold = '0;
+    expect_order("a", '{101, 103, 102}, '{"a1", "b1", "a2"});
+
+    // (e) Two rows of one bank, interleaved in finish order
+    hold_all_banks();
+    base = virtual_time;
+    offer_at(9, 40, 111, base + 10);
+    offer_at(9, 41, 112, base + 20);
+    offer_at(9, 40, 113, base + 30);
+    offer_at(9, 41, 114, base + 40);
+    offer_at(9, 40, 115, base + 50);
+    wait_queued();
+    lane_bank_hold = '0;
+    expect_order("e", '{111, 112, 113, 114, 115}, '{"a1", "b1", "a2", "b2", "a3"});
+
+    // (k) Bank 14 releases A alone. It is shown not ready at once, and
+    // twelve cycles after A both banks turn ready in one status word.
+    // B then competes with its own finish time against D of bank 23.
+    hold_all_banks();
+    base = virtual_time;
+    offer_at(14, 7, 121, base + 100);
+    offer_at(14, 7, 122, base + 50);
+    offer_at(23, 9, 123, base + 75);
+    wait_queued();
+    hold_after_thread = 121;
+    hold_after_banks  = 32'h0000_4000;
+    lane_bank_hold    = 32'h0080_0000;
+    for (int n = 0; n < 400 && order_log.size() == 0; n++)
+      @(negedge clk_ch);
+    wait_cycles(12);
+    @(negedge clk_ch);
+    lane_bank_hold = '0;
+    expect_order("k", '{121, 122, 123}, '{"A", "B", "D"});
+
+    // (t) Row 60 of bank 28 is open with nothing of it pending. A later
+    // hit of row 60 goes ahead of row 61 of equal finish time.
+    hold_all_banks();
+    base = virtual_time;
+    offer_at(28, 60, 131, base + 20);
+    wait_queued();
+    lane_bank_hold = '0;
+    expect_order("t, opening row 60", '{131}, '{"o"});
+    hold_all_banks();
+    base = virtual_time;
+    offer_at(28, 61, 132, base + 100);
+    offer_at(28, 60, 133, base + 100);
+    wait_queued();
+    lane_bank_hold = '0;
+    expect_order("t", '{133, 132}, '{"y", "x"});
+  endtask
+
+  // ================================================================
+  // Virtual time in the return messages
+  // ================================================================
+  localparam longint WINDOW = 4095;
+
+  longint vt_pending [$];
+  longint vt_released_high;
+  longint vt_base;
+
+  // Waits for the message of the next release and checks its vt, which
+  // is the largest released finish time held to at most 4,095 above the
+  // least finish time still pending.
+  task automatic expect_vt(input longint finish);
+    logic [35:0] message;
+    longint      expected;
+    int          index;
+    for (int n = 0; n < 400 && vt_log.size() == 0; n++)
+      @(posedge clk_ch);
+    if (vt_log.size() == 0) begin
+      bench_error($sformatf("no return message for the release of finish S+%0d", finish - vt_base));
+      return;
+    end
+    message = vt_log.pop_front();
+    index   = -1;
+    foreach (vt_pending[i])
+      if (vt_pending[i] == finish)
+        index = i;
+    if (index >= 0)
+      vt_pending.delete(index);
+    vt_released_high = later(vt_released_high, finish);
+    expected         = vt_released_high;
+    foreach (vt_pending[i])
+      if (expected > vt_pending[i] + WINDOW)
+        expected = vt_pending[i] + WINDOW;
+    if (message[34:20] != 15'(expected))
+      bench_error($sformatf("release of finish S+%0d carried vt S+%0d, expected S+%0d",
+                            finish - vt_base, longint'(15'(message[34:20] - 15'(vt_base))), expected - vt_base));
+    else
+      $display("release of finish S+%0d carried vt S+%0d", finish - vt_base, expected - vt_base);
+  endtask
+
+  function automatic void offer_vt(int bank, int thread, longint finish);
+    offer_at(bank, 700 + bank, thread, finish);
+    vt_pending.push_back(finish);
+  endfunction
+
+  // Shows one more bank ready at a falling edge.
+  task automatic ready_bank(input int bank);
+    @(negedge clk_ch);
+    lane_bank_hold[bank] = 1'b0;
+  endtask
+
+  // Bursts stamped in [S, S + 4096] from the vt of the last message, each
+  // released with every bank of the lane otherwise held not ready.
+  task automatic run_vt_release();
+    longint start;
+    lane_busy_cycles    = 0;
+    lane_credit_latency = 2;
+    start_up(2, 20, 6, 8);
+    vt_watch = 1'b1;
+
+    // The least pending finish S+3 leaves first, and a second burst from
+    // the new vt follows within two passes of the table. Once S+3 has
+    // left, nothing holds the virtual time.
+    hold_all_banks();
+    vt_log.delete();
+    vt_base          = virtual_time;
+    vt_released_high = vt_base;
+    offer_vt(1, 141, vt_base + 3);
+    offer_vt(2, 142, vt_base + 3000);
+    wait_queued();
+    ready_bank(1);
+    expect_vt(vt_base + 3);
+    ready_bank(2);
+    expect_vt(vt_base + 3000);
+    start = virtual_time;
+    offer_vt(5, 143, start + 2193);
+    offer_vt(6, 144, start + 2223);
+    offer_vt(7, 145, start + 4011);
+    wait_sent();
+    wait_cycles(4);
+    lane_bank_hold = '0;
+    expect_vt(start + 2193);
+    expect_vt(start + 2223);
+    expect_vt(start + 4011);
+
+    // S+10 stays pending while a later burst passes it by more than
+    // 4,095. Its release ends the hold, and vt rises to the largest
+    // released finish time.
+    hold_all_banks();
+    vt_log.delete();
+    vt_base          = virtual_time;
+    vt_released_high = vt_base;
+    offer_vt(10, 151, vt_base + 10);
+    offer_vt(11, 152, vt_base + 2000);
+    wait_queued();
+    ready_bank(11);
+    expect_vt(vt_base + 2000);
+    start = virtual_time;
+    offer_vt(12, 153, start + 2500);
+    wait_sent();
+    wait_cycles(12);
+    ready_bank(12);
+    expect_vt(start + 2500);
+    wait_cycles(20);
+    ready_bank(10);
+    expect_vt(vt_base + 10);
+
+    // Four single releases in finish order, each with the rest pending
+    hold_all_banks();
+    vt_log.delete();
+    vt_base          = virtual_time;
+    vt_released_high = vt_base;
+    offer_vt(16, 161, vt_base + 16);
+    offer_vt(17, 162, vt_base + 200);
+    offer_vt(18, 163, vt_base + 2156);
+    wait_queued();
+    ready_bank(16);
+    expect_vt(vt_base + 16);
+    ready_bank(17);
+    expect_vt(vt_base + 200);
+    start = virtual_time;
+    offer_vt(19, 164, start + 4000);
+    wait_sent();
+    wait_cycles(12);
+    ready_bank(18);
+    expect_vt(vt_base + 2156);
+    ready_bank(19);
+    expect_vt(start + 4000);
+    vt_watch = 1'b0;
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1503,6 +1878,9 @@
       "backpressure":  run_backpressure();
       "random":        run_random();
       "ring_back_to_back": run_ring_back_to_back();
+      "config_copy":   run_config_copy();
+      "batch_order":   run_batch_order();
+      "vt_release":    run_vt_release();
       default:         bench_error($sformatf("no run named %s", test_name));
     endcase
     drain_and_finish();
diff -ruN a/tb/mcs_count_load_check.sv b/tb/mcs_count_load_check.sv
--- a/tb/mcs_count_load_check.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/mcs_count_load_check.sv	2026-12-24 16:29:43.114794715 +0000
@@ -0,0 +1,104 @@
+// ------------------------------------------------------------------
+// mcs_count_load_check.sv
+// Load timing check bound into every counter copy
+// ------------------------------------------------------------------
+`timescale 1ns/1ps
+
+module mcs_count_load_check #(
+  parameter int WIDTH = 16
+) (
+  input logic             clk_src,
+  input logic             rst_src_n,
+  input logic [WIDTH-1:0] src_hold,
+  input logic             clk_dst,
+  input logic             rst_dst_n,
+  input logic             dst_request_sync,
+  input logic             dst_acknowledge
+);
+
+  // The destination loads src_hold without a synchronizer, so src_hold
+  // must not change within one source clock period of a load, on either
+  // side of it. The period is the shortest seen, so that a stopped or
+  // slowed clock widens nothing. A load followed within RESET_SHADOW
+  // destination cycles by the destination's own reset is not judged,
+  // because the reset clears it before any read can take it.
+  localparam int RESET_SHADOW = 3;
+
+  realtime src_rise     = -1.0;
+  realtime src_period   = 1.0e9;
+  realtime hold_change  = -1.0e9;
+  realtime load_time    = -1.0e9;
+  int      loads        = 0;
+  int      changes      = 0;
+  int      faults       = 0;
+  int      shadowed     = 0;
+  realtime closest      = 1.0e9;
+  bit      suspect      = 1'b0;
+  int      suspect_age  = 0;
+  string   suspect_text;
+
+  always @(posedge clk_src) begin
+    if (src_rise >= 0.0 && $realtime - src_rise < src_period)
+      src_period = $realtime - src_rise;
+    src_rise = $realtime;
+  end
+
+  function automatic void judge(realtime apart, string order);
+    if (apart < closest)
+      closest = apart;
+    if (apart < src_period && !suspect) begin
+      suspect      = 1'b1;
+      suspect_age  = 0;
+      suspect_text = $sformatf("src_hold changed %0.3f ns %s a load at %0.3f ns, within one clk_src period of %0.3f ns",
+                               apart, order, load_time, src_period);
+    end
+  endfunction
+
+  always @(src_hold) begin
+    hold_change = $realtime;
+    changes++;
+    if (loads > 0)
+      judge(hold_change - load_time, "after");
+  end
+
+  // A load takes src_hold at a destination rise that finds the
+  // synchronized request high and the acknowledge low.
+  always @(posedge clk_dst) begin
+    if (suspect) begin
+      if (rst_dst_n !== 1'b1) begin
+        shadowed++;
+        suspect = 1'b0;
+      end else if (++suspect_age > RESET_SHADOW) begin
+        faults++;
+        if (faults <= 10)
+          $error("%m: %s", suspect_text);
+        suspect = 1'b0;
+      end
+    end
+    if (rst_dst_n === 1'b1 && dst_request_sync === 1'b1 && dst_acknowledge === 1'b0) begin
+      loads++;
+      load_time = $realtime;
+      judge(load_time - hold_change, "before");
+    end
+  end
+
+  final begin
+    $display("COPY %m: %0d loads, %0d changes of src_hold, closest %0.3f ns apart, clk_src period %0.3f ns, %0d cleared by a destination reset, %0d faults",
+             loads, changes, closest, src_period, shadowed, faults);
+    if (loads == 0)
+      $error("%m: no load of the counter copy was seen");
+  end
+
+endmodule
+
+bind mcs_count_cdc mcs_count_load_check #(
+  .WIDTH (WIDTH)
+) u_count_load_check (
+  .clk_src          (clk_src),
+  .rst_src_n        (rst_src_n),
+  .src_hold         (src_hold),
+  .clk_dst          (clk_dst),
+  .rst_dst_n        (rst_dst_n),
+  .dst_request_sync (dst_request_sync),
+  .dst_acknowledge  (dst_acknowledge)
+);
diff -ruN a/tb/mcs_top_tb.sv b/tb/mcs_top_tb.sv
--- a/tb/mcs_top_tb.sv	2026-12-24 16:01:13.295397414 +0000
+++ b/tb/mcs_top_tb.sv	2026-12-24 19:49:31.352183510 +0000
@@ -70,7 +70,9 @@
     trace          = $test$plusargs("trace");
     ring_period    = 10.0;
     scan_period    = 10.0;
-    watchdog_ns    = 12_000.0;
+    // The core resets of discard_copy each wait for the link credits, and
+    // config_copy drains every lane at three credits.
+    watchdog_ns    = test_name == "discard_copy" ? 120_000.0 : test_name == "config_copy" ? 30_000.0 : 12_000.0;
     settings_ready = 1;
   end
 
@@ -784,6 +786,42 @@
     wait_core(20);
   endtask
 
+  // A reset of the minimum length on every lane, placed so that its
+  // synchronized pulse falls between two clk_ring rises. The copy that
+  // must follow the reset can then not rest on the ring side sampling
+  // the reset.
+  // Each lane has a process of its own with a constant index. Verilator
+  // keeps a task argument that an event control reads, as in
+  // @(negedge clk_ch[lane]), in one variable for all calls, so forked
+  // calls of one task on several lanes all act on the last lane.
+  event ring_gap_reset_start;
+  int   ring_gap_resets_done;
+
+  for (genvar i = 0; i < LANES; i++) begin : g_ring_gap_reset
+    always @(ring_gap_reset_start) begin
+      real lead;
+      lead = ring_period - 5.0 * ch_period;
+      @(negedge clk_ring);
+      if (lead > 0.0)
+        #(lead);
+      @(negedge clk_ch[i]);
+      rst_ch_n[i] = 1'b0;
+      scoreboard.chan_reset_asserted(i, core_cycle, 1'b0);
+      credit_init_now[i] = ring_credit_init[i];
+      hold_cycles_now[i] = ring_hold_cycles[i];
+      repeat (4) @(negedge clk_ch[i]);
+      rst_ch_n[i] = 1'b1;
+      scoreboard.chan_reset_released(i, core_cycle);
+      ring_gap_resets_done++;
+    end
+  end
+
+  task automatic chan_reset_between_ring_rises();
+    ring_gap_resets_done = 0;
+    -> ring_gap_reset_start;
+    wait (ring_gap_resets_done == LANES);
+  endtask
+
   task automatic ring_reset_values();
     foreach (ring_credit_init[lane]) begin
       ring_credit_init[lane] = CREDIT_INIT_RESET;
@@ -1195,10 +1233,20 @@
   // ----------------------------------------------------------------
   // Runs
   // ----------------------------------------------------------------
+  // The scrub stalls a slice's intake for up to a few hundred core cycles
+  // whenever VT has run far enough ahead of its passes. The first stall
+  // comes within about 2,000 core cycles of the start of traffic, so the
+  // figure is the worst of several windows after a longer warm-up.
+  localparam int WORKLOAD_WARM_UP = 3000;
+  localparam int WORKLOAD_WINDOW  = 1000;
+  localparam int WORKLOAD_WINDOWS = 3;
+
   task automatic run_workload();
-    int     sent_start;
+    int     sent_start [LINKS];
+    int     sent [LINKS];
     longint cycle_start;
-    int     sent_end;
+    int     rate;
+    int     worst;
     foreach (refresh_period[lane]) begin
       refresh_period[lane] = 950;
       refresh_length[lane] = 26;
@@ -1207,12 +1255,23 @@
     set_traffic(1, 8'hf0, '1, 0, 255, 0, 4, 25);
     thread_turn[1] = 128;
     traffic_enable = 1;
-    wait_core(100);
-    sent_start  = scoreboard.link_sent[0] + scoreboard.link_sent[1];
-    cycle_start = core_cycle;
-    wait_core(600);
-    sent_end = scoreboard.link_sent[0] + scoreboard.link_sent[1];
-    $display("FIGURE accepted_per_kcycle %0d", figure(sent_end - sent_start, core_cycle - cycle_start));
+    wait_core(WORKLOAD_WARM_UP);
+
+    // Windows
+    worst = 0;
+    for (int window = 0; window < WORKLOAD_WINDOWS; window++) begin
+      sent_start  = scoreboard.link_sent;
+      cycle_start = core_cycle;
+      wait_core(WORKLOAD_WINDOW);
+      foreach (sent[k])
+        sent[k] = scoreboard.link_sent[k] - sent_start[k];
+      rate = figure(sent[0] + sent[1], core_cycle - cycle_start);
+      $display("WINDOW %0d accepted_per_kcycle %0d (link 0 %0d, link 1 %0d), core cycles %0d to %0d",
+               window, rate, sent[0], sent[1], cycle_start, core_cycle);
+      if (window == 0 || rate < worst)
+        worst = rate;
+    end
+    $display("FIGURE accepted_per_kcycle %0d", worst);
     drain(5000);
     check_outstanding(8'hff, "outstanding of idle lanes after the workload");
   endtask
@@ -1778,12 +1837,13 @@
   endtask
 
   task automatic run_single_credit();
-    logic [127:0] unused;
-    for (int lane = 0; lane < LANES; lane++)
-      chan_reset_assert(lane);
-    wait_lane(1, 12);
-    for (int lane = 0; lane < LANES; lane++)
-      chan_reset_release(lane, -1, unused);
+    // A copy still in its handshake is loaded again after the reset, so
+    // the handshakes of the credit_init writes end first.
+    @(negedge clk_ring);
+    wait_copy_write();
+    repeat (4) @(negedge clk_ring);
+
+    chan_reset_between_ring_rises();
     busy_cycles[1]    = 0;
     credit_latency[1] = 1;
     busy_cycles[4]    = 2;
@@ -2449,11 +2509,181 @@
   endtask
 
   // ----------------------------------------------------------------
+  // Configuration copies after a ring reset
+  // ----------------------------------------------------------------
+  // Commands outstanding and the gap between two picks of one bank,
+  // watched on every lane while config_credit_limit is set. Every bank
+  // shows ready, so the hold alone spaces two picks of one bank.
+  int     config_credit_limit = 0;
+  int     config_hold         = 0;
+  bit     config_jitter       = 1'b0;
+  int     config_high [LANES];
+  int     config_gap_low [LANES];
+  longint config_last [LANES][BANKS];
+
+  for (genvar i = 0; i < LANES; i++) begin : g_config_watch
+    initial begin
+      config_high[i]    = 0;
+      config_gap_low[i] = 1_000_000;
+      foreach (config_last[i][b])
+        config_last[i][b] = -100_000;
+    end
+
+    always @(posedge clk_ch[i]) begin
+      int bank;
+      int out;
+      int gap;
+      if (config_credit_limit > 0 && rst_ch_n[i] === 1'b1 && cmd_valid[i] === 1'b1) begin
+        bank = int'(cmd_data[i][46:42]);
+        out  = backend_commands[i] - backend_credits_returned[i];
+        gap  = int'(lane_cycle[i] - config_last[i][bank]);
+        config_high[i]    = out > config_high[i] ? out : config_high[i];
+        config_gap_low[i] = gap < config_gap_low[i] ? gap : config_gap_low[i];
+        if (out > config_credit_limit)
+          fail($sformatf("lane %0d: command %h leaves %0d commands outstanding, credit_init is %0d",
+                         i, cmd_data[i], out, config_credit_limit));
+        if (gap < config_hold - 1)
+          fail($sformatf("lane %0d: bank %0d picked again %0d cycles after its last pick, hold_cycles is %0d",
+                         i, bank, gap, config_hold));
+        config_last[i][bank] = lane_cycle[i];
+      end
+    end
+  end
+
+  // Each credit comes back 10 to 30 subchannel cycles after its command.
+  always @(posedge clk_core)
+    if (config_jitter)
+      foreach (credit_latency[lane])
+        credit_latency[lane] = 10 + stimulus.below(21);
+
+  // Bring-up with credit_init 3, miss_cost 40, hold_cycles 11 and
+  // hit_cost 5, rst_ring_n low for six ring cycles in mid-traffic, and
+  // hit_cost written again in every node. The lanes must keep the other
+  // registers, whose reset values are 8, 20 and 6.
+  task automatic run_config_copy();
+    logic [127:0] unused;
+    for (int lane = 0; lane < LANES; lane++)
+      chan_reset_assert(lane);
+    block_write(0, REG_HIT_COST, 5);
+    for (int lane = 0; lane < LANES; lane++) begin
+      block_write(node_of(lane), REG_HIT_COST, 5);
+      block_write(node_of(lane), REG_MISS_COST, 40);
+      block_write(node_of(lane), REG_HOLD_CYCLES, 11);
+      block_write(node_of(lane), REG_CREDIT_INIT, 3);
+    end
+    block_check("bring-up");
+    wait_copy_write();
+    for (int lane = 0; lane < LANES; lane++) begin
+      credit_init_now[lane] = 3;
+      hold_cycles_now[lane] = 11;
+      busy_cycles[lane]     = 0;
+      chan_reset_release(lane, -1, unused);
+    end
+    config_credit_limit = 3;
+    config_hold         = 11;
+    config_jitter       = 1'b1;
+    wait_core(300);
+
+    set_traffic(0, 8'h0f, '1, 0, 127, 0, 4, 25);
+    set_traffic(1, 8'hf0, '1, 128, 255, 0, 4, 25);
+    traffic_enable = 1;
+    wait_core(1000);
+
+    @(negedge clk_ring);
+    rst_ring_n = 1'b0;
+    repeat (6) @(negedge clk_ring);
+    rst_ring_n = 1'b1;
+    ring_reset_values();
+    repeat (2) @(negedge clk_ring);
+    for (int node = 0; node < RING_NODES; node++)
+      block_write(node, REG_HIT_COST, 5);
+    block_check("hit_cost after the ring reset", 1'b1);
+    wait_copy_write();
+
+    // All banks, then two banks per lane with rows used eight times
+    wait_core(1000);
+    set_traffic(0, 8'h0f, 32'h0002_0001, 0, 127, 0, 8, 25);
+    set_traffic(1, 8'hf0, 32'h0002_0001, 128, 255, 0, 8, 25);
+    wait_core(1000);
+    drain(12000);
+    config_jitter       = 1'b0;
+    config_credit_limit = 0;
+    foreach (credit_latency[lane])
+      credit_latency[lane] = 4;
+    for (int lane = 0; lane < LANES; lane++) begin
+      note($sformatf("config_copy lane %0d: at most %0d commands outstanding, closest picks of one bank %0d cycles apart",
+                     lane, config_high[lane], config_gap_low[lane]));
+      if (config_high[lane] < 3 || config_gap_low[lane] > 14)
+        fail($sformatf("config_copy lane %0d: traffic never reached the credit limit (%0d) or the hold (%0d cycles)",
+                       lane, config_high[lane], config_gap_low[lane]));
+    end
+  endtask
+
+  // ----------------------------------------------------------------
+  // Discard counts across core resets
+  // ----------------------------------------------------------------
+  // Every lane is held in reset, so each request is discarded at
+  // dispatch and counted. Each round sends a few requests per lane and
+  // then applies a core reset of six core cycles at a random phase of
+  // the counts' copy loop. In every fourth round the counts first stand
+  // still for longer than a read may be old, are read exactly, and a
+  // train of reads runs through the reset. Each answer must be the count
+  // from before the reset or zero.
+  localparam int DISCARD_ROUNDS = 160;
+
+  int discard_expected [LANES];
+
+  task automatic read_discards_through_reset();
+    logic [31:0] frames[$];
+    int          data[$];
+    for (int n = 0; n < 2 * LANES; n++)
+      frames.push_back(u_ring.frame_of(0, 1'b0, REG_DISCARD_COUNT + n % LANES, 0));
+    u_ring.transfer_block(frames, data);
+    foreach (data[n])
+      if (data[n] != discard_expected[n % LANES] && data[n] != 0)
+        fail($sformatf("discard_count%0d reads %0d across a core reset, which is neither the count before it (%0d) nor zero",
+                       n % LANES, data[n], discard_expected[n % LANES]));
+  endtask
+
+  task automatic run_discard_copy();
+    for (int lane = 0; lane < LANES; lane++)
+      chan_reset_assert(lane, 1'b1);
+    wait_core(20);
+    for (int round = 0; round < DISCARD_ROUNDS; round++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        discard_expected[lane] = 1 + (lane + round) % 3;
+        for (int n = 0; n < discard_expected[lane]; n++)
+          push(lane / 4, request(1'b0, 20 + lane, 2, lane, n, 100 + round));
+      end
+      wait_backlogs(2000);
+      wait_core(20);
+      if (round % 4 == 0) begin
+        repeat (COUNT_AGE_CYCLES + 2) @(negedge clk_ring);
+        check_discard_counts(8'hff);
+        fork
+          read_discards_through_reset();
+          begin
+            wait_core(stimulus.below(120));
+            core_reset(6, -1);
+          end
+        join
+      end else begin
+        wait_core(40 + stimulus.below(120));
+        core_reset(6, -1);
+      end
+      wait_credits(3000, "discard_copy");
+    end
+    foreach (discard_expected[lane])
+      discard_expected[lane] = 0;
+  endtask
+
+  // ----------------------------------------------------------------
   // Main sequence
   // ----------------------------------------------------------------
-  localparam string RUN_NAMES [15] = '{"workload", "release", "reset_core", "reset_chan", "reset_ring", "held_chan",
+  localparam string RUN_NAMES [17] = '{"workload", "release", "reset_core", "reset_chan", "reset_ring", "held_chan",
                                        "back_to_back", "single_credit", "bank_hold", "miss_only", "parity",
-                                       "row_starve", "charge_bound", "dispatch_edge", "ring_back_to_back"};
+                                       "row_starve", "charge_bound", "dispatch_edge", "ring_back_to_back",
+                                       "config_copy", "discard_copy"};
 
   bit run_go = 1'b0;
 
@@ -2468,8 +2698,10 @@
              scoreboard.releases.sum(), total, $realtime);
     if (total == 0)
       $display("BENCH PASS");
-    else
+    else begin
       $display("BENCH FAIL test=%s with %0d errors", test_name, total);
+      $error("BENCH FAIL");
+    end
     $finish;
   endtask
 
@@ -2638,9 +2870,26 @@
   end
 
   initial begin
+    wait (run_go);
+    if (test_name == "config_copy") begin
+      run_config_copy();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "discard_copy") begin
+      run_discard_copy();
+      finish_run();
+    end
+  end
+
+  initial begin
     wait (settings_ready);
     #(watchdog_ns);
     $display("BENCH FAIL test=%s watchdog at %0.1f ns", test_name, $realtime);
+    $error("BENCH FAIL");
     $finish;
   end
 
diff -ruN a/model/mcs_model_pkg.sv b/model/mcs_model_pkg.sv
--- a/model/mcs_model_pkg.sv	2026-12-24 16:01:13.296288719 +0000
+++ b/model/mcs_model_pkg.sv	2026-12-24 16:42:17.636190220 +0000
@@ -121,6 +121,10 @@
   localparam int COUNT_AGE_CYCLES  = 15;
   localparam int COUNT_ZERO_CYCLES = 16;
 
+  // The copies restart with a ring reset, so an answer that leaves
+  // within this many clk_ring cycles of its end may read zero.
+  localparam int COUNT_RESTART_CYCLES = 8;
+
   // The values that a count took over time, each as a range where the
   // interface leaves the cycle of a change open. A value read over the
   // ring must lie in a range that stood at some time within the age.
@@ -476,9 +480,11 @@
           error($sformatf("link %0d: credit returned while rst_core_n is low", link));
         return;
       end
+      // No slice sweeps while every subchannel is held in reset, so the
+      // credits may then return at once.
       if (!first_credit_seen[link]) begin
         first_credit_seen[link] = 1;
-        if (core_cycle < core_release_cycle + longint'(SWEEP_WORDS))
+        if (core_cycle < core_release_cycle + longint'(SWEEP_WORDS) && lane_in_reset.and() == 1'b0)
           error($sformatf("link %0d: first credit %0d core cycles after reset, before a sweep of %0d words could end",
                           link, core_cycle - core_release_cycle, SWEEP_WORDS));
       end

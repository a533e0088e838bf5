# ------------------------------------------------------------------
# bench.patch
# Testbench and model part of release 1.2
# ------------------------------------------------------------------

diff -ruN a/tb/mcs_chan_checker.sv b/tb/mcs_chan_checker.sv
--- a/tb/mcs_chan_checker.sv	2026-12-23 06:19:51.939237784 +0000
+++ b/tb/mcs_chan_checker.sv	2026-12-23 06:24:36.006245274 +0000
@@ -17,6 +17,11 @@
   // byte from the third clk_ring rise on.
   localparam int RING_LIVE_AGE = 3;
 
+  // Reads of parity_errors and outstanding checked against their counts,
+  // and the largest age that each answer needed, in clk_ring cycles
+  int unsigned count_reads [2] = '{0, 0};
+  real         count_age_high [2] = '{0.0, 0.0};
+
 endpackage
 
 module mcs_chan_checker #(
@@ -50,6 +55,9 @@
   input logic        ring_out_valid
 );
 
+  import mcs_model_pkg::mcs_count_history;
+  import mcs_model_pkg::COUNT_AGE_CYCLES;
+
   // ----------------------------------------------------------------
   // Constants
   // ----------------------------------------------------------------
@@ -66,9 +74,10 @@
   localparam longint STATUS_FIRST = 6;
   localparam longint STATUS_LAST  = 3;
 
-  // A ring write reaches the functional copy within 12 ring cycles, and
-  // two more cover the end of a subchannel reset.
-  localparam longint COPY_CYCLES  = 14;
+  // A ring write reaches the functional copy within 12 ring cycles,
+  // counted from the rise at which the node takes byte 3 and from the
+  // end of a subchannel reset.
+  localparam longint COPY_CYCLES  = 12;
 
   // The least pending finish time that holds the virtual time may be up to
   // two table passes old, so requests released this recently still count.
@@ -122,6 +131,11 @@
     return command[41:25];
   endfunction
 
+  function automatic bit good_status();
+    return !$isunknown({sts_ready, sts_refresh, sts_credit, sts_parity})
+           && ^{sts_ready, sts_refresh, sts_credit, sts_parity} == 1'b0;
+  endfunction
+
   function automatic longint minimum(longint a, longint b);
     return a < b ? a : b;
   endfunction
@@ -141,10 +155,13 @@
   int         copy_value [4];
   old_value_t copy_old [4][$];
   int         parity_history [16];
+  int         parity_high_history [16];
 
   initial begin
-    foreach (parity_history[i])
-      parity_history[i] = 0;
+    foreach (parity_history[i]) begin
+      parity_history[i]      = 0;
+      parity_high_history[i] = 0;
+    end
     foreach (ring_value[r]) begin
       ring_value[r] = RESET_VALUE[r];
       copy_value[r] = RESET_VALUE[r];
@@ -230,6 +247,23 @@
   int          parity_low = 0;
   int          parity_high = 0;
 
+  // Counts as the ring reads them. outstanding changes at the rise that
+  // drives a command and at the rise after a good credit is sampled.
+  // parity_errors counts a bad word from the rise that samples it, or up
+  // to three rises later.
+  localparam int PARITY_DELAY = 3;
+
+  mcs_count_history outstanding_counts = new(400.0);
+  mcs_count_history parity_counts      = new(400.0);
+  int               outstanding_now    = 0;
+  bit               credit_taken       = 1'b0;
+  bit               credit_applied     = 1'b0;
+  bit               count_clear        = 1'b1;
+  realtime          rise_time          = 0.0;
+  int               parity_now_low     = 0;
+  int               parity_now_high    = 0;
+  logic [PARITY_DELAY:0] parity_delay  = '0;
+
   function automatic void clear_model();
     foreach (bank_entries[b]) begin
       bank_entries[b].delete();
@@ -519,7 +553,8 @@
       if (reset_low == 4)
         clear_model();
     end else begin
-      if (reset_age == 0)
+      // The reset ends at the second rise after the pin rises.
+      if (reset_age == 1)
         for (int r = 0; r < 4; r++) begin
           copy_pending(r, copy_value[r]);
           copy_pending(r, RESET_VALUE[r]);
@@ -530,6 +565,35 @@
       model_clear = 1'b0;
     end
 
+    // outstanding at the previous rise, from the command that it drove and
+    // the credit sampled at the rise before it. Both counts are zero from
+    // the second rise of a reset until it ends.
+    if (count_clear)
+      outstanding_now = 0;
+    else if (cmd_valid === 1'b1 && !credit_applied)
+      outstanding_now++;
+    else if (cmd_valid !== 1'b1 && credit_applied && outstanding_now > 0)
+      outstanding_now--;
+    outstanding_counts.set(rise_time, outstanding_now, outstanding_now);
+    rise_time      = $realtime;
+    count_clear    = reset_low >= 2 || (reset_low == 0 && reset_age <= 2);
+    credit_applied = credit_taken;
+    credit_taken   = reset_age >= 1 && good_status() && sts_credit === 1'b1;
+
+    // parity_errors at this rise
+    parity_delay = {parity_delay[PARITY_DELAY-1:0], reset_age >= 3 && !good_status()};
+    if (count_clear) begin
+      parity_delay    = '0;
+      parity_now_low  = 0;
+      parity_now_high = 0;
+    end else begin
+      if (reset_age >= 1 && !good_status() && parity_now_high < 'hffff)
+        parity_now_high++;
+      if (parity_delay[PARITY_DELAY] && parity_now_low < 'hffff)
+        parity_now_low++;
+    end
+    parity_counts.set(rise_time, parity_now_low, parity_now_high);
+
     // Status lane
     if (reset_age >= 1) begin
       good = !$isunknown({sts_ready, sts_refresh, sts_credit, sts_parity})
@@ -650,6 +714,19 @@
   bit          out_data_any;
   bit          out_parity_read = 1'b0;
   logic [7:0]  out_parity_high;
+  int          out_count = -1;
+  logic [7:0]  out_count_high;
+  realtime     ring_rise = 0.0;
+  realtime     answer_rise = 0.0;
+  realtime     ring_period = 10.0;
+
+  function automatic int count_of(logic [7:0] address);
+    case (address)
+      8'h10:   return 0;
+      8'h11:   return 1;
+      default: return -1;
+    endcase
+  endfunction
 
   function automatic int register_of(logic [7:0] address);
     case (address)
@@ -661,25 +738,56 @@
     endcase
   endfunction
 
+  // A read may return the count from before a subchannel reset for as
+  // long as its age allows, so the upper bound is kept over the same
+  // window as the lower one.
   function automatic bit parity_read_allowed(int value);
     int low;
-    low = parity_low;
-    foreach (parity_history[i])
-      low = parity_history[i] < low ? parity_history[i] : low;
-    return value >= low && value <= parity_high;
+    int high;
+    low  = parity_low;
+    high = parity_high;
+    foreach (parity_history[i]) begin
+      low  = parity_history[i] < low ? parity_history[i] : low;
+      high = parity_high_history[i] > high ? parity_high_history[i] : high;
+    end
+    return value >= low && value <= high;
+  endfunction
+
+  // Answer of a count read, whose byte 3 the node put out at the rise
+  // before this one
+  function automatic void check_count_read(int field, int value);
+    mcs_count_history counts;
+    realtime          age;
+    string            name;
+    counts = field == 0 ? parity_counts : outstanding_counts;
+    name   = field == 0 ? "parity_errors" : "outstanding";
+    mcs_chan_checker_pkg::count_reads[field]++;
+    if (!counts.allows(value, answer_rise, COUNT_AGE_CYCLES * ring_period)) begin
+      fail($sformatf("%s reads %0d, which the count did not hold in the %0d clk_ring cycles before the answer",
+                     name, value, COUNT_AGE_CYCLES));
+      return;
+    end
+    age = counts.age_of(value, answer_rise) / ring_period;
+    if (age > mcs_chan_checker_pkg::count_age_high[field])
+      mcs_chan_checker_pkg::count_age_high[field] = age;
   endfunction
 
   always @(posedge clk_ring) begin
     int field;
 
     ring_cycle++;
+    answer_rise = ring_rise;
+    if (ring_cycle > 2)
+      ring_period = $realtime - ring_rise;
+    ring_rise = $realtime;
     if (rst_ring_n !== 1'b1) begin
       ring_reset_age = 0;
       foreach (ring_value[r])
         ring_value[r] = RESET_VALUE[r];
     end else
       ring_reset_age++;
-    parity_history[4'(ring_cycle)] = ring_reset_age >= 1 ? parity_low : 0;
+    parity_history[4'(ring_cycle)]      = ring_reset_age >= 1 ? parity_low : 0;
+    parity_high_history[4'(ring_cycle)] = parity_high;
 
     // Node output against the byte taken in the previous cycle
     if (out_check && ring_reset_age > mcs_chan_checker_pkg::RING_LIVE_AGE) begin
@@ -690,9 +798,13 @@
       else if (out_parity_read && byte_count == 0 && !parity_read_allowed(int'({out_parity_high, ring_out_data})))
         fail($sformatf("parity_errors reads %0d, %0d to %0d bad status words were seen",
                        {out_parity_high, ring_out_data}, parity_low, parity_high));
+      if (out_count >= 0 && byte_count == 0 && ring_out_valid === 1'b1)
+        check_count_read(out_count, int'({out_count_high, ring_out_data}));
     end
     if (out_parity_read && byte_count == 3)
       out_parity_high = ring_out_data;
+    if (out_count >= 0 && byte_count == 3)
+      out_count_high = ring_out_data;
 
     // Node input
     out_check          = ring_reset_age >= mcs_chan_checker_pkg::RING_LIVE_AGE;
@@ -700,6 +812,7 @@
     out_data_expected  = ring_in_data;
     out_data_any       = 1'b0;
     out_parity_read    = 1'b0;
+    out_count          = -1;
     if (ring_in_valid !== 1'b1) begin
       byte_count    = 0;
       ring_dropping = 1'b0;
@@ -723,6 +836,7 @@
               out_parity_read = 1'b1;
             else
               out_data_any = 1'b1;
+            out_count = count_of(frame_address);
           end
         end
         default: begin
@@ -733,6 +847,7 @@
             else
               out_data_any = 1'b1;
             out_parity_read = frame_address == 8'h10;
+            out_count       = count_of(frame_address);
           end
           if (frame_target && frame_write && frame_checked) begin
             field = register_of(frame_address);
diff -ruN a/tb/mcs_chan_tb.sv b/tb/mcs_chan_tb.sv
--- a/tb/mcs_chan_tb.sv	2026-12-23 06:19:51.939629429 +0000
+++ b/tb/mcs_chan_tb.sv	2026-12-23 06:41:20.347607203 +0000
@@ -7,6 +7,8 @@
 module mcs_chan_tb;
 
   import mcs_model_pkg::mcs_random;
+  import mcs_model_pkg::COUNT_AGE_CYCLES;
+  import mcs_model_pkg::COUNT_ZERO_CYCLES;
 
   localparam int      BANKS        = 32;
   localparam longint  SATURATION   = 4096;
@@ -209,8 +211,16 @@
   // Ring
   // ================================================================
   logic [31:0] ring_frames [$];
+  realtime     ring_frame_times [$];
   logic [31:0] ring_assembling = '0;
   int          ring_bytes = 0;
+  realtime     ring_rise_time = 0.0;
+  realtime     ring_answer_time = 0.0;
+
+  // The node puts each byte out at a rise, and the receiver takes it at
+  // the falling edge after that rise.
+  always @(posedge clk_ring)
+    ring_rise_time = $realtime;
 
   // Ring register values as the bench last wrote them
   int          ring_hit    = 2;
@@ -228,6 +238,7 @@
       ring_bytes++;
       if (ring_bytes == 4) begin
         ring_frames.push_back(ring_assembling);
+        ring_frame_times.push_back(ring_rise_time);
         ring_bytes = 0;
       end
     end else begin
@@ -255,8 +266,9 @@
     frame = '0;
     for (int k = 0; k < 10 && !found; k++) begin
       if (ring_frames.size() > 0) begin
-        frame = ring_frames.pop_front();
-        found = 1'b1;
+        frame            = ring_frames.pop_front();
+        ring_answer_time = ring_frame_times.pop_front();
+        found            = 1'b1;
       end else
         @(negedge clk_ring);
     end
@@ -279,14 +291,19 @@
       value = int'(back[15:0]);
   endtask
 
-  // Starts at once, so the caller picks the first cycle.
-  task automatic ring_access(input int hop, input bit write, input int address, input int data,
-                             output int value);
-    logic [31:0] frame;
+  function automatic void ring_drop_stray();
     if (ring_frames.size() > 0) begin
       bench_error($sformatf("%0d ring frames arrived that were never sent", ring_frames.size()));
       ring_frames.delete();
+      ring_frame_times.delete();
     end
+  endfunction
+
+  // Starts at once, so the caller picks the first cycle.
+  task automatic ring_access(input int hop, input bit write, input int address, input int data,
+                             output int value);
+    logic [31:0] frame;
+    ring_drop_stray();
     frame = {4'(hop), write, 3'b000, 8'(address), 16'(data)};
     ring_send(frame);
     ring_check(frame, value);
@@ -308,6 +325,21 @@
     endcase
   endtask
 
+  task automatic ring_write_pair(input int address, input int first, input int second);
+    logic [31:0] frames [2];
+    int          unused;
+    frames[0] = {4'd0, 1'b1, 3'b000, 8'(address), 16'(first)};
+    frames[1] = {4'd0, 1'b1, 3'b000, 8'(address), 16'(second)};
+    @(negedge clk_ring);
+    ring_drop_stray();
+    ring_send(frames[0]);
+    ring_send(frames[1]);
+    ring_check(frames[0], unused);
+    ring_check(frames[1], unused);
+    if (address == 'h02)
+      ring_miss = second & 'h1ff;
+  endtask
+
   task automatic ring_expect(input int address, input int expected, input string name);
     int value;
     @(negedge clk_ring);
@@ -335,7 +367,125 @@
   endtask
 
   task automatic ring_wait_copy();
-    repeat (14) @(posedge clk_ring);
+    repeat (12) @(posedge clk_ring);
+  endtask
+
+  // ================================================================
+  // Counts read over the ring
+  // ================================================================
+  // The port checker judges every answer against its count. The reads
+  // here also keep each value with the rise at which its byte 3 left the
+  // node, for the rules that the runs check themselves.
+  localparam int      REG_PARITY_ERRORS = 'h10;
+  localparam int      REG_OUTSTANDING   = 'h11;
+  localparam realtime RING_PERIOD       = 10.0;
+
+  int      count_values [$];
+  realtime count_times [$];
+  realtime lane_fall_time = 0.0;
+  realtime lane_rise_time = 0.0;
+
+  function automatic string count_name(int address);
+    return address == REG_OUTSTANDING ? "outstanding" : "parity_errors";
+  endfunction
+
+  // One read frame after another with no idle cycle between them, from
+  // the current falling edge on
+  task automatic count_read_train(input int address, input int frames);
+    logic [31:0] frame;
+    int          value;
+    ring_drop_stray();
+    count_values.delete();
+    count_times.delete();
+    frame = {4'd0, 1'b0, 3'b000, 8'(address), 16'd0};
+    for (int n = 0; n < frames; n++)
+      ring_send(frame);
+    for (int n = 0; n < frames; n++) begin
+      ring_check(frame, value);
+      count_values.push_back(value);
+      count_times.push_back(ring_answer_time);
+    end
+  endtask
+
+  task automatic count_read(input int address, output int value);
+    @(negedge clk_ring);
+    count_read_train(address, 1);
+    value = count_values[0];
+  endtask
+
+  // Every answer that leaves the node COUNT_ZERO_CYCLES or more after
+  // rst_ch_n fell, and before the given time, reads zero. The caller
+  // gives the rise of the pin, or a later time while the lane stays idle.
+  function automatic void expect_zero_after_fall(int address, realtime ending, string what);
+    int late;
+    late = 0;
+    foreach (count_values[n])
+      if (count_times[n] >= lane_fall_time + COUNT_ZERO_CYCLES * RING_PERIOD && count_times[n] < ending) begin
+        late++;
+        if (count_values[n] != 0)
+          bench_error($sformatf("%s: %s reads %0d %0.1f clk_ring cycles after rst_ch_n fell",
+                                what, count_name(address), count_values[n],
+                                (count_times[n] - lane_fall_time) / RING_PERIOD));
+      end
+    if (late == 0)
+      bench_error($sformatf("%s: no read of %s left the node %0d clk_ring cycles after rst_ch_n fell",
+                            what, count_name(address), COUNT_ZERO_CYCLES));
+  endfunction
+
+  // A lane with no command in flight reads the credits lost since its
+  // last reset. Credits of the last commands return first.
+  task automatic expect_idle_outstanding(string what);
+    int value;
+    count_train_wait();
+    wait_cycles(lane_credit_latency + 4);
+    repeat (COUNT_AGE_CYCLES + 1) @(posedge clk_ring);
+    count_read(REG_OUTSTANDING, value);
+    if (value != lane_credits_lost)
+      bench_error($sformatf("%s: outstanding reads %0d with no command in flight and %0d credits lost",
+                            what, value, lane_credits_lost));
+  endtask
+
+  // Both counts in the first ring cycle after a subchannel reset ends,
+  // which is the second clk_ch rise after the pin rises
+  task automatic count_reads_after_chan_reset();
+    int value;
+    repeat (2) @(posedge clk_ch);
+    count_read(REG_OUTSTANDING, value);
+    count_read(REG_PARITY_ERRORS, value);
+  endtask
+
+  task automatic count_reads_after_core_reset();
+    int value;
+    count_read(REG_OUTSTANDING, value);
+    if (value != ring_credit)
+      bench_error($sformatf("outstanding reads %0d after a core reset with %0d credits held back", value, ring_credit));
+    count_read(REG_PARITY_ERRORS, value);
+  endtask
+
+  // Reads from a second process, so that they go on through a reset that
+  // the run applies meanwhile
+  event count_train_start;
+  int   count_train_address;
+  int   count_train_frames;
+  bit   count_train_done = 1'b1;
+
+  initial
+    forever begin
+      @(count_train_start);
+      @(negedge clk_ring);
+      count_read_train(count_train_address, count_train_frames);
+      count_train_done = 1'b1;
+    end
+
+  task automatic count_train_begin(input int address, input int frames);
+    count_train_address = address;
+    count_train_frames  = frames;
+    count_train_done    = 1'b0;
+    -> count_train_start;
+  endtask
+
+  task automatic count_train_wait();
+    wait (count_train_done);
   endtask
 
   // ================================================================
@@ -641,6 +791,7 @@
   task automatic chan_reset_low();
     @(posedge clk_ch);
     #0.1 rst_ch_n = 1'b0;
+    lane_fall_time = $realtime;
   endtask
 
   // The lane takes the ring's values again when its reset ends.
@@ -650,6 +801,7 @@
     lane_hold_cycles = ring_hold;
     @(posedge clk_ch);
     #0.1 rst_ch_n = 1'b1;
+    lane_rise_time = $realtime;
   endtask
 
   task automatic chan_reset(input int cycles);
@@ -692,6 +844,7 @@
       bench_error($sformatf("hit_cost reads %0d in the first cycle after the ring reset", value));
     ring_expect_all();
     ring_expect('h10, 0, "parity_errors");
+    ring_expect('h11, 0, "outstanding");
     ring_write('h01, hit);
     ring_write('h02, miss);
     ring_write('h03, hold);
@@ -718,6 +871,10 @@
     if (messages < released_sure || messages > released_maybe)
       bench_error($sformatf("%0d return messages for %0d to %0d commands after the last sync word",
                             messages, released_sure, released_maybe));
+    expect_idle_outstanding("end of run");
+    $display("count reads: parity_errors %0d, largest age %0.1f clk_ring cycles; outstanding %0d, largest age %0.1f",
+             mcs_chan_checker_pkg::count_reads[0], mcs_chan_checker_pkg::count_age_high[0],
+             mcs_chan_checker_pkg::count_reads[1], mcs_chan_checker_pkg::count_age_high[1]);
 
     count = bench_errors + lane_errors + int'(mcs_chan_checker_pkg::error_count);
     $display("released %0d commands, %0d return messages, %0d bad status words",
@@ -739,6 +896,98 @@
   end
 
   // ================================================================
+  // Count reads in the runs
+  // ================================================================
+  // Both counts read back to back while the queued traffic lasts
+  task automatic poll_counts(input int requests_left);
+    int reads;
+    int high;
+    reads = 0;
+    high  = 0;
+    while (requests.size() > requests_left) begin
+      @(negedge clk_ring);
+      count_read_train(REG_OUTSTANDING, 6);
+      foreach (count_values[n])
+        high = count_values[n] > high ? count_values[n] : high;
+      reads += 6;
+      @(negedge clk_ring);
+      count_read_train(REG_PARITY_ERRORS, 1);
+    end
+    $display("outstanding read %0d times under traffic, values up to %0d", reads, high);
+    if (high == 0)
+      bench_error("outstanding read zero in every frame under traffic");
+  endtask
+
+  // Fills the lane's credits and holds them back, with bad status words
+  // in the meantime, so that both counts stand above zero
+  task automatic fill_credits();
+    int injected;
+    wait_sent();
+    injected             = lane_parity_injected;
+    lane_parity_permille = 100;
+    lane_credit_stop     = 1'b1;
+    random_traffic(2 * ring_credit, '1, 4, 0, 1, 64);
+    for (int n = 0; n < 400 && lane_commands - lane_credits_returned < ring_credit; n++)
+      @(posedge clk_ch);
+    wait_cycles(40);
+    lane_parity_permille = 0;
+    if (lane_commands - lane_credits_returned != ring_credit || lane_parity_injected == injected)
+      bench_error($sformatf("%0d commands out with credits held back, expected %0d, and %0d bad status words",
+                            lane_commands - lane_credits_returned, ring_credit, lane_parity_injected - injected));
+  endtask
+
+  // A lane reset with every credit out, held 200 ring cycles with the
+  // count read in every frame
+  task automatic held_count_reset(input int address);
+    fill_credits();
+    chan_reset_low();
+    @(negedge clk_ring);
+    count_read_train(address, 50);
+    expect_zero_after_fall(address, $realtime, "lane held in reset with every credit out");
+    lane_credit_stop = 1'b0;
+    chan_reset_high();
+    wait_running();
+  endtask
+
+  // rst_ch_n falls at 16 points of the count copies' handshake. The
+  // handshake runs on through a subchannel reset, and its loop measured
+  // 36 clk_ch cycles in the copy check, so falls spaced a whole number of
+  // loops plus a sixteenth apart step through it. Each reset is the
+  // shortest allowed and meets every credit out, and both counts are read
+  // in the first ring cycle after it ends.
+  localparam int PHASES      = 16;
+  localparam int LOOP_CYCLES = 36;
+  localparam int PHASE_LOOPS = 14;
+
+  task automatic phase_resets();
+    realtime loop;
+    realtime first;
+    realtime fall;
+    realtime offset;
+    loop  = LOOP_CYCLES * period_ns;
+    first = $realtime + PHASE_LOOPS * loop;
+    for (int k = 0; k < PHASES; k++) begin
+      fill_credits();
+      fall = first + k * (PHASE_LOOPS * loop + loop / PHASES);
+      // Keep the pin clear of a clk_ch edge, so that no rise races it.
+      offset = fall - period_ns / 2.0 - period_ns * $floor((fall - period_ns / 2.0) / period_ns);
+      if (offset < 0.05 || offset > period_ns - 0.05)
+        fall += 0.1;
+      if ($realtime >= fall)
+        bench_error($sformatf("phase %0d: the lane was not ready %0.1f ns before its reset", k, $realtime - fall));
+      else
+        #(fall - $realtime);
+      rst_ch_n       = 1'b0;
+      lane_fall_time = $realtime;
+      wait_cycles(3);
+      lane_credit_stop = 1'b0;
+      chan_reset_high();
+      count_reads_after_chan_reset();
+      wait_running();
+    end
+  endtask
+
+  // ================================================================
   // Runs
   // ================================================================
   task automatic run_workload();
@@ -749,6 +998,7 @@
     ret_stall_permille  = 100;
     start_up(2, 20, 6, 8);
     random_traffic(5000, '1, 4, 3, 4, 256);
+    poll_counts(100);
   endtask
 
   task automatic run_release();
@@ -781,8 +1031,10 @@
     random_traffic(1200, '1, 3, 2, 3, 64);
     wait_cycles(400);
 
-    // Alone in mid-traffic, sync word in the first cycle after it
+    // Alone in mid-traffic, sync word and count reads in the first cycle
+    // after it
     chan_reset(6);
+    count_reads_after_chan_reset();
     wait_cycles(60);
 
     // Again while the slice waits for the answer, at the minimum length
@@ -813,6 +1065,13 @@
     lane_bank_hold = '0;
     wait_running();
     random_traffic(300, '1, 4, 1, 4, 32);
+
+    // Held resets with every credit out, one for each count, then the
+    // resets across the copy handshake
+    sync_delay = 3;
+    held_count_reset(REG_OUTSTANDING);
+    held_count_reset(REG_PARITY_ERRORS);
+    phase_resets();
   endtask
 
   task automatic run_reset_ring();
@@ -886,6 +1145,25 @@
     ring_expect_all();
     random_traffic(300, '1, 4, 1, 4, 64);
     ring_pass_through();
+
+    // rst_ring_n held 100 ring cycles under traffic with bad status words,
+    // and a count read in the first frame after it, once for each count.
+    // The lane keeps its copies of the registers.
+    for (int round = 0; round < 2; round++) begin
+      wait_sent();
+      lane_parity_permille = 40;
+      random_traffic(800, '1, 4, 1, 4, 64);
+      wait_cycles(150);
+      ring_reset_low();
+      repeat (99) @(posedge clk_ring);
+      ring_reset_high();
+      count_read_train(round == 0 ? REG_OUTSTANDING : REG_PARITY_ERRORS, 1);
+      ring_hit    = 2;
+      ring_miss   = 20;
+      ring_hold   = 6;
+      ring_credit = 8;
+      lane_parity_permille = 0;
+    end
   endtask
 
   // Frames sent back to back through the end of a ring reset. Frame A
@@ -935,6 +1213,7 @@
         bench_error($sformatf("%0d more ring frames came back from a train through the ring reset than the ring rule lets through",
                               ring_frames.size()));
         ring_frames.delete();
+        ring_frame_times.delete();
       end
       ring_expect_all();
     end
@@ -951,6 +1230,7 @@
     while (requests.size() > 150)
       @(posedge clk_ch);
     core_reset(20);
+    count_train_begin(REG_OUTSTANDING, 3);
     while (slice_state != SLICE_SWEEP)
       @(posedge clk_ch);
     wait_cycles(30);
@@ -963,6 +1243,8 @@
     wait_cycles(250);
     sync_delay = 11;
     core_reset(6);
+    count_train_wait();
+    count_train_begin(REG_PARITY_ERRORS, 3);
     wait_running();
     sync_delay = 3;
     wait_cycles(200);
@@ -983,9 +1265,19 @@
       core_reset(3);
       wait_running();
     end
+
+    // With every credit out the partition's counts stand still through a
+    // core reset, and both are read in the first ring cycle after it.
+    answer_delay = 3;
+    fill_credits();
+    core_reset(8);
+    count_reads_after_core_reset();
+    lane_credit_stop = 1'b0;
+    wait_running();
   endtask
 
   task automatic run_single_credit();
+    int value;
     lane_busy_cycles    = 0;
     lane_credit_latency = 9;
     start_up(2, 20, 6, 1);
@@ -1016,6 +1308,10 @@
     lane_credit_stop = 1'b1;
     random_traffic(100, '1, 4, 0, 1, 32);
     wait_cycles(150);
+    count_read(REG_OUTSTANDING, value);
+    if (value != 15 || lane_commands - lane_credits_returned != 15)
+      bench_error($sformatf("outstanding reads %0d with %0d commands out and credit_init 15",
+                            value, lane_commands - lane_credits_returned));
     lane_credit_stop = 1'b0;
   endtask
 
@@ -1059,6 +1355,17 @@
     ring_write('h01, 15);
     hit_cost_top = 15;
     random_traffic(400, '1, 1, 0, 1, 256);
+
+    // miss_cost written in pairs of back-to-back frames under sustained
+    // row misses. The second write of a pair waits for the copy of the
+    // first, and the messages around it show when its own copy arrives.
+    wait_sent();
+    ret_stall_permille = 0;
+    random_traffic(1000, '1, 1, 0, 1, 256);
+    for (int k = 0; k < 6; k++) begin
+      wait_cycles(100);
+      ring_write_pair('h02, 40 + 70 * k, 75 + 70 * k);
+    end
   endtask
 
   task automatic run_parity();
@@ -1084,10 +1391,17 @@
     if (lane_credits_lost == 0)
       bench_error("no credit was lost with a bad status word");
 
-    // The lane reset restores every credit.
+    // The lane reset restores every credit. Until then outstanding reads
+    // the credits lost, and from COUNT_ZERO_CYCLES after the fall it reads
+    // zero.
     while (outstanding.size() > 0 && lane_credits_lost < 8)
       @(posedge clk_ch);
+    expect_idle_outstanding("credits lost to bad status words");
+    count_train_begin(REG_OUTSTANDING, 12);
+    repeat (12) @(posedge clk_ring);
     chan_reset(5);
+    count_train_wait();
+    expect_zero_after_fall(REG_OUTSTANDING, $realtime, "idle lane reset after credits were lost");
     wait_running();
     lane_credit_latency = 1;
     random_traffic(300, '1, 4, 0, 1, 64);
diff -ruN a/tb/mcs_config_copy_age.sv b/tb/mcs_config_copy_age.sv
--- a/tb/mcs_config_copy_age.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/mcs_config_copy_age.sv	2026-12-23 08:32:02.228062344 +0000
@@ -0,0 +1,152 @@
+// ------------------------------------------------------------------
+// mcs_config_copy_age.sv
+// Age and load checks bound into every configuration copy
+// ------------------------------------------------------------------
+`timescale 1ns/1ps
+
+module mcs_config_copy_age #(
+  parameter int WIDTH = 16
+) (
+  input logic             clk_src,
+  input logic             rst_src_n,
+  input logic             src_update,
+  input logic             src_capture,
+  input logic             clk_dst,
+  input logic             rst_dst_n,
+  input logic             dst_request_sync,
+  input logic             dst_acknowledge,
+  input logic [WIDTH-1:0] dst_data
+);
+
+  // The copy bound in clk_src cycles, counted from the rise at which the
+  // node takes byte 3 of a write and from the end of the destination's
+  // reset. The destination uses a load from its next rise on, so each
+  // load must come before the rise this many cycles after its start.
+  int copy_cycles = 12;
+
+  initial
+    if (!$value$plusargs("copy_cycles=%d", copy_cycles))
+      copy_cycles = 12;
+
+  realtime src_rise     = -1.0;
+  realtime src_period   = 10.0;
+  realtime capture_time = -1.0;
+  realtime starts [$];
+  realtime updates [$];
+  bit      reset_open   = 1'b0;
+  realtime reset_end    = -1.0;
+  real     write_high   = 0.0;
+  real     reset_high   = 0.0;
+  int      writes       = 0;
+  int      reset_ends   = 0;
+  int      faults       = 0;
+  realtime dst_rise     = -1.0;
+  bit      functional   = 1'b1;
+  int      unjudged     = 0;
+  bit      load_last    = 1'b1;
+  logic [WIDTH-1:0] data_last;
+
+  // Source side. src_update is high in the cycle after the node takes
+  // byte 3, and a capture takes the registers from the cycle after it.
+  always @(posedge clk_src) begin
+    if (src_rise >= 0.0)
+      src_period = $realtime - src_rise;
+    if (rst_src_n !== 1'b1) begin
+      starts.delete();
+      updates.delete();
+    end else begin
+      if (src_capture === 1'b1)
+        capture_time = $realtime;
+      if (src_update === 1'b1) begin
+        starts.push_back(src_rise);
+        updates.push_back($realtime);
+      end
+    end
+    src_rise = $realtime;
+  end
+
+  // A write made while the destination is in reset is timed from the
+  // end of that reset.
+  always @(posedge rst_dst_n) begin
+    reset_end  = $realtime;
+    reset_open = 1'b1;
+    foreach (starts[i])
+      if (starts[i] < reset_end)
+        starts[i] = reset_end;
+  end
+
+  function automatic void judge(realtime start, string what, inout real high);
+    real age;
+    if (!functional) begin
+      unjudged++;
+      return;
+    end
+    age = ($realtime - start) / src_period;
+    if (age > high)
+      high = age;
+    if ($realtime >= start + copy_cycles * src_period) begin
+      faults++;
+      $error("%m: copy after %s loaded %0.2f clk_src cycles after it, bound %0d", what, age, copy_cycles);
+    end
+  endfunction
+
+  // dst_data changes only at a load or in reset
+  always @(posedge clk_dst) begin
+    if (!load_last && !$isunknown(data_last) && dst_data !== data_last) begin
+      faults++;
+      $error("%m: dst_data changed at a rise without a load");
+    end
+    data_last = dst_data;
+    load_last = rst_dst_n !== 1'b1 || (dst_request_sync === 1'b1 && dst_acknowledge === 1'b0);
+  end
+
+  // Destination side. The bound holds for the functional clocks, so a
+  // copy started while the destination clock was stopped is timed from
+  // its restart, and none is judged while that clock runs at scan_clk's
+  // rate, below twice the ring's.
+  always @(posedge clk_dst) begin
+    if (dst_rise >= 0.0) begin
+      functional = $realtime - dst_rise < src_period / 2.0;
+      if ($realtime - dst_rise > 2 * src_period) begin
+        foreach (starts[i])
+          if (starts[i] < $realtime)
+            starts[i] = $realtime;
+        if (reset_open && reset_end < $realtime)
+          reset_end = $realtime;
+      end
+    end
+    dst_rise = $realtime;
+    if (rst_dst_n === 1'b1 && dst_request_sync === 1'b1 && dst_acknowledge === 1'b0) begin
+      if (reset_open) begin
+        reset_ends++;
+        judge(reset_end, "the end of a destination reset", reset_high);
+        reset_open = 1'b0;
+      end
+      while (updates.size() > 0 && updates[0] < capture_time) begin
+        writes++;
+        judge(starts[0], "a write", write_high);
+        void'(starts.pop_front());
+        void'(updates.pop_front());
+      end
+    end
+  end
+
+  final
+    $display("COPY %m: largest age %0.2f clk_src cycles over %0d writes and %0.2f over %0d reset ends, bound %0d, %0d loads at scan rate, %0d faults",
+             write_high, writes, reset_high, reset_ends, copy_cycles, unjudged, faults);
+
+endmodule
+
+bind mcs_cfg_cdc mcs_config_copy_age #(
+  .WIDTH (WIDTH)
+) u_config_copy_age (
+  .clk_src          (clk_src),
+  .rst_src_n        (rst_src_n),
+  .src_update       (src_update),
+  .src_capture      (src_capture),
+  .clk_dst          (clk_dst),
+  .rst_dst_n        (rst_dst_n),
+  .dst_request_sync (dst_request_sync),
+  .dst_acknowledge  (dst_acknowledge),
+  .dst_data         (dst_data)
+);
diff -ruN a/tb/mcs_count_copy_check.sv b/tb/mcs_count_copy_check.sv
--- a/tb/mcs_count_copy_check.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/mcs_count_copy_check.sv	2026-12-23 06:56:07.830268645 +0000
@@ -0,0 +1,130 @@
+// ------------------------------------------------------------------
+// mcs_count_copy_check.sv
+// Handshake checks bound into every counter copy
+// ------------------------------------------------------------------
+`timescale 1ns/1ps
+
+module mcs_count_copy_check #(
+  parameter int WIDTH = 16
+) (
+  input logic             clk_src,
+  input logic [WIDTH-1:0] src_count,
+  input logic             src_request,
+  input logic [WIDTH-1:0] src_hold,
+  input logic             clk_dst,
+  input logic             rst_dst_n,
+  input logic             dst_request_sync,
+  input logic             dst_acknowledge,
+  input logic [WIDTH-1:0] dst_count
+);
+
+  // A load in the destination answers the request as its synchronizer
+  // sampled it two rises earlier. src_hold must not have changed since
+  // that request rose. A load followed within this many destination
+  // cycles by the destination's own reset is judged no further, because
+  // the reset clears it before any read can take it.
+  localparam int RESET_SHADOW = 3;
+
+  realtime request_rise  = -1.0;
+  realtime hold_change   = -1.0;
+  realtime sampled_first = -1.0;
+  realtime sampled_last  = -1.0;
+  realtime suspect_time  = -1.0;
+  string   suspect_text;
+  int      suspect_age   = 0;
+  int      loads         = 0;
+  int      faults        = 0;
+  bit      load_last     = 1'b1;
+  logic [WIDTH-1:0] count_last;
+  int      shadowed      = 0;
+
+  // Loop period and the handshake's point at each subchannel reset, taken
+  // where the count drops to zero from two or more at once
+  realtime loop_ns       = 0.0;
+  int      resets        = 0;
+  bit      phase_seen [16];
+  int      last_count    = 0;
+
+  initial
+    foreach (phase_seen[i])
+      phase_seen[i] = 1'b0;
+
+  always @(posedge src_request) begin
+    if (request_rise >= 0.0)
+      loop_ns = $realtime - request_rise;
+    request_rise = $realtime;
+  end
+
+  always @(src_hold)
+    hold_change = $realtime;
+
+  // Destination side. dst_count changes only at a load or in reset.
+  always @(posedge clk_dst) begin
+    if (!load_last && !$isunknown(count_last) && dst_count !== count_last) begin
+      faults++;
+      $error("%m: dst_count changed from %0d to %0d at a rise without a load", count_last, dst_count);
+    end
+    count_last = dst_count;
+    load_last  = rst_dst_n !== 1'b1 || (dst_request_sync === 1'b1 && dst_acknowledge === 1'b0);
+    if (suspect_time >= 0.0) begin
+      if (rst_dst_n !== 1'b1) begin
+        shadowed++;
+        suspect_time = -1.0;
+      end else if (++suspect_age > RESET_SHADOW) begin
+        faults++;
+        $error("%m: %s", suspect_text);
+        suspect_time = -1.0;
+      end
+    end
+    if (rst_dst_n === 1'b1 && dst_request_sync === 1'b1 && dst_acknowledge === 1'b0 && sampled_last >= 0.0) begin
+      loads++;
+      if (hold_change > sampled_last && suspect_time < 0.0) begin
+        suspect_time = $realtime;
+        suspect_age  = 0;
+        suspect_text = $sformatf("held value changed %0.3f ns after the request rose and %0.3f ns before the load at %0.3f ns",
+                                 hold_change - sampled_last, $realtime - hold_change, $realtime);
+      end
+    end
+    sampled_last  = sampled_first;
+    sampled_first = src_request === 1'b1 ? request_rise : -1.0;
+  end
+
+  // Source side
+  always @(posedge clk_src) begin
+    int bin;
+    if (last_count >= 2 && src_count === '0 && loop_ns > 0.0) begin
+      resets++;
+      bin = int'($floor(16.0 * ($realtime - request_rise) / loop_ns)) % 16;
+      phase_seen[bin] = 1'b1;
+      $display("COPY %m: count cleared %0.3f ns after the request rose, loop %0.3f ns, phase %0d of 16, request %b acknowledge %b",
+               $realtime - request_rise, loop_ns, bin, src_request, dst_acknowledge);
+    end
+    last_count = $isunknown(src_count) ? 0 : int'(src_count);
+  end
+
+  final begin
+    int phases;
+    phases = 0;
+    foreach (phase_seen[i])
+      phases += phase_seen[i];
+    $display("COPY %m: %0d loads checked, %0d faults, %0d cleared by a destination reset, %0d resets over %0d of 16 phases",
+             loads, faults, shadowed, resets, phases);
+    if (loads == 0)
+      $error("%m: no load of the counter copy was checked");
+  end
+
+endmodule
+
+bind mcs_count_cdc mcs_count_copy_check #(
+  .WIDTH (WIDTH)
+) u_count_copy_check (
+  .clk_src          (clk_src),
+  .src_count        (src_count),
+  .src_request      (src_request),
+  .src_hold         (src_hold),
+  .clk_dst          (clk_dst),
+  .rst_dst_n        (rst_dst_n),
+  .dst_request_sync (dst_request_sync),
+  .dst_acknowledge  (dst_acknowledge),
+  .dst_count        (dst_count)
+);
diff -ruN a/tb/mcs_top_tb.sv b/tb/mcs_top_tb.sv
--- a/tb/mcs_top_tb.sv	2026-12-23 06:19:51.940282093 +0000
+++ b/tb/mcs_top_tb.sv	2026-12-23 06:29:25.519430434 +0000
@@ -396,6 +396,7 @@
   localparam int REG_HOLD_CYCLES   = 'h03;
   localparam int REG_CREDIT_INIT   = 'h04;
   localparam int REG_PARITY_ERRORS = 'h10;
+  localparam int REG_OUTSTANDING   = 'h11;
   localparam int REG_DISCARD_COUNT = 'h10;
 
   int ring_credit_init [LANES];
@@ -483,6 +484,42 @@
   endtask
 
   // ----------------------------------------------------------------
+  // Copy bound
+  // ----------------------------------------------------------------
+  // A ring write reaches its functional copy within 12 ring cycles of the
+  // rise at which the target node takes byte 3. Node n takes a byte n
+  // rises after node 0 samples it on ring_in.
+  localparam int COPY_CYCLES = 12;
+
+  longint     copy_ring_cycle  = 0;
+  longint     copy_write_taken = 0;
+  int         copy_in_bytes    = 0;
+  logic [3:0] copy_node;
+  bit         copy_write;
+
+  always @(posedge clk_ring) begin
+    copy_ring_cycle++;
+    if (ring_in_valid === 1'b1) begin
+      if (copy_in_bytes == 0) begin
+        copy_node  = ring_in_data[7:4];
+        copy_write = ring_in_data[3];
+      end
+      if (copy_in_bytes == 3 && copy_write && copy_node < RING_NODES
+          && copy_ring_cycle + copy_node > copy_write_taken)
+        copy_write_taken = copy_ring_cycle + copy_node;
+      copy_in_bytes = (copy_in_bytes + 1) % 4;
+    end else
+      copy_in_bytes = 0;
+  end
+
+  // Called at a falling edge, returns at the first one from the rise
+  // COPY_CYCLES after the last write was taken.
+  task automatic wait_copy_write();
+    while (copy_ring_cycle < copy_write_taken + COPY_CYCLES)
+      @(negedge clk_ring);
+  endtask
+
+  // ----------------------------------------------------------------
   // Traffic profile, one per link
   // ----------------------------------------------------------------
   bit          traffic_enable = 1'b0;
@@ -804,7 +841,7 @@
         for (int lane = 0; lane < LANES; lane++)
           block_write(node_of(lane), REG_MISS_COST, STAMP_MISS_COST[lane]);
         block_check("hit_cost and miss_cost");
-        repeat (12) @(negedge clk_ring);
+        wait_copy_write();
       end
       default: ;
     endcase
@@ -834,9 +871,21 @@
     if (backend_commands[lane] - previous != expected)
       fail($sformatf("lane %0d: %0d commands sent with credits held back, expected %0d",
                      lane, backend_commands[lane] - previous, expected));
+    check_outstanding(8'(1 << lane), $sformatf("lane %0d outstanding with credits held back", lane));
     credit_stop[lane] = 1'b0;
   endtask
 
+  // outstanding of the given lanes, once their counts have stood still
+  // for longer than a count read may be old. Each lane's count is its
+  // commands since its last reset less the good credits returned.
+  task automatic check_outstanding(logic [7:0] lanes, string what);
+    repeat (COUNT_AGE_CYCLES + 1) @(negedge clk_ring);
+    for (int lane = 0; lane < LANES; lane++)
+      if (lanes[lane])
+        block_add(node_of(lane), REG_OUTSTANDING, backend_commands[lane] - backend_credits_returned[lane]);
+    block_check(what);
+  endtask
+
   // Every lane at once, each against its own credit_init
   localparam int CREDIT_COUNTS [LANES] = '{1, 3, 6, 7, 2, 10, 11, 14};
 
@@ -864,6 +913,7 @@
       if (backend_commands[lane] - previous[lane] != CREDIT_COUNTS[lane])
         fail($sformatf("lane %0d: %0d commands sent with credits held back, expected %0d",
                        lane, backend_commands[lane] - previous[lane], CREDIT_COUNTS[lane]));
+    check_outstanding(8'hff, "outstanding with credits held back");
     foreach (credit_stop[lane])
       credit_stop[lane] = 1'b0;
   endtask
@@ -1045,7 +1095,7 @@
     for (int lane = 0; lane < LANES; lane++)
       block_write(node_of(lane), REG_HOLD_CYCLES, hold);
     block_check("hold_cycles");
-    repeat (12) @(negedge clk_ring);
+    wait_copy_write();
 
     foreach (bank_hold[lane]) begin
       hold_cycles_now[lane] = hold;
@@ -1164,6 +1214,7 @@
     sent_end = scoreboard.link_sent[0] + scoreboard.link_sent[1];
     $display("FIGURE accepted_per_kcycle %0d", figure(sent_end - sent_start, core_cycle - cycle_start));
     drain(5000);
+    check_outstanding(8'hff, "outstanding of idle lanes after the workload");
   endtask
 
   task automatic run_release();
@@ -1970,6 +2021,7 @@
       block_add(node_of(lane), REG_PARITY_ERRORS, backend_parity_injected[lane]);
     end
     block_check("parity_errors");
+    check_outstanding(8'hff, "outstanding with credits lost to bad status words");
 
     // A subchannel reset gives back the lost credits
     chan_reset_pulse(3);
@@ -2062,7 +2114,7 @@
     for (int node = 0; node < RING_NODES; node++)
       block_write(node, REG_HIT_COST, 1);
     block_check("hit_cost 1");
-    repeat (12) @(negedge clk_ring);
+    wait_copy_write();
 
     foreach (bank_hold[lane])
       bank_hold[lane] = '1;
diff -ruN a/model/mcs_model_pkg.sv b/model/mcs_model_pkg.sv
--- a/model/mcs_model_pkg.sv	2026-12-23 06:19:51.940734221 +0000
+++ b/model/mcs_model_pkg.sv	2026-12-23 06:23:45.356142032 +0000
@@ -113,6 +113,75 @@
   endclass
 
   // ----------------------------------------------------------------
+  // Counts read over the ring
+  // ----------------------------------------------------------------
+  // A partition's count read over the ring is at most this many clk_ring
+  // cycles old when byte 3 of the answer leaves the node, and reads zero
+  // from this many cycles after rst_ch_n falls.
+  localparam int COUNT_AGE_CYCLES  = 15;
+  localparam int COUNT_ZERO_CYCLES = 16;
+
+  // The values that a count took over time, each as a range where the
+  // interface leaves the cycle of a change open. A value read over the
+  // ring must lie in a range that stood at some time within the age.
+  class mcs_count_history;
+    realtime starts [$];
+    int      lows [$];
+    int      highs [$];
+    realtime keep;
+
+    function new(realtime keep);
+      this.keep = keep;
+      starts.push_back(0.0);
+      lows.push_back(0);
+      highs.push_back(0);
+    endfunction
+
+    function void set(realtime now, int low, int high);
+      if (low == lows[$] && high == highs[$])
+        return;
+      starts.push_back(now);
+      lows.push_back(low);
+      highs.push_back(high);
+      while (starts.size() > 2 && starts[1] < now - keep) begin
+        void'(starts.pop_front());
+        void'(lows.pop_front());
+        void'(highs.pop_front());
+      end
+    endfunction
+
+    // A change at the window's first instant still lets the value before
+    // it count, because a count sampled at that rise may be the old one.
+    function bit allows(int value, realtime answer, realtime age);
+      for (int i = starts.size() - 1; i >= 0; i--) begin
+        if (starts[i] > answer)
+          continue;
+        if (value >= lows[i] && value <= highs[i])
+          return 1;
+        if (starts[i] < answer - age)
+          break;
+      end
+      return 0;
+    endfunction
+
+    // Time back from the answer to the last instant at which the count
+    // could hold the value, or -1 if it never did in the history kept
+    function realtime age_of(int value, realtime answer);
+      for (int i = starts.size() - 1; i >= 0; i--) begin
+        if (starts[i] > answer)
+          continue;
+        if (value >= lows[i] && value <= highs[i])
+          return i == starts.size() - 1 || starts[i + 1] > answer ? 0.0 : answer - starts[i + 1];
+      end
+      return -1.0;
+    endfunction
+
+    function int high_now();
+      return highs[$];
+    endfunction
+  endclass
+
+  // ----------------------------------------------------------------
   // Virtual clocks of one slice
   // ----------------------------------------------------------------
   // Times are plain integers counted from the VT at which a run starts

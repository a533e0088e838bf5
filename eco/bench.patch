# ------------------------------------------------------------------
# bench.patch
# Testbench and model part of release 1.2
# ------------------------------------------------------------------

diff -ruN a/tb/mcs_chan_checker.sv b/tb/mcs_chan_checker.sv
--- a/tb/mcs_chan_checker.sv	2026-12-23 05:39:21.631049658 +0000
+++ b/tb/mcs_chan_checker.sv	2026-12-23 05:39:26.552336662 +0000
@@ -66,9 +66,10 @@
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
@@ -519,7 +520,8 @@
       if (reset_low == 4)
         clear_model();
     end else begin
-      if (reset_age == 0)
+      // The reset ends at the second rise after the pin rises.
+      if (reset_age == 1)
         for (int r = 0; r < 4; r++) begin
           copy_pending(r, copy_value[r]);
           copy_pending(r, RESET_VALUE[r]);
diff -ruN a/tb/mcs_chan_tb.sv b/tb/mcs_chan_tb.sv
--- a/tb/mcs_chan_tb.sv	2026-12-23 05:39:21.631120752 +0000
+++ b/tb/mcs_chan_tb.sv	2026-12-23 05:39:26.552597491 +0000
@@ -335,7 +335,7 @@
   endtask
 
   task automatic ring_wait_copy();
-    repeat (14) @(posedge clk_ring);
+    repeat (12) @(posedge clk_ring);
   endtask
 
   // ================================================================
diff -ruN a/tb/mcs_top_tb.sv b/tb/mcs_top_tb.sv
--- a/tb/mcs_top_tb.sv	2026-12-23 05:39:21.631284859 +0000
+++ b/tb/mcs_top_tb.sv	2026-12-23 05:40:18.069147164 +0000
@@ -483,6 +483,42 @@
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
@@ -804,7 +840,7 @@
         for (int lane = 0; lane < LANES; lane++)
           block_write(node_of(lane), REG_MISS_COST, STAMP_MISS_COST[lane]);
         block_check("hit_cost and miss_cost");
-        repeat (12) @(negedge clk_ring);
+        wait_copy_write();
       end
       default: ;
     endcase
@@ -1045,7 +1081,7 @@
     for (int lane = 0; lane < LANES; lane++)
       block_write(node_of(lane), REG_HOLD_CYCLES, hold);
     block_check("hold_cycles");
-    repeat (12) @(negedge clk_ring);
+    wait_copy_write();
 
     foreach (bank_hold[lane]) begin
       hold_cycles_now[lane] = hold;
@@ -2062,7 +2098,7 @@
     for (int node = 0; node < RING_NODES; node++)
       block_write(node, REG_HIT_COST, 1);
     block_check("hit_cost 1");
-    repeat (12) @(negedge clk_ring);
+    wait_copy_write();
 
     foreach (bank_hold[lane])
       bank_hold[lane] = '1;

# ------------------------------------------------------------------
# rtl.patch
# Credit count readback in the partition ring node
# ------------------------------------------------------------------

diff -ruN a/rtl/chan/mcs_chan.sv b/rtl/chan/mcs_chan.sv
--- a/rtl/chan/mcs_chan.sv	2026-12-23 05:30:53.080552430 +0000
+++ b/rtl/chan/mcs_chan.sv	2026-12-23 05:30:53.242272006 +0000
@@ -48,6 +48,7 @@
   // ------------------------------------------------------------------
   logic rst_n;
   logic ring_rst_n;
+  logic ring_ch_rst_n;
 
   mcs_reset_sync u_ch_reset_sync (
     .clk         (clk_ch),
@@ -61,6 +62,15 @@
     .rst_n       (ring_rst_n)
   );
 
+  // Ring reset in the subchannel domain, for the source side of the
+  // count copies. They keep running through a subchannel reset, so that
+  // a lane in reset reads its cleared counts.
+  mcs_reset_sync u_ring_ch_reset_sync (
+    .clk         (clk_ch),
+    .rst_n_async (rst_ring_n),
+    .rst_n       (ring_ch_rst_n)
+  );
+
   // Chains are stitched after placement
   // scan_in is read only by the stitched netlist.
   /* verilator lint_off UNUSEDSIGNAL */
@@ -77,6 +87,7 @@
   logic [7:0]  hold_cycles;
   logic [3:0]  credit_init;
   logic [15:0] parity_errors;
+  logic [4:0]  credit_outstanding;
 
   mcs_chan_ring u_ring (
     .clk_ring       (clk_ring),
@@ -87,7 +98,9 @@
     .ring_out_valid (ring_out_valid),
     .clk_ch         (clk_ch),
     .rst_ch_n       (rst_n),
+    .rst_ring_ch_n  (ring_ch_rst_n),
     .parity_errors  (parity_errors),
+    .outstanding    (credit_outstanding),
     .hit_cost       (hit_cost),
     .miss_cost      (miss_cost),
     .hold_cycles    (hold_cycles),
@@ -292,7 +305,8 @@
     .release_valid    (release_valid),
     .credit_return    (credit_return),
     .credit_init      (credit_init),
-    .credit_available (credit_available)
+    .credit_available (credit_available),
+    .credit_outstanding (credit_outstanding)
   );
 
   // ------------------------------------------------------------------
diff -ruN a/rtl/chan/mcs_chan_credit.sv b/rtl/chan/mcs_chan_credit.sv
--- a/rtl/chan/mcs_chan_credit.sv	2026-12-23 05:30:53.080729803 +0000
+++ b/rtl/chan/mcs_chan_credit.sv	2026-12-23 05:30:53.242011397 +0000
@@ -9,13 +9,16 @@
   input  logic       release_valid,
   input  logic       credit_return,
   input  logic [3:0] credit_init,
-  output logic       credit_available
+  output logic       credit_available,
+  output logic [4:0] credit_outstanding
 );
 
   // Commands sent and not yet returned. The credit count of the back end
   // is credit_init less this, so a change of credit_init acts at once.
   logic [4:0] outstanding;
 
+  assign credit_outstanding = outstanding;
+
   // The pick still in flight is counted against the credit
   assign credit_available = (outstanding + 5'(release_valid)) < {1'b0, credit_init};
 
diff -ruN a/rtl/chan/mcs_chan_ring.sv b/rtl/chan/mcs_chan_ring.sv
--- a/rtl/chan/mcs_chan_ring.sv	2026-12-23 05:30:53.080956388 +0000
+++ b/rtl/chan/mcs_chan_ring.sv	2026-12-23 05:30:53.242455099 +0000
@@ -13,7 +13,9 @@
 
   input  logic        clk_ch,
   input  logic        rst_ch_n,
+  input  logic        rst_ring_ch_n,
   input  logic [15:0] parity_errors,
+  input  logic [4:0]  outstanding,
   output logic [3:0]  hit_cost,
   output logic [8:0]  miss_cost,
   output logic [7:0]  hold_cycles,
@@ -26,6 +28,7 @@
   localparam logic [7:0] ADDRESS_HOLD_CYCLES   = 8'h03;
   localparam logic [7:0] ADDRESS_CREDIT_INIT   = 8'h04;
   localparam logic [7:0] ADDRESS_PARITY_ERRORS = 8'h10;
+  localparam logic [7:0] ADDRESS_OUTSTANDING   = 8'h11;
 
   localparam logic [3:0] RESET_HIT_COST    = 4'd2;
   localparam logic [8:0] RESET_MISS_COST   = 9'd20;
@@ -45,6 +48,7 @@
   logic [7:0]  ring_hold_cycles;
   logic [3:0]  ring_credit_init;
   logic [15:0] ring_parity_errors;
+  logic [4:0]  ring_outstanding;
   logic        config_update;
 
   mcs_ring_node u_node (
@@ -90,6 +94,7 @@
       ADDRESS_HOLD_CYCLES:   reg_rdata = {8'd0, ring_hold_cycles};
       ADDRESS_CREDIT_INIT:   reg_rdata = {12'd0, ring_credit_init};
       ADDRESS_PARITY_ERRORS: reg_rdata = ring_parity_errors;
+      ADDRESS_OUTSTANDING:   reg_rdata = {11'd0, ring_outstanding};
       default:               reg_rdata = 16'd0;
     endcase
   end
@@ -110,15 +115,30 @@
     .dst_data   ({hit_cost, miss_cost, hold_cycles, credit_init})
   );
 
+  // Count copies into the ring domain
+  // Their source side is reset by the ring reset, not by rst_ch_n, so
+  // that the held value changes only at a capture and a subchannel reset
+  // never cuts a handshake.
   mcs_count_cdc #(
     .WIDTH (16)
   ) u_parity_cdc (
     .clk_src   (clk_ch),
-    .rst_src_n (rst_ch_n),
+    .rst_src_n (rst_ring_ch_n),
     .src_count (parity_errors),
     .clk_dst   (clk_ring),
     .rst_dst_n (rst_ring_n),
     .dst_count (ring_parity_errors)
   );
 
+  mcs_count_cdc #(
+    .WIDTH (5)
+  ) u_outstanding_cdc (
+    .clk_src   (clk_ch),
+    .rst_src_n (rst_ring_ch_n),
+    .src_count (outstanding),
+    .clk_dst   (clk_ring),
+    .rst_dst_n (rst_ring_n),
+    .dst_count (ring_outstanding)
+  );
+
 endmodule

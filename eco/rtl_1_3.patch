# ------------------------------------------------------------------
# rtl_1_3.patch
# Release 1.3 mends of the partition and the top
# ------------------------------------------------------------------

diff -ruN a/rtl/chan/mcs_chan.sv b/rtl/chan/mcs_chan.sv
--- a/rtl/chan/mcs_chan.sv	2026-12-24 16:01:13.298824486 +0000
+++ b/rtl/chan/mcs_chan.sv	2026-12-24 16:29:57.879788954 +0000
@@ -64,10 +64,12 @@
 
   // Ring reset in the subchannel domain, for the source side of the
   // count copies. They keep running through a subchannel reset, so that
-  // a lane in reset reads its cleared counts.
+  // a lane in reset reads its cleared counts. The reset is taken after
+  // the ring side's synchronizer, so that the source side enters and
+  // leaves reset only while the ring side can load nothing.
   mcs_reset_sync u_ring_ch_reset_sync (
     .clk         (clk_ch),
-    .rst_n_async (rst_ring_n),
+    .rst_n_async (ring_rst_n),
     .rst_n       (ring_ch_rst_n)
   );
 
@@ -140,21 +142,22 @@
   logic                         proposal_valid;
   logic [4:0]                   proposal_bank;
   logic [IW-1:0]                proposal_index;
-  logic [19:0]                  proposal_finish;
+  logic [20:0]                  proposal_key;
 
   logic                         release_valid;
   logic [4:0]                   release_bank;
   logic [IW-1:0]                release_index;
-  logic [19:0]                  release_key_finish;
   logic [47:0]                  release_command;
   logic [19:0]                  release_finish;
   logic                         batch_next_valid;
   logic [IW-1:0]                batch_next_index;
 
-  logic [BATCH_DEPTH-1:0]       entry_valid;
+  logic [BATCH_DEPTH-1:0]       entry_pending;
   logic [BATCH_DEPTH-1:0]       entry_candidate;
   logic [BATCH_DEPTH-1:0][4:0]  entry_bank;
   logic [BATCH_DEPTH-1:0][19:0] entry_finish;
+  logic [31:0]                  row_open;
+  logic [31:0][16:0]            open_row;
 
   mcs_chan_intake #(
     .DEPTH (BATCH_DEPTH)
@@ -185,14 +188,17 @@
     .proposal_valid   (proposal_valid),
     .proposal_bank    (proposal_bank),
     .proposal_index   (proposal_index),
-    .proposal_finish  (proposal_finish),
+    .proposal_key     (proposal_key),
+    .row_open         (row_open),
+    .open_row         (open_row),
     .release_valid    (release_valid),
+    .release_bank     (release_bank),
     .release_index    (release_index),
     .release_command  (release_command),
     .release_finish   (release_finish),
     .batch_next_valid (batch_next_valid),
     .batch_next_index (batch_next_index),
-    .entry_valid      (entry_valid),
+    .entry_pending    (entry_pending),
     .entry_candidate  (entry_candidate),
     .entry_bank       (entry_bank),
     .entry_finish     (entry_finish)
@@ -223,14 +229,13 @@
     .request_bank    (release_bank),
     .batch_valid     (batch_next_valid),
     .batch_index     (batch_next_index),
-    .batch_finish    (release_key_finish),
     .entry_candidate (entry_candidate),
     .entry_bank      (entry_bank),
     .entry_finish    (entry_finish),
     .proposal_valid  (proposal_valid),
     .proposal_bank   (proposal_bank),
     .proposal_index  (proposal_index),
-    .proposal_finish (proposal_finish),
+    .proposal_key    (proposal_key),
     .result_valid    (result_valid),
     .result_bank     (result_bank),
     .result_found    (result_found),
@@ -254,7 +259,7 @@
     .proposal_valid  (proposal_valid),
     .proposal_bank   (proposal_bank),
     .proposal_index  (proposal_index),
-    .proposal_finish (proposal_finish),
+    .proposal_key    (proposal_key),
     .candidate_valid (candidate_valid),
     .candidate_index (candidate_index),
     .candidate_key   (candidate_key)
@@ -295,8 +300,7 @@
     .pick_bank       (pick_bank),
     .release_valid   (release_valid),
     .release_bank    (release_bank),
-    .release_index   (release_index),
-    .release_key_finish (release_key_finish)
+    .release_index   (release_index)
   );
 
   mcs_chan_credit u_credit (
@@ -344,19 +348,20 @@
     .message_finish    (message_finish),
     .message_occupancy (message_occupancy),
     .message_group     (message_group),
-    .message_thread    (message_thread)
+    .message_thread    (message_thread),
+    .row_open          (row_open),
+    .open_row          (open_row)
   );
 
   // ------------------------------------------------------------------
   // Virtual time and return port
   // ------------------------------------------------------------------
   mcs_chan_vtime #(
-    .DEPTH (BATCH_DEPTH),
-    .IW    (IW)
+    .DEPTH (BATCH_DEPTH)
   ) u_vtime (
     .clk               (clk_ch),
     .rst_n             (rst_n),
-    .entry_valid       (entry_valid),
+    .entry_pending     (entry_pending),
     .entry_finish      (entry_finish),
     .write_valid       (write_valid),
     .write_finish      (write_finish),
diff -ruN a/rtl/chan/mcs_chan_candidate.sv b/rtl/chan/mcs_chan_candidate.sv
--- a/rtl/chan/mcs_chan_candidate.sv	2026-12-24 16:01:13.138838927 +0000
+++ b/rtl/chan/mcs_chan_candidate.sv	2026-12-24 16:29:43.106732428 +0000
@@ -22,7 +22,7 @@
   input  logic                  proposal_valid,
   input  logic [4:0]            proposal_bank,
   input  logic [IW-1:0]         proposal_index,
-  input  logic [19:0]           proposal_finish,
+  input  logic [20:0]           proposal_key,
 
   output logic [31:0]           candidate_valid,
   output logic [31:0][IW-1:0]   candidate_index,
@@ -32,14 +32,12 @@
   import mcs_chan_pkg::*;
 
   logic [31:0] searching;
-  logic [20:0] proposal_key;
   logic [20:0] current_key;
   logic        proposal_wins;
   logic        proposal_take;
 
   // A new row list replaces the bank's candidate when it is earlier.
   // Banks under search take it from the search instead.
-  assign proposal_key = {proposal_finish, 1'b1};
   assign current_key = candidate_key[proposal_bank];
   assign proposal_wins = ~candidate_valid[proposal_bank] | key_earlier(proposal_key, current_key);
   assign proposal_take = proposal_valid & ~searching[proposal_bank] & proposal_wins;
diff -ruN a/rtl/chan/mcs_chan_pkg.sv b/rtl/chan/mcs_chan_pkg.sv
--- a/rtl/chan/mcs_chan_pkg.sv	2026-12-24 16:01:13.139124164 +0000
+++ b/rtl/chan/mcs_chan_pkg.sv	2026-12-24 16:29:43.106938769 +0000
@@ -28,8 +28,8 @@
     return difference[FINISH_BITS-1];
   endfunction
 
-  // A key is the finish time and a low bit that is 0 for a batch member,
-  // so that the open row's batch wins a tie.
+  // A key is the finish time and a low bit that is 0 for a request to the
+  // bank's open row, so that the open row's batch wins a tie.
   function automatic logic key_earlier(
     input logic [KEY_BITS-1:0] a,
     input logic [KEY_BITS-1:0] b
diff -ruN a/rtl/chan/mcs_chan_release.sv b/rtl/chan/mcs_chan_release.sv
--- a/rtl/chan/mcs_chan_release.sv	2026-12-24 16:01:13.139165929 +0000
+++ b/rtl/chan/mcs_chan_release.sv	2026-12-24 16:29:43.107120791 +0000
@@ -20,14 +20,15 @@
   output logic [19:0] message_finish,
   output logic [8:0]  message_occupancy,
   output logic [2:0]  message_group,
-  output logic [7:0]  message_thread
+  output logic [7:0]  message_thread,
+
+  output logic [31:0]       row_open,
+  output logic [31:0][16:0] open_row
 );
 
   import mcs_chan_pkg::*;
 
-  logic [31:0]               row_open;
-  logic [31:0][ROW_BITS-1:0] open_row;
-  logic                      row_hit;
+  logic row_hit;
 
   assign row_hit = row_open[release_bank] & (open_row[release_bank] == release_row);
 
diff -ruN a/rtl/chan/mcs_chan_ring.sv b/rtl/chan/mcs_chan_ring.sv
--- a/rtl/chan/mcs_chan_ring.sv	2026-12-24 16:01:13.299398129 +0000
+++ b/rtl/chan/mcs_chan_ring.sv	2026-12-24 16:29:43.107345238 +0000
@@ -49,7 +49,10 @@
   logic [3:0]  ring_credit_init;
   logic [15:0] ring_parity_errors;
   logic [4:0]  ring_outstanding;
-  logic        config_update;
+  logic        hit_cost_update;
+  logic        miss_cost_update;
+  logic        hold_cycles_update;
+  logic        credit_init_update;
 
   mcs_ring_node u_node (
     .clk       (clk_ring),
@@ -99,20 +102,64 @@
     endcase
   end
 
-  // Copy into the subchannel domain after each write and each subchannel reset
-  assign config_update = reg_write & (reg_addr == ADDRESS_HIT_COST || reg_addr == ADDRESS_MISS_COST || reg_addr == ADDRESS_HOLD_CYCLES || reg_addr == ADDRESS_CREDIT_INIT);
+  // Copies into the subchannel domain
+  // Each register has its own copy, so that a write copies that register
+  // alone and never the reset values of the others.
+  assign hit_cost_update = reg_write & (reg_addr == ADDRESS_HIT_COST);
+  assign miss_cost_update = reg_write & (reg_addr == ADDRESS_MISS_COST);
+  assign hold_cycles_update = reg_write & (reg_addr == ADDRESS_HOLD_CYCLES);
+  assign credit_init_update = reg_write & (reg_addr == ADDRESS_CREDIT_INIT);
 
   mcs_cfg_cdc #(
-    .WIDTH       (25),
-    .RESET_VALUE ({RESET_HIT_COST, RESET_MISS_COST, RESET_HOLD_CYCLES, RESET_CREDIT_INIT})
-  ) u_config_cdc (
+    .WIDTH       (4),
+    .RESET_VALUE (RESET_HIT_COST)
+  ) u_hit_cost_cdc (
     .clk_src    (clk_ring),
     .rst_src_n  (rst_ring_n),
-    .src_data   ({ring_hit_cost, ring_miss_cost, ring_hold_cycles, ring_credit_init}),
-    .src_update (config_update),
+    .src_data   (ring_hit_cost),
+    .src_update (hit_cost_update),
     .clk_dst    (clk_ch),
     .rst_dst_n  (rst_ch_n),
-    .dst_data   ({hit_cost, miss_cost, hold_cycles, credit_init})
+    .dst_data   (hit_cost)
+  );
+
+  mcs_cfg_cdc #(
+    .WIDTH       (9),
+    .RESET_VALUE (RESET_MISS_COST)
+  ) u_miss_cost_cdc (
+    .clk_src    (clk_ring),
+    .rst_src_n  (rst_ring_n),
+    .src_data   (ring_miss_cost),
+    .src_update (miss_cost_update),
+    .clk_dst    (clk_ch),
+    .rst_dst_n  (rst_ch_n),
+    .dst_data   (miss_cost)
+  );
+
+  mcs_cfg_cdc #(
+    .WIDTH       (8),
+    .RESET_VALUE (RESET_HOLD_CYCLES)
+  ) u_hold_cycles_cdc (
+    .clk_src    (clk_ring),
+    .rst_src_n  (rst_ring_n),
+    .src_data   (ring_hold_cycles),
+    .src_update (hold_cycles_update),
+    .clk_dst    (clk_ch),
+    .rst_dst_n  (rst_ch_n),
+    .dst_data   (hold_cycles)
+  );
+
+  mcs_cfg_cdc #(
+    .WIDTH       (4),
+    .RESET_VALUE (RESET_CREDIT_INIT)
+  ) u_credit_init_cdc (
+    .clk_src    (clk_ring),
+    .rst_src_n  (rst_ring_n),
+    .src_data   (ring_credit_init),
+    .src_update (credit_init_update),
+    .clk_dst    (clk_ch),
+    .rst_dst_n  (rst_ch_n),
+    .dst_data   (credit_init)
   );
 
   // Count copies into the ring domain
diff -ruN a/rtl/chan/mcs_chan_scan.sv b/rtl/chan/mcs_chan_scan.sv
--- a/rtl/chan/mcs_chan_scan.sv	2026-12-24 16:01:13.139314351 +0000
+++ b/rtl/chan/mcs_chan_scan.sv	2026-12-24 16:29:43.107584473 +0000
@@ -14,7 +14,6 @@
   input  logic [4:0]             request_bank,
   input  logic                   batch_valid,
   input  logic [IW-1:0]          batch_index,
-  input  logic [19:0]            batch_finish,
 
   input  logic [DEPTH-1:0]       entry_candidate,
   input  logic [DEPTH-1:0][4:0]  entry_bank,
@@ -23,7 +22,7 @@
   input  logic                   proposal_valid,
   input  logic [4:0]             proposal_bank,
   input  logic [IW-1:0]          proposal_index,
-  input  logic [19:0]            proposal_finish,
+  input  logic [20:0]            proposal_key,
 
   output logic                   result_valid,
   output logic [4:0]             result_bank,
@@ -55,9 +54,11 @@
     s1_bank <= request_bank;
     s1_batch_valid <= batch_valid;
     s1_batch_index <= batch_index;
-    s1_batch_finish <= batch_finish;
   end
 
+  // The batch successor competes with its own finish time
+  assign s1_batch_finish = entry_finish[s1_batch_index];
+
   // S1: heads of the bank outside its batch, least finish per group
   logic [PADDED-1:0]             s1_match;
   logic [PADDED-1:0][19:0]       s1_finish;
@@ -155,7 +156,7 @@
   logic [19:0]   s3_tree_finish;
   logic          s3_late_valid;
   logic [IW-1:0] s3_late_index;
-  logic [19:0]   s3_late_finish;
+  logic [20:0]   s3_late_key;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -175,11 +176,12 @@
     s3_tree_finish <= s2_tree_finish;
     s3_late_valid <= proposal_valid & (proposal_bank == s2_bank);
     s3_late_index <= proposal_index;
-    s3_late_finish <= proposal_finish;
+    s3_late_key <= proposal_key;
   end
 
   // S3: batch successor, search result and late proposals
-  // The batch successor has key bit 0 and wins a tie on finish time.
+  // The batch successor has key bit 0 and wins a tie on finish time, as
+  // does a proposal to the open row.
   logic [3:0]           final_valid;
   logic [3:0][20:0]     final_key;
   logic [3:0][IW-1:0]   final_index;
@@ -191,10 +193,10 @@
   assign final_key[1] = {s3_tree_finish, 1'b1};
   assign final_index[1] = s3_tree_index;
   assign final_valid[2] = s3_late_valid;
-  assign final_key[2] = {s3_late_finish, 1'b1};
+  assign final_key[2] = s3_late_key;
   assign final_index[2] = s3_late_index;
   assign final_valid[3] = proposal_valid & (proposal_bank == s3_bank);
-  assign final_key[3] = {proposal_finish, 1'b1};
+  assign final_key[3] = proposal_key;
   assign final_index[3] = proposal_index;
 
   mcs_chan_min_tree #(
diff -ruN a/rtl/chan/mcs_chan_select.sv b/rtl/chan/mcs_chan_select.sv
--- a/rtl/chan/mcs_chan_select.sv	2026-12-24 16:01:13.139365249 +0000
+++ b/rtl/chan/mcs_chan_select.sv	2026-12-24 16:29:43.107859563 +0000
@@ -21,8 +21,7 @@
 
   output logic                release_valid,
   output logic [4:0]          release_bank,
-  output logic [IW-1:0]       release_index,
-  output logic [19:0]         release_key_finish
+  output logic [IW-1:0]       release_index
 );
 
   import mcs_chan_pkg::*;
@@ -117,7 +116,7 @@
   logic [7:0][20:0]           offer_key;
   logic [7:0][4+IW:0]         offer_data;
   logic                       choice_valid;
-  // The tie bit of the chosen key is not needed after R3
+  // The chosen key is not needed after R3
   /* verilator lint_off UNUSEDSIGNAL */
   logic [20:0]                choice_key;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -160,7 +159,6 @@
   always_ff @(posedge clk) begin
     release_bank <= choice_data[4+IW:IW];
     release_index <= choice_data[IW-1:0];
-    release_key_finish <= choice_key[20:1];
   end
 
 endmodule
diff -ruN a/rtl/chan/mcs_chan_table.sv b/rtl/chan/mcs_chan_table.sv
--- a/rtl/chan/mcs_chan_table.sv	2026-12-24 16:01:13.184774587 +0000
+++ b/rtl/chan/mcs_chan_table.sv	2026-12-24 16:29:43.108096614 +0000
@@ -18,16 +18,20 @@
   output logic                  proposal_valid,
   output logic [4:0]            proposal_bank,
   output logic [IW-1:0]         proposal_index,
-  output logic [19:0]           proposal_finish,
+  output logic [20:0]           proposal_key,
+
+  input  logic [31:0]           row_open,
+  input  logic [31:0][16:0]     open_row,
 
   input  logic                  release_valid,
+  input  logic [4:0]            release_bank,
   input  logic [IW-1:0]         release_index,
   output logic [47:0]           release_command,
   output logic [19:0]           release_finish,
   output logic                  batch_next_valid,
   output logic [IW-1:0]         batch_next_index,
 
-  output logic [DEPTH-1:0]      entry_valid,
+  output logic [DEPTH-1:0]      entry_pending,
   output logic [DEPTH-1:0]      entry_candidate,
   output logic [DEPTH-1:0][4:0] entry_bank,
   output logic [DEPTH-1:0][19:0] entry_finish
@@ -53,11 +57,13 @@
   logic [DEPTH-1:0]           release_select;
   logic                       link_released;
   logic                       new_head;
+  logic [4:0]                 write_bank;
+  logic [16:0]                write_row;
+  logic                       write_open;
 
   logic [IW-1:0]              release_successor;
   logic                       release_tail;
   logic                       release_in_batch;
-  logic                       successor_in_batch;
   logic                       close;
   logic [DEPTH-1:0]           close_bank;
   logic [DEPTH-1:0]           close_row;
@@ -99,13 +105,16 @@
   assign release_successor = successor[release_index];
   assign release_tail = tail[release_index];
   assign release_in_batch = in_batch[release_index];
-  assign successor_in_batch = in_batch[release_successor];
 
   // A release outside the batch closes a new batch on its row
   assign close = release_valid & ~release_in_batch;
 
-  assign batch_next_valid = release_valid & ~release_tail & (~release_in_batch | successor_in_batch);
-  assign batch_next_index = release_successor;
+  // Next request of the released row
+  // It is on the open row, so it goes to the search as the batch successor
+  // with the tie bit 0. So does a request that came after the batch closed,
+  // or that joins the released tail in this cycle.
+  assign batch_next_valid = release_valid & (~release_tail | link_released);
+  assign batch_next_index = link_released ? write_index : release_successor;
 
   // Entry state
   always_ff @(posedge clk) begin
@@ -170,11 +179,18 @@
     assign entry_bank[entry] = command[entry][COMMAND_BANK_MSB:COMMAND_BANK_LSB];
   end
 
-  assign entry_valid = valid;
+  assign entry_pending = valid & ~release_select;
   assign entry_candidate = valid & head & ~in_batch;
   assign entry_finish = finish;
 
   // New row list, offered to its bank
+  // A list to the bank's open row takes the tie bit 0. A release of the
+  // bank in this cycle opens another row, because a request to the
+  // released row would have joined its list.
+  assign write_bank = write_command[COMMAND_BANK_MSB:COMMAND_BANK_LSB];
+  assign write_row = write_command[COMMAND_ROW_MSB:COMMAND_ROW_LSB];
+  assign write_open = row_open[write_bank] & (open_row[write_bank] == write_row) & ~(release_valid & (release_bank == write_bank));
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       proposal_valid <= 1'b0;
@@ -184,9 +200,9 @@
   end
 
   always_ff @(posedge clk) begin
-    proposal_bank <= write_command[COMMAND_BANK_MSB:COMMAND_BANK_LSB];
+    proposal_bank <= write_bank;
     proposal_index <= write_index;
-    proposal_finish <= write_finish;
+    proposal_key <= {write_finish, ~write_open};
   end
 
   // Gate-level runs start every register at random, so the checks wait
diff -ruN a/rtl/chan/mcs_chan_vtime.sv b/rtl/chan/mcs_chan_vtime.sv
--- a/rtl/chan/mcs_chan_vtime.sv	2026-12-24 16:01:13.187157006 +0000
+++ b/rtl/chan/mcs_chan_vtime.sv	2026-12-24 16:29:43.108436130 +0000
@@ -4,13 +4,12 @@
 // ------------------------------------------------------------------
 
 module mcs_chan_vtime #(
-  parameter int DEPTH = 48,
-  parameter int IW    = $clog2(DEPTH)
+  parameter int DEPTH = 48
 ) (
   input  logic                   clk,
   input  logic                   rst_n,
 
-  input  logic [DEPTH-1:0]       entry_valid,
+  input  logic [DEPTH-1:0]       entry_pending,
   input  logic [DEPTH-1:0][19:0] entry_finish,
   input  logic                   write_valid,
   input  logic [19:0]            write_finish,
@@ -24,100 +23,132 @@
 
   import mcs_chan_pkg::*;
 
-  localparam logic [19:0] WINDOW = 20'd4095;
+  localparam logic [19:0] WINDOW     = 20'd4095;
+  localparam int          GROUP_SIZE = 8;
+  localparam int          GROUPS     = (DEPTH + GROUP_SIZE - 1) / GROUP_SIZE;
+  localparam int          PADDED     = GROUPS * GROUP_SIZE;
 
   // Least pending finish time
-  // The entries are read one per cycle. The bound is never above the true
-  // least pending finish time, because arrivals are merged at once and
-  // releases only raise the true value.
-  logic [IW-1:0] position;
-  logic          pass_end;
-  logic          pass_valid;
-  logic [19:0]   pass_finish;
-  logic          pass_merge_valid;
-  logic [19:0]   pass_merge_finish;
-  logic          pass_next_valid;
-  logic [19:0]   pass_next_finish;
-  logic          bound_valid;
-  logic [19:0]   bound_finish;
-  logic          entry_read_valid;
-  logic [19:0]   entry_read_finish;
-
-  assign pass_end = position == IW'(DEPTH - 1);
-  assign entry_read_valid = entry_valid[position];
-  assign entry_read_finish = entry_finish[position];
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      position <= '0;
-    end else if (pass_end) begin
-      position <= '0;
-    end else begin
-      position <= position + 1'b1;
-    end
-  end
-
-  always_comb begin
-    pass_merge_valid = pass_valid;
-    pass_merge_finish = pass_finish;
-    if (entry_read_valid && (!pass_valid || finish_earlier(entry_read_finish, pass_finish))) begin
-      pass_merge_valid = 1'b1;
-      pass_merge_finish = entry_read_finish;
+  // The group minima are taken over the entries still pending after this
+  // cycle's release and registered. A request written in this cycle is
+  // not yet in the table, so it is held beside them for one cycle.
+  logic [PADDED-1:0]       leaf_valid;
+  logic [PADDED-1:0][19:0] leaf_finish;
+  logic [GROUPS-1:0]       group_valid_next;
+  logic [GROUPS-1:0][19:0] group_finish_next;
+  logic [GROUPS-1:0]       group_valid;
+  logic [GROUPS-1:0][19:0] group_finish;
+  logic                    arrival_valid;
+  logic [19:0]             arrival_finish;
+  logic [GROUPS:0]         least_valid;
+  logic [GROUPS:0][19:0]   least_finish;
+  logic [19:0]             least_pending;
+
+  for (genvar entry = 0; entry < PADDED; entry++) begin : g_leaf
+    if (entry < DEPTH) begin : g_used
+      assign leaf_valid[entry] = entry_pending[entry];
+      assign leaf_finish[entry] = entry_finish[entry];
+    end else begin : g_pad
+      assign leaf_valid[entry] = 1'b0;
+      assign leaf_finish[entry] = '0;
     end
   end
 
-  always_comb begin
-    pass_next_valid = pass_merge_valid;
-    pass_next_finish = pass_merge_finish;
-    if (write_valid && (!pass_merge_valid || finish_earlier(write_finish, pass_merge_finish))) begin
-      pass_next_valid = 1'b1;
-      pass_next_finish = write_finish;
-    end
+  // Only the least finish time is needed, not its entry
+  /* verilator lint_off PINCONNECTEMPTY */
+  for (genvar group = 0; group < GROUPS; group++) begin : g_group
+    mcs_chan_min_tree #(
+      .COUNT     (GROUP_SIZE),
+      .KEY_BITS  (20),
+      .DATA_BITS (1)
+    ) u_tree (
+      .in_valid  (leaf_valid[group*GROUP_SIZE +: GROUP_SIZE]),
+      .in_key    (leaf_finish[group*GROUP_SIZE +: GROUP_SIZE]),
+      .in_data   ('0),
+      .out_valid (group_valid_next[group]),
+      .out_key   (group_finish_next[group]),
+      .out_data  ()
+    );
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n || pass_end) begin
-      pass_valid <= 1'b0;
+    if (!rst_n) begin
+      group_valid <= '0;
+      arrival_valid <= 1'b0;
     end else begin
-      pass_valid <= pass_next_valid;
+      group_valid <= group_valid_next;
+      arrival_valid <= write_valid;
     end
   end
 
   always_ff @(posedge clk) begin
-    pass_finish <= pass_next_finish;
+    group_finish <= group_finish_next;
+    arrival_finish <= write_finish;
   end
 
+  assign least_valid = {arrival_valid, group_valid};
+  assign least_finish = {arrival_finish, group_finish};
+
+  mcs_chan_min_tree #(
+    .COUNT     (GROUPS + 1),
+    .KEY_BITS  (20),
+    .DATA_BITS (1)
+  ) u_least_tree (
+    .in_valid  (least_valid),
+    .in_key    (least_finish),
+    .in_data   ('0),
+    .out_valid (),
+    .out_key   (least_pending),
+    .out_data  ()
+  );
+  /* verilator lint_on PINCONNECTEMPTY */
+
+  // Largest released finish time
+  logic        top_raise;
+  logic [19:0] released_top;
+  logic [19:0] released_top_next;
+
+  assign top_raise = message_valid & finish_earlier(released_top, message_finish);
+  assign released_top_next = top_raise ? message_finish : released_top;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      bound_valid <= 1'b0;
-    end else if (pass_end) begin
-      bound_valid <= pass_next_valid;
-      bound_finish <= pass_next_finish;
-    end else if (write_valid && (!bound_valid || finish_earlier(write_finish, bound_finish))) begin
-      bound_valid <= 1'b1;
-      bound_finish <= write_finish;
+      released_top <= '0;
+    end else begin
+      released_top <= released_top_next;
     end
   end
 
   // Virtual time
-  // The largest released finish time, held to at most WINDOW above the bound
-  logic [19:0] limit;
-  logic [19:0] raised;
-  logic [19:0] virtual_time_next;
-
-  assign limit = bound_finish + WINDOW;
-
-  always_comb begin
-    raised = virtual_time;
-    if (message_valid && finish_earlier(virtual_time, message_finish)) begin
-      raised = message_finish;
-    end
-  end
+  // The largest released finish time, held to at most WINDOW above the
+  // least pending finish time, and never lowered. The hold and the rise
+  // are decided on every tree input against bounds less WINDOW, beside
+  // the tree, so that only the held value waits for the tree.
+  logic [19:0]       hold_bound;
+  logic [19:0]       rise_bound;
+  logic [GROUPS:0]   input_holds;
+  logic [GROUPS:0]   input_stops_rise;
+  logic              hold;
+  logic              rise;
+  logic [19:0]       limit;
+  logic [19:0]       virtual_time_next;
+
+  assign hold_bound = top_raise ? message_finish - WINDOW : released_top - WINDOW;
+  assign rise_bound = virtual_time - WINDOW;
+
+  for (genvar source = 0; source <= GROUPS; source++) begin : g_bound
+    assign input_holds[source] = least_valid[source] & finish_earlier(least_finish[source], hold_bound);
+    assign input_stops_rise[source] = least_valid[source] & ~finish_earlier(rise_bound, least_finish[source]);
+  end
+
+  assign hold = |input_holds;
+  assign rise = ~|input_stops_rise;
+  assign limit = least_pending + WINDOW;
 
   always_comb begin
-    virtual_time_next = raised;
-    if (bound_valid && finish_earlier(limit, raised)) begin
-      virtual_time_next = finish_earlier(virtual_time, limit) ? limit : virtual_time;
+    virtual_time_next = released_top_next;
+    if (hold) begin
+      virtual_time_next = rise ? limit : virtual_time;
     end
   end
 
diff -ruN a/rtl/top/mcs_top_regs.sv b/rtl/top/mcs_top_regs.sv
--- a/rtl/top/mcs_top_regs.sv	2026-12-24 16:01:13.280578077 +0000
+++ b/rtl/top/mcs_top_regs.sv	2026-12-24 16:29:43.110783747 +0000
@@ -82,6 +82,17 @@
   logic [15:0] discard_count [8];
   logic [15:0] discard_copy [8];
   logic [16:0] discard_sum [8];
+  logic        ring_core_rst_n;
+
+  // The core side of the copies is reset by the ring reset, so that a
+  // core reset never cuts a handshake and the held value changes only at
+  // a capture. The synchronized ring reset is taken, so that the core side
+  // enters and leaves reset only while the ring side can load nothing.
+  mcs_reset_sync u_ring_core_reset_sync (
+    .clk         (clk_core),
+    .rst_n_async (ring_rst_n),
+    .rst_n       (ring_core_rst_n)
+  );
 
   // A dispatched request and the words cleared from a queue can be
   // counted in one cycle.
@@ -100,7 +111,7 @@
 
     mcs_count_cdc #(.WIDTH(16)) u_discard_cdc (
       .clk_src   (clk_core),
-      .rst_src_n (core_rst_n),
+      .rst_src_n (ring_core_rst_n),
       .src_count (discard_count[i]),
       .clk_dst   (clk_ring),
       .rst_dst_n (ring_rst_n),

// ------------------------------------------------------------------
// mcs_chan.sv
// Subchannel partition of Velan-MCS
// ------------------------------------------------------------------

module mcs_chan #(
  parameter int BATCH_DEPTH = 32
) (
  input  logic        clk_ch,
  input  logic        rst_ch_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  output logic        clk_fwd,
  output logic [47:0] cmd_data,
  output logic        cmd_valid,
  output logic        cmd_parity,

  input  logic [31:0] sts_ready,
  input  logic        sts_refresh,
  input  logic        sts_credit,
  input  logic        sts_parity,

  input  logic        q_valid,
  input  logic [63:0] q_data,
  output logic        q_ready,

  output logic        ret_valid,
  output logic [35:0] ret_data,
  input  logic        ret_ready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  import mcs_chan_pkg::*;

  localparam int IW = $clog2(BATCH_DEPTH);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  logic rst_n;
  logic ring_rst_n;

  mcs_reset_sync u_ch_reset_sync (
    .clk         (clk_ch),
    .rst_n_async (rst_ch_n),
    .rst_n       (rst_n)
  );

  mcs_reset_sync u_ring_reset_sync (
    .clk         (clk_ring),
    .rst_n_async (rst_ring_n),
    .rst_n       (ring_rst_n)
  );

  // Chains are stitched after placement
  // scan_in is read only by the stitched netlist.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_in_unused = scan_in;
  assign scan_out = 4'd0;

  // ------------------------------------------------------------------
  // Ring registers
  // ------------------------------------------------------------------
  logic [3:0]  hit_cost;
  logic [8:0]  miss_cost;
  logic [7:0]  hold_cycles;
  logic [3:0]  credit_init;
  logic [15:0] parity_errors;

  mcs_chan_ring u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .clk_ch         (clk_ch),
    .rst_ch_n       (rst_n),
    .parity_errors  (parity_errors),
    .hit_cost       (hit_cost),
    .miss_cost      (miss_cost),
    .hold_cycles    (hold_cycles),
    .credit_init    (credit_init)
  );

  // ------------------------------------------------------------------
  // R1 status lane
  // ------------------------------------------------------------------
  logic [31:0] bank_ready;
  logic [31:0] bank_not_ready;
  logic        credit_return;

  mcs_chan_status u_status (
    .clk            (clk_ch),
    .rst_n          (rst_n),
    .sts_ready      (sts_ready),
    .sts_refresh    (sts_refresh),
    .sts_credit     (sts_credit),
    .sts_parity     (sts_parity),
    .bank_ready     (bank_ready),
    .bank_not_ready (bank_not_ready),
    .credit_return  (credit_return),
    .parity_errors  (parity_errors)
  );

  // ------------------------------------------------------------------
  // Queue port and batch table
  // ------------------------------------------------------------------
  logic                         write_valid;
  logic [47:0]                  write_command;
  logic [19:0]                  write_finish;
  logic                         sync_request;
  logic [19:0]                  virtual_time;
  logic [14:0]                  message_time;

  logic                         proposal_valid;
  logic [4:0]                   proposal_bank;
  logic [IW-1:0]                proposal_index;
  logic [19:0]                  proposal_finish;

  logic                         release_valid;
  logic [4:0]                   release_bank;
  logic [IW-1:0]                release_index;
  logic [19:0]                  release_key_finish;
  logic [47:0]                  release_command;
  logic [19:0]                  release_finish;
  logic                         batch_next_valid;
  logic [IW-1:0]                batch_next_index;

  logic [BATCH_DEPTH-1:0]       entry_valid;
  logic [BATCH_DEPTH-1:0]       entry_candidate;
  logic [BATCH_DEPTH-1:0][4:0]  entry_bank;
  logic [BATCH_DEPTH-1:0][19:0] entry_finish;

  mcs_chan_intake #(
    .DEPTH (BATCH_DEPTH)
  ) u_intake (
    .clk           (clk_ch),
    .rst_n         (rst_n),
    .q_valid       (q_valid),
    .q_data        (q_data),
    .q_ready       (q_ready),
    .virtual_time  (virtual_time),
    .release_valid (release_valid),
    .write_valid   (write_valid),
    .write_command (write_command),
    .write_finish  (write_finish),
    .sync_request  (sync_request)
  );

  mcs_chan_table #(
    .DEPTH (BATCH_DEPTH),
    .IW    (IW)
  ) u_table (
    .clk              (clk_ch),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      (write_valid),
    .write_command    (write_command),
    .write_finish     (write_finish),
    .proposal_valid   (proposal_valid),
    .proposal_bank    (proposal_bank),
    .proposal_index   (proposal_index),
    .proposal_finish  (proposal_finish),
    .release_valid    (release_valid),
    .release_index    (release_index),
    .release_command  (release_command),
    .release_finish   (release_finish),
    .batch_next_valid (batch_next_valid),
    .batch_next_index (batch_next_index),
    .entry_valid      (entry_valid),
    .entry_candidate  (entry_candidate),
    .entry_bank       (entry_bank),
    .entry_finish     (entry_finish)
  );

  // ------------------------------------------------------------------
  // Bank candidates
  // ------------------------------------------------------------------
  logic                 pick_valid;
  logic [4:0]           pick_bank;
  logic                 result_valid;
  logic [4:0]           result_bank;
  logic                 result_found;
  logic [IW-1:0]        result_index;
  logic [20:0]          result_key;
  logic [31:0]          candidate_valid;
  logic [31:0][IW-1:0]  candidate_index;
  logic [31:0][20:0]    candidate_key;
  logic [31:0]          busy;

  mcs_chan_scan #(
    .DEPTH (BATCH_DEPTH),
    .IW    (IW)
  ) u_scan (
    .clk             (clk_ch),
    .rst_n           (rst_n),
    .request_valid   (release_valid),
    .request_bank    (release_bank),
    .batch_valid     (batch_next_valid),
    .batch_index     (batch_next_index),
    .batch_finish    (release_key_finish),
    .entry_candidate (entry_candidate),
    .entry_bank      (entry_bank),
    .entry_finish    (entry_finish),
    .proposal_valid  (proposal_valid),
    .proposal_bank   (proposal_bank),
    .proposal_index  (proposal_index),
    .proposal_finish (proposal_finish),
    .result_valid    (result_valid),
    .result_bank     (result_bank),
    .result_found    (result_found),
    .result_index    (result_index),
    .result_key      (result_key)
  );

  mcs_chan_candidate #(
    .IW (IW)
  ) u_candidate (
    .clk             (clk_ch),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pick_valid      (pick_valid),
    .pick_bank       (pick_bank),
    .result_valid    (result_valid),
    .result_bank     (result_bank),
    .result_found    (result_found),
    .result_index    (result_index),
    .result_key      (result_key),
    .proposal_valid  (proposal_valid),
    .proposal_bank   (proposal_bank),
    .proposal_index  (proposal_index),
    .proposal_finish (proposal_finish),
    .candidate_valid (candidate_valid),
    .candidate_index (candidate_index),
    .candidate_key   (candidate_key)
  );

  mcs_chan_busy u_busy (
    .clk            (clk_ch),
    .rst_n          (rst_n),
    .pick_valid     (pick_valid),
    .pick_bank      (pick_bank),
    .hold_cycles    (hold_cycles),
    .bank_not_ready (bank_not_ready),
    .busy           (busy)
  );

  // ------------------------------------------------------------------
  // R2 and R3 release select
  // ------------------------------------------------------------------
  logic credit_available;
  logic space_available;
  logic sync_hold;
  logic pick_allowed;

  assign pick_allowed = credit_available & space_available & ~sync_hold;

  mcs_chan_select #(
    .IW (IW)
  ) u_select (
    .clk             (clk_ch),
    .rst_n           (rst_n),
    .bank_ready      (bank_ready),
    .busy            (busy),
    .candidate_valid (candidate_valid),
    .candidate_index (candidate_index),
    .candidate_key   (candidate_key),
    .pick_allowed    (pick_allowed),
    .pick_valid      (pick_valid),
    .pick_bank       (pick_bank),
    .release_valid   (release_valid),
    .release_bank    (release_bank),
    .release_index   (release_index),
    .release_key_finish (release_key_finish)
  );

  mcs_chan_credit u_credit (
    .clk              (clk_ch),
    .rst_n            (rst_n),
    .release_valid    (release_valid),
    .credit_return    (credit_return),
    .credit_init      (credit_init),
    .credit_available (credit_available)
  );

  // ------------------------------------------------------------------
  // R4 entry read and R5 command lane
  // ------------------------------------------------------------------
  logic        message_valid;
  logic [19:0] message_finish;
  logic [8:0]  message_occupancy;
  logic [2:0]  message_group;
  logic [7:0]  message_thread;

  mcs_chan_lane u_lane (
    .clk             (clk_ch),
    .rst_n           (rst_n),
    .release_valid   (release_valid),
    .release_command (release_command),
    .clk_fwd         (clk_fwd),
    .cmd_data        (cmd_data),
    .cmd_valid       (cmd_valid),
    .cmd_parity      (cmd_parity)
  );

  mcs_chan_release u_release (
    .clk               (clk_ch),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .release_valid     (release_valid),
    .release_bank      (release_bank),
    .release_row       (release_command[COMMAND_ROW_MSB:COMMAND_ROW_LSB]),
    .release_thread    (release_command[THREAD_MSB:THREAD_LSB]),
    .release_finish    (release_finish),
    .hit_cost          (hit_cost),
    .miss_cost         (miss_cost),
    .message_valid     (message_valid),
    .message_finish    (message_finish),
    .message_occupancy (message_occupancy),
    .message_group     (message_group),
    .message_thread    (message_thread)
  );

  // ------------------------------------------------------------------
  // Virtual time and return port
  // ------------------------------------------------------------------
  mcs_chan_vtime #(
    .DEPTH (BATCH_DEPTH),
    .IW    (IW)
  ) u_vtime (
    .clk               (clk_ch),
    .rst_n             (rst_n),
    .entry_valid       (entry_valid),
    .entry_finish      (entry_finish),
    .write_valid       (write_valid),
    .write_finish      (write_finish),
    .message_valid     (message_valid),
    .message_finish    (message_finish),
    .virtual_time      (virtual_time),
    .message_time      (message_time)
  );

  mcs_chan_return u_return (
    .clk               (clk_ch),
    .rst_n             (rst_n),
    .message_valid     (message_valid),
    .message_occupancy (message_occupancy),
    .message_group     (message_group),
    .message_thread    (message_thread),
    .virtual_time      (virtual_time[14:0]),
    .message_time      (message_time),
    .release_valid     (release_valid),
    .sync_request      (sync_request),
    .space_available   (space_available),
    .sync_hold         (sync_hold),
    .ret_valid         (ret_valid),
    .ret_data          (ret_data),
    .ret_ready         (ret_ready)
  );

endmodule

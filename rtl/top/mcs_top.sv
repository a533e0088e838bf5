// ------------------------------------------------------------------
// mcs_top.sv
// Velan-MCS top level
// ------------------------------------------------------------------

module mcs_top (
  // Request links
  // Bits [5:0] and [127:65] of a request are not used.
  input  logic         link0_req_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] link0_req_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         link0_credit,
  input  logic         link1_req_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] link1_req_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         link1_credit,

  // Lane 0
  output logic [47:0]  cmd0_data,
  output logic         cmd0_valid,
  output logic         cmd0_parity,
  output logic         clk_fwd0,
  input  logic         clk_ch0,
  input  logic         rst_ch0_n,
  input  logic [31:0]  sts0_ready,
  input  logic         sts0_refresh,
  input  logic         sts0_credit,
  input  logic         sts0_parity,

  // Lane 1
  output logic [47:0]  cmd1_data,
  output logic         cmd1_valid,
  output logic         cmd1_parity,
  output logic         clk_fwd1,
  input  logic         clk_ch1,
  input  logic         rst_ch1_n,
  input  logic [31:0]  sts1_ready,
  input  logic         sts1_refresh,
  input  logic         sts1_credit,
  input  logic         sts1_parity,

  // Lane 2
  output logic [47:0]  cmd2_data,
  output logic         cmd2_valid,
  output logic         cmd2_parity,
  output logic         clk_fwd2,
  input  logic         clk_ch2,
  input  logic         rst_ch2_n,
  input  logic [31:0]  sts2_ready,
  input  logic         sts2_refresh,
  input  logic         sts2_credit,
  input  logic         sts2_parity,

  // Lane 3
  output logic [47:0]  cmd3_data,
  output logic         cmd3_valid,
  output logic         cmd3_parity,
  output logic         clk_fwd3,
  input  logic         clk_ch3,
  input  logic         rst_ch3_n,
  input  logic [31:0]  sts3_ready,
  input  logic         sts3_refresh,
  input  logic         sts3_credit,
  input  logic         sts3_parity,

  // Lane 4
  output logic [47:0]  cmd4_data,
  output logic         cmd4_valid,
  output logic         cmd4_parity,
  output logic         clk_fwd4,
  input  logic         clk_ch4,
  input  logic         rst_ch4_n,
  input  logic [31:0]  sts4_ready,
  input  logic         sts4_refresh,
  input  logic         sts4_credit,
  input  logic         sts4_parity,

  // Lane 5
  output logic [47:0]  cmd5_data,
  output logic         cmd5_valid,
  output logic         cmd5_parity,
  output logic         clk_fwd5,
  input  logic         clk_ch5,
  input  logic         rst_ch5_n,
  input  logic [31:0]  sts5_ready,
  input  logic         sts5_refresh,
  input  logic         sts5_credit,
  input  logic         sts5_parity,

  // Lane 6
  output logic [47:0]  cmd6_data,
  output logic         cmd6_valid,
  output logic         cmd6_parity,
  output logic         clk_fwd6,
  input  logic         clk_ch6,
  input  logic         rst_ch6_n,
  input  logic [31:0]  sts6_ready,
  input  logic         sts6_refresh,
  input  logic         sts6_credit,
  input  logic         sts6_parity,

  // Lane 7
  output logic [47:0]  cmd7_data,
  output logic         cmd7_valid,
  output logic         cmd7_parity,
  output logic         clk_fwd7,
  input  logic         clk_ch7,
  input  logic         rst_ch7_n,
  input  logic [31:0]  sts7_ready,
  input  logic         sts7_refresh,
  input  logic         sts7_credit,
  input  logic         sts7_parity,

  // Core
  input  logic         clk_core,
  input  logic         rst_core_n,

  // Ring
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // Scan
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out
);

  // The top's own chains 0 to 3 are stitched after placement
  assign scan_out[3:0] = '0;

  // ------------------------------------------------------------------
  // Clock roots and resets
  // ------------------------------------------------------------------

  logic core_clock;
  logic ring_clock;
  logic core_rst_n;
  logic ring_rst_n;

  mcs_clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  mcs_clock_mux u_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ring_clock)
  );

  mcs_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_n_async (rst_core_n),
    .rst_n       (core_rst_n)
  );

  mcs_reset_sync u_ring_reset_sync (
    .clk         (ring_clock),
    .rst_n_async (rst_ring_n),
    .rst_n       (ring_rst_n)
  );

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  logic [3:0] hit_cost;
  logic [7:0]      discard_pulse;
  logic [7:0][7:0] discard_flush;
  logic [7:0] ring_data [9];
  logic [8:0] ring_valid;

  mcs_top_regs u_regs (
    .clk_ring       (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_data[0]),
    .ring_out_valid (ring_valid[0]),
    .clk_core       (core_clock),
    .core_rst_n     (core_rst_n),
    .hit_cost       (hit_cost),
    .discard_pulse  (discard_pulse),
    .discard_flush  (discard_flush)
  );

  assign ring_out_data  = ring_data[8];
  assign ring_out_valid = ring_valid[8];

  // ------------------------------------------------------------------
  // Intake
  // ------------------------------------------------------------------

  logic [7:0]       slice_ready;
  logic [7:0]       slice_discard;
  logic [7:0]       slice_settled;
  logic [7:0]       slice_valid;
  logic [7:0][55:0] slice_data;

  mcs_intake u_intake (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .link0_req_valid (link0_req_valid),
    .link0_req_data  (link0_req_data[64:6]),
    .link0_credit    (link0_credit),
    .link1_req_valid (link1_req_valid),
    .link1_req_data  (link1_req_data[64:6]),
    .link1_credit    (link1_credit),
    .slice_ready     (slice_ready),
    .slice_discard   (slice_discard),
    .slice_settled   (slice_settled),
    .slice_valid     (slice_valid),
    .slice_data      (slice_data),
    .discard_pulse   (discard_pulse)
  );

  // ------------------------------------------------------------------
  // Subchannel clocks
  // ------------------------------------------------------------------

  logic [7:0]  lane_clock;
  logic [7:0]  lane_ring_clock;
  logic [7:0]  q_valid;
  logic [63:0] q_data [8];
  logic [7:0]  q_ready;
  logic [7:0]  ret_valid;
  logic [35:0] ret_data [8];
  logic [7:0]  ret_ready;

  mcs_clock_mux u_lane0_clock_mux (
    .clk_func  (clk_ch0),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clock[0])
  );

  mcs_clock_mux u_lane0_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_ring_clock[0])
  );

  mcs_clock_mux u_lane1_clock_mux (
    .clk_func  (clk_ch1),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clock[1])
  );

  mcs_clock_mux u_lane1_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_ring_clock[1])
  );

  mcs_clock_mux u_lane2_clock_mux (
    .clk_func  (clk_ch2),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clock[2])
  );

  mcs_clock_mux u_lane2_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_ring_clock[2])
  );

  mcs_clock_mux u_lane3_clock_mux (
    .clk_func  (clk_ch3),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clock[3])
  );

  mcs_clock_mux u_lane3_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_ring_clock[3])
  );

  mcs_clock_mux u_lane4_clock_mux (
    .clk_func  (clk_ch4),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clock[4])
  );

  mcs_clock_mux u_lane4_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_ring_clock[4])
  );

  mcs_clock_mux u_lane5_clock_mux (
    .clk_func  (clk_ch5),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clock[5])
  );

  mcs_clock_mux u_lane5_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_ring_clock[5])
  );

  mcs_clock_mux u_lane6_clock_mux (
    .clk_func  (clk_ch6),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clock[6])
  );

  mcs_clock_mux u_lane6_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_ring_clock[6])
  );

  mcs_clock_mux u_lane7_clock_mux (
    .clk_func  (clk_ch7),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clock[7])
  );

  mcs_clock_mux u_lane7_ring_clock_mux (
    .clk_func  (clk_ring),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_ring_clock[7])
  );

  // ------------------------------------------------------------------
  // Slices
  // ------------------------------------------------------------------

  mcs_slice u_slice0 (
    .clk_core      (core_clock),
    .core_rst_n    (core_rst_n),
    .rst_core_n    (rst_core_n),
    .clk_chan      (lane_clock[0]),
    .rst_chan_n    (rst_ch0_n),
    .scan_en       (scan_en),
    .hit_cost      (hit_cost),
    .in_valid      (slice_valid[0]),
    .in_data       (slice_data[0]),
    .ready         (slice_ready[0]),
    .discard       (slice_discard[0]),
    .discard_flush (discard_flush[0]),
    .settled       (slice_settled[0]),
    .q_valid       (q_valid[0]),
    .q_data        (q_data[0]),
    .q_ready       (q_ready[0]),
    .ret_valid     (ret_valid[0]),
    .ret_data      (ret_data[0]),
    .ret_ready     (ret_ready[0])
  );

  mcs_slice u_slice1 (
    .clk_core      (core_clock),
    .core_rst_n    (core_rst_n),
    .rst_core_n    (rst_core_n),
    .clk_chan      (lane_clock[1]),
    .rst_chan_n    (rst_ch1_n),
    .scan_en       (scan_en),
    .hit_cost      (hit_cost),
    .in_valid      (slice_valid[1]),
    .in_data       (slice_data[1]),
    .ready         (slice_ready[1]),
    .discard       (slice_discard[1]),
    .discard_flush (discard_flush[1]),
    .settled       (slice_settled[1]),
    .q_valid       (q_valid[1]),
    .q_data        (q_data[1]),
    .q_ready       (q_ready[1]),
    .ret_valid     (ret_valid[1]),
    .ret_data      (ret_data[1]),
    .ret_ready     (ret_ready[1])
  );

  mcs_slice u_slice2 (
    .clk_core      (core_clock),
    .core_rst_n    (core_rst_n),
    .rst_core_n    (rst_core_n),
    .clk_chan      (lane_clock[2]),
    .rst_chan_n    (rst_ch2_n),
    .scan_en       (scan_en),
    .hit_cost      (hit_cost),
    .in_valid      (slice_valid[2]),
    .in_data       (slice_data[2]),
    .ready         (slice_ready[2]),
    .discard       (slice_discard[2]),
    .discard_flush (discard_flush[2]),
    .settled       (slice_settled[2]),
    .q_valid       (q_valid[2]),
    .q_data        (q_data[2]),
    .q_ready       (q_ready[2]),
    .ret_valid     (ret_valid[2]),
    .ret_data      (ret_data[2]),
    .ret_ready     (ret_ready[2])
  );

  mcs_slice u_slice3 (
    .clk_core      (core_clock),
    .core_rst_n    (core_rst_n),
    .rst_core_n    (rst_core_n),
    .clk_chan      (lane_clock[3]),
    .rst_chan_n    (rst_ch3_n),
    .scan_en       (scan_en),
    .hit_cost      (hit_cost),
    .in_valid      (slice_valid[3]),
    .in_data       (slice_data[3]),
    .ready         (slice_ready[3]),
    .discard       (slice_discard[3]),
    .discard_flush (discard_flush[3]),
    .settled       (slice_settled[3]),
    .q_valid       (q_valid[3]),
    .q_data        (q_data[3]),
    .q_ready       (q_ready[3]),
    .ret_valid     (ret_valid[3]),
    .ret_data      (ret_data[3]),
    .ret_ready     (ret_ready[3])
  );

  mcs_slice u_slice4 (
    .clk_core      (core_clock),
    .core_rst_n    (core_rst_n),
    .rst_core_n    (rst_core_n),
    .clk_chan      (lane_clock[4]),
    .rst_chan_n    (rst_ch4_n),
    .scan_en       (scan_en),
    .hit_cost      (hit_cost),
    .in_valid      (slice_valid[4]),
    .in_data       (slice_data[4]),
    .ready         (slice_ready[4]),
    .discard       (slice_discard[4]),
    .discard_flush (discard_flush[4]),
    .settled       (slice_settled[4]),
    .q_valid       (q_valid[4]),
    .q_data        (q_data[4]),
    .q_ready       (q_ready[4]),
    .ret_valid     (ret_valid[4]),
    .ret_data      (ret_data[4]),
    .ret_ready     (ret_ready[4])
  );

  mcs_slice u_slice5 (
    .clk_core      (core_clock),
    .core_rst_n    (core_rst_n),
    .rst_core_n    (rst_core_n),
    .clk_chan      (lane_clock[5]),
    .rst_chan_n    (rst_ch5_n),
    .scan_en       (scan_en),
    .hit_cost      (hit_cost),
    .in_valid      (slice_valid[5]),
    .in_data       (slice_data[5]),
    .ready         (slice_ready[5]),
    .discard       (slice_discard[5]),
    .discard_flush (discard_flush[5]),
    .settled       (slice_settled[5]),
    .q_valid       (q_valid[5]),
    .q_data        (q_data[5]),
    .q_ready       (q_ready[5]),
    .ret_valid     (ret_valid[5]),
    .ret_data      (ret_data[5]),
    .ret_ready     (ret_ready[5])
  );

  mcs_slice u_slice6 (
    .clk_core      (core_clock),
    .core_rst_n    (core_rst_n),
    .rst_core_n    (rst_core_n),
    .clk_chan      (lane_clock[6]),
    .rst_chan_n    (rst_ch6_n),
    .scan_en       (scan_en),
    .hit_cost      (hit_cost),
    .in_valid      (slice_valid[6]),
    .in_data       (slice_data[6]),
    .ready         (slice_ready[6]),
    .discard       (slice_discard[6]),
    .discard_flush (discard_flush[6]),
    .settled       (slice_settled[6]),
    .q_valid       (q_valid[6]),
    .q_data        (q_data[6]),
    .q_ready       (q_ready[6]),
    .ret_valid     (ret_valid[6]),
    .ret_data      (ret_data[6]),
    .ret_ready     (ret_ready[6])
  );

  mcs_slice u_slice7 (
    .clk_core      (core_clock),
    .core_rst_n    (core_rst_n),
    .rst_core_n    (rst_core_n),
    .clk_chan      (lane_clock[7]),
    .rst_chan_n    (rst_ch7_n),
    .scan_en       (scan_en),
    .hit_cost      (hit_cost),
    .in_valid      (slice_valid[7]),
    .in_data       (slice_data[7]),
    .ready         (slice_ready[7]),
    .discard       (slice_discard[7]),
    .discard_flush (discard_flush[7]),
    .settled       (slice_settled[7]),
    .q_valid       (q_valid[7]),
    .q_data        (q_data[7]),
    .q_ready       (q_ready[7]),
    .ret_valid     (ret_valid[7]),
    .ret_data      (ret_data[7]),
    .ret_ready     (ret_ready[7])
  );

  // ------------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------------

  mcs_chan u_chan0 (
    .clk_ch         (lane_clock[0]),
    .rst_ch_n       (rst_ch0_n),
    .clk_ring       (lane_ring_clock[0]),
    .rst_ring_n     (rst_ring_n),
    .clk_fwd        (clk_fwd0),
    .cmd_data       (cmd0_data),
    .cmd_valid      (cmd0_valid),
    .cmd_parity     (cmd0_parity),
    .sts_ready      (sts0_ready),
    .sts_refresh    (sts0_refresh),
    .sts_credit     (sts0_credit),
    .sts_parity     (sts0_parity),
    .q_valid        (q_valid[0]),
    .q_data         (q_data[0]),
    .q_ready        (q_ready[0]),
    .ret_valid      (ret_valid[0]),
    .ret_data       (ret_data[0]),
    .ret_ready      (ret_ready[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_valid (ring_valid[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  mcs_chan u_chan1 (
    .clk_ch         (lane_clock[1]),
    .rst_ch_n       (rst_ch1_n),
    .clk_ring       (lane_ring_clock[1]),
    .rst_ring_n     (rst_ring_n),
    .clk_fwd        (clk_fwd1),
    .cmd_data       (cmd1_data),
    .cmd_valid      (cmd1_valid),
    .cmd_parity     (cmd1_parity),
    .sts_ready      (sts1_ready),
    .sts_refresh    (sts1_refresh),
    .sts_credit     (sts1_credit),
    .sts_parity     (sts1_parity),
    .q_valid        (q_valid[1]),
    .q_data         (q_data[1]),
    .q_ready        (q_ready[1]),
    .ret_valid      (ret_valid[1]),
    .ret_data       (ret_data[1]),
    .ret_ready      (ret_ready[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_valid (ring_valid[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  mcs_chan u_chan2 (
    .clk_ch         (lane_clock[2]),
    .rst_ch_n       (rst_ch2_n),
    .clk_ring       (lane_ring_clock[2]),
    .rst_ring_n     (rst_ring_n),
    .clk_fwd        (clk_fwd2),
    .cmd_data       (cmd2_data),
    .cmd_valid      (cmd2_valid),
    .cmd_parity     (cmd2_parity),
    .sts_ready      (sts2_ready),
    .sts_refresh    (sts2_refresh),
    .sts_credit     (sts2_credit),
    .sts_parity     (sts2_parity),
    .q_valid        (q_valid[2]),
    .q_data         (q_data[2]),
    .q_ready        (q_ready[2]),
    .ret_valid      (ret_valid[2]),
    .ret_data       (ret_data[2]),
    .ret_ready      (ret_ready[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_valid (ring_valid[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  mcs_chan u_chan3 (
    .clk_ch         (lane_clock[3]),
    .rst_ch_n       (rst_ch3_n),
    .clk_ring       (lane_ring_clock[3]),
    .rst_ring_n     (rst_ring_n),
    .clk_fwd        (clk_fwd3),
    .cmd_data       (cmd3_data),
    .cmd_valid      (cmd3_valid),
    .cmd_parity     (cmd3_parity),
    .sts_ready      (sts3_ready),
    .sts_refresh    (sts3_refresh),
    .sts_credit     (sts3_credit),
    .sts_parity     (sts3_parity),
    .q_valid        (q_valid[3]),
    .q_data         (q_data[3]),
    .q_ready        (q_ready[3]),
    .ret_valid      (ret_valid[3]),
    .ret_data       (ret_data[3]),
    .ret_ready      (ret_ready[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_valid (ring_valid[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  mcs_chan u_chan4 (
    .clk_ch         (lane_clock[4]),
    .rst_ch_n       (rst_ch4_n),
    .clk_ring       (lane_ring_clock[4]),
    .rst_ring_n     (rst_ring_n),
    .clk_fwd        (clk_fwd4),
    .cmd_data       (cmd4_data),
    .cmd_valid      (cmd4_valid),
    .cmd_parity     (cmd4_parity),
    .sts_ready      (sts4_ready),
    .sts_refresh    (sts4_refresh),
    .sts_credit     (sts4_credit),
    .sts_parity     (sts4_parity),
    .q_valid        (q_valid[4]),
    .q_data         (q_data[4]),
    .q_ready        (q_ready[4]),
    .ret_valid      (ret_valid[4]),
    .ret_data       (ret_data[4]),
    .ret_ready      (ret_ready[4]),
    .ring_in_data   (ring_data[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_out_data  (ring_data[5]),
    .ring_out_valid (ring_valid[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  mcs_chan u_chan5 (
    .clk_ch         (lane_clock[5]),
    .rst_ch_n       (rst_ch5_n),
    .clk_ring       (lane_ring_clock[5]),
    .rst_ring_n     (rst_ring_n),
    .clk_fwd        (clk_fwd5),
    .cmd_data       (cmd5_data),
    .cmd_valid      (cmd5_valid),
    .cmd_parity     (cmd5_parity),
    .sts_ready      (sts5_ready),
    .sts_refresh    (sts5_refresh),
    .sts_credit     (sts5_credit),
    .sts_parity     (sts5_parity),
    .q_valid        (q_valid[5]),
    .q_data         (q_data[5]),
    .q_ready        (q_ready[5]),
    .ret_valid      (ret_valid[5]),
    .ret_data       (ret_data[5]),
    .ret_ready      (ret_ready[5]),
    .ring_in_data   (ring_data[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_out_data  (ring_data[6]),
    .ring_out_valid (ring_valid[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  mcs_chan u_chan6 (
    .clk_ch         (lane_clock[6]),
    .rst_ch_n       (rst_ch6_n),
    .clk_ring       (lane_ring_clock[6]),
    .rst_ring_n     (rst_ring_n),
    .clk_fwd        (clk_fwd6),
    .cmd_data       (cmd6_data),
    .cmd_valid      (cmd6_valid),
    .cmd_parity     (cmd6_parity),
    .sts_ready      (sts6_ready),
    .sts_refresh    (sts6_refresh),
    .sts_credit     (sts6_credit),
    .sts_parity     (sts6_parity),
    .q_valid        (q_valid[6]),
    .q_data         (q_data[6]),
    .q_ready        (q_ready[6]),
    .ret_valid      (ret_valid[6]),
    .ret_data       (ret_data[6]),
    .ret_ready      (ret_ready[6]),
    .ring_in_data   (ring_data[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_out_data  (ring_data[7]),
    .ring_out_valid (ring_valid[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  mcs_chan u_chan7 (
    .clk_ch         (lane_clock[7]),
    .rst_ch_n       (rst_ch7_n),
    .clk_ring       (lane_ring_clock[7]),
    .rst_ring_n     (rst_ring_n),
    .clk_fwd        (clk_fwd7),
    .cmd_data       (cmd7_data),
    .cmd_valid      (cmd7_valid),
    .cmd_parity     (cmd7_parity),
    .sts_ready      (sts7_ready),
    .sts_refresh    (sts7_refresh),
    .sts_credit     (sts7_credit),
    .sts_parity     (sts7_parity),
    .q_valid        (q_valid[7]),
    .q_data         (q_data[7]),
    .q_ready        (q_ready[7]),
    .ret_valid      (ret_valid[7]),
    .ret_data       (ret_data[7]),
    .ret_ready      (ret_ready[7]),
    .ring_in_data   (ring_data[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_out_data  (ring_data[8]),
    .ring_out_valid (ring_valid[8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:32]),
    .scan_out       (scan_out[35:32])
  );

endmodule

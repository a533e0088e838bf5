// ------------------------------------------------------------------
// four_state_tb.sv
// Control outputs of the top known after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime LANE_PERIOD = 1.666;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RESET_TIME  = 60.0;
  localparam realtime END_TIME    = 400.0;

  // Sample point after each clock edge, once zero-delay logic has settled
  localparam realtime SETTLE = 0.3;

  // ==================================================================
  // Ports
  // ==================================================================

  logic         clk_core;
  logic         rst_core_n;
  logic         clk_ring;
  logic         rst_ring_n;
  logic         scan_clk;
  logic         scan_en;
  logic         scan_mode;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         link0_req_valid;
  logic [127:0] link0_req_data;
  logic         link0_credit;
  logic         link1_req_valid;
  logic [127:0] link1_req_data;
  logic         link1_credit;

`define LANE_PORTS(i) \
  logic [47:0] cmd``i``_data; \
  logic        cmd``i``_valid; \
  logic        cmd``i``_parity; \
  logic        clk_fwd``i; \
  logic        clk_ch``i; \
  logic        rst_ch``i``_n; \
  logic [31:0] sts``i``_ready; \
  logic        sts``i``_refresh; \
  logic        sts``i``_credit; \
  logic        sts``i``_parity;

  `LANE_PORTS(0)
  `LANE_PORTS(1)
  `LANE_PORTS(2)
  `LANE_PORTS(3)
  `LANE_PORTS(4)
  `LANE_PORTS(5)
  `LANE_PORTS(6)
  `LANE_PORTS(7)

  mcs_top dut (.*);

  // ==================================================================
  // Clocks and idle inputs
  // ==================================================================

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(RING_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // Each subchannel clock starts at its own phase
`define LANE_STIMULUS(i) \
  initial begin \
    clk_ch``i = 1'b0; \
    #(0.13 * i); \
    forever #(LANE_PERIOD / 2) clk_ch``i = ~clk_ch``i; \
  end \
  initial begin \
    sts``i``_ready   = '0; \
    sts``i``_refresh = 1'b0; \
    sts``i``_credit  = 1'b0; \
    sts``i``_parity  = 1'b0; \
  end

  `LANE_STIMULUS(0)
  `LANE_STIMULUS(1)
  `LANE_STIMULUS(2)
  `LANE_STIMULUS(3)
  `LANE_STIMULUS(4)
  `LANE_STIMULUS(5)
  `LANE_STIMULUS(6)
  `LANE_STIMULUS(7)

  initial begin
    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    scan_in         = '0;
    ring_in_data    = '0;
    ring_in_valid   = 1'b0;
    link0_req_valid = 1'b0;
    link0_req_data  = '0;
    link1_req_valid = 1'b0;
    link1_req_data  = '0;
  end

  // ==================================================================
  // Reset
  // ==================================================================

  // Every reset is held low for six ring cycles with all clocks running
  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    {rst_ch7_n, rst_ch6_n, rst_ch5_n, rst_ch4_n, rst_ch3_n, rst_ch2_n, rst_ch1_n, rst_ch0_n} = '0;
    #(RESET_TIME);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    {rst_ch7_n, rst_ch6_n, rst_ch5_n, rst_ch4_n, rst_ch3_n, rst_ch2_n, rst_ch1_n, rst_ch0_n} = '1;
  end

  // ==================================================================
  // Checks
  // ==================================================================

  int samples;
  int unknown;
  string first_unknown;

  function automatic void check(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      if (unknown == 0)
        first_unknown = $sformatf("%s at %0.3f ns", name, $realtime);
      unknown++;
    end
  endfunction

  // A domain's reset ends two of its clock cycles after the pin rises,
  // and its outputs are checked from the next edge on, after each
  // rising and falling edge.
`define AFTER_RESET(clock, reset) \
  int clock``_edges; \
  always @(posedge clock) \
    if (reset === 1'b1) clock``_edges <= clock``_edges + 1; \
    else clock``_edges <= 0; \
  wire clock``_checked = clock``_edges > 2;

  `AFTER_RESET(clk_core, rst_core_n)
  `AFTER_RESET(clk_ring, rst_ring_n)

  always @(clk_core) begin
    #(SETTLE);
    if (clk_core_checked) begin
      check("link0_credit", link0_credit);
      check("link1_credit", link1_credit);
    end
  end

  always @(clk_ring) begin
    #(SETTLE);
    if (clk_ring_checked) begin
      check("ring_out_valid", ring_out_valid);
    end
  end

`define LANE_CHECKS(i) \
  `AFTER_RESET(clk_ch``i, rst_ch``i``_n) \
  always @(clk_ch``i) begin \
    #(SETTLE); \
    if (clk_ch``i``_checked) begin \
      check(`"cmd``i``_valid`", cmd``i``_valid); \
      check(`"cmd``i``_parity`", cmd``i``_parity); \
      check(`"clk_fwd``i`", clk_fwd``i); \
      check(`"u_chan``i``.q_ready`", dut.u_chan``i.q_ready); \
      check(`"u_chan``i``.ret_valid`", dut.u_chan``i.ret_valid); \
    end \
  end

  `LANE_CHECKS(0)
  `LANE_CHECKS(1)
  `LANE_CHECKS(2)
  `LANE_CHECKS(3)
  `LANE_CHECKS(4)
  `LANE_CHECKS(5)
  `LANE_CHECKS(6)
  `LANE_CHECKS(7)

  // ==================================================================
  // Verdict
  // ==================================================================

  initial begin
    #(END_TIME);
    if (samples == 0) begin
      $display("FAIL  four_state: no output was sampled after reset");
      $error("no samples");
    end else if (unknown > 0) begin
      $display("FAIL  four_state: %0d of %0d samples unknown, first %s", unknown, samples, first_unknown);
      $error("unknown control output after reset");
    end else begin
      $display("PASS  four_state: %0d samples of 43 control outputs after reset, none unknown", samples);
    end
    $finish;
  end

endmodule

// ------------------------------------------------------------------
// scan_shift_tb.sv
// Pattern shifted through every scan chain of one level
// ------------------------------------------------------------------

`timescale 1ns/1ps

// chain_lengths.svh is written per run from the flow's chain report.
// It sets CHAINS and LENGTH, and SCAN_TOP when the top is simulated.
`include "chain_lengths.svh"

module scan_shift_tb;

  localparam realtime PERIOD = 10.0;
  localparam int MAX_LENGTH = max_length();
  localparam int CYCLES = MAX_LENGTH + 200;

  function automatic int max_length();
    int longest = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    return longest;
  endfunction

  logic              scan_clock;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // ==================================================================
  // Level under test
  // ==================================================================

`ifdef SCAN_TOP

  logic         clk_core;
  logic         rst_core_n;
  logic         clk_ring;
  logic         rst_ring_n;
  logic         scan_clk;
  logic         scan_mode;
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
  logic        clk_ch``i = 1'b0; \
  logic        rst_ch``i``_n = 1'b1; \
  logic [31:0] sts``i``_ready = '0; \
  logic        sts``i``_refresh = 1'b0; \
  logic        sts``i``_credit = 1'b0; \
  logic        sts``i``_parity = 1'b0;

  `LANE_PORTS(0)
  `LANE_PORTS(1)
  `LANE_PORTS(2)
  `LANE_PORTS(3)
  `LANE_PORTS(4)
  `LANE_PORTS(5)
  `LANE_PORTS(6)
  `LANE_PORTS(7)

  // Every clock root selects scan_clk
  assign scan_clk        = scan_clock;
  assign scan_mode       = 1'b1;
  assign clk_core        = 1'b0;
  assign clk_ring        = 1'b0;
  assign rst_core_n      = 1'b1;
  assign rst_ring_n      = 1'b1;
  assign ring_in_data    = '0;
  assign ring_in_valid   = 1'b0;
  assign link0_req_valid = 1'b0;
  assign link0_req_data  = '0;
  assign link1_req_valid = 1'b0;
  assign link1_req_data  = '0;

  mcs_top dut (.*);

`else

  // The top switches both partition clock pins to scan_clk
  mcs_chan dut (
    .clk_ch         (scan_clock),
    .rst_ch_n       (1'b1),
    .clk_ring       (scan_clock),
    .rst_ring_n     (1'b1),
    .clk_fwd        (),
    .cmd_data       (),
    .cmd_valid      (),
    .cmd_parity     (),
    .sts_ready      ('0),
    .sts_refresh    (1'b0),
    .sts_credit     (1'b0),
    .sts_parity     (1'b0),
    .q_valid        (1'b0),
    .q_data         ('0),
    .q_ready        (),
    .ret_valid      (),
    .ret_data       (),
    .ret_ready      (1'b0),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

`endif

  // ==================================================================
  // Shift
  // ==================================================================

  initial begin
    scan_clock = 1'b0;
    forever #(PERIOD / 2) scan_clock = ~scan_clock;
  end

  // Inputs change on the falling edge, and each chain output is sampled
  // just before it, after the rising edge has settled.
  logic [CHAINS-1:0] shifted_in  [CYCLES];
  logic [CHAINS-1:0] shifted_out [CYCLES];

  initial begin
    int unsigned state;
    state   = 32'h1d872b41;
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clock);
      #(PERIOD / 4);
      shifted_out[cycle] = scan_out;
      if (cycle > 0) shifted_in[cycle - 1] = scan_in;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        scan_in[chain] = state[0];
      end
    end
    judge();
    $finish;
  end

  // ==================================================================
  // Verdict
  // ==================================================================

  // The bit taken at rising edge k is seen after edge k + length - 1.
  // Every SDFH flip-flop drives its successor from QN, so a chain of odd
  // length returns the pattern inverted. Lockup latches do not invert.
  function automatic int mismatches(int chain, int lag, logic invert);
    int count = 0;
    for (int cycle = lag; cycle < CYCLES - 1; cycle++) begin
      logic expected = shifted_in[cycle - lag][chain] ^ invert;
      if (shifted_out[cycle + 1][chain] !== expected) count++;
    end
    return count;
  endfunction

  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic invert = LENGTH[chain] % 2;
      int errors = mismatches(chain, LENGTH[chain] - 1, invert);
      if (errors == 0) begin
        $display("PASS  scan_shift chain %0d: %0d flip-flops, pattern of %0d bits seen %s after %0d edges",
                 chain, LENGTH[chain], CYCLES - LENGTH[chain], invert ? "inverted" : "true", LENGTH[chain]);
      end else begin
        int found = -1;
        for (int lag = 0; lag < MAX_LENGTH + 100 && found < 0; lag++)
          for (int polarity = 0; polarity < 2 && found < 0; polarity++)
            if (mismatches(chain, lag, polarity[0]) == 0) found = lag + 1;
        if (found < 0)
          $display("FAIL  scan_shift chain %0d: %0d flip-flops expected, %0d of %0d bits wrong, pattern not found at any length",
                   chain, LENGTH[chain], errors, CYCLES - LENGTH[chain]);
        else
          $display("FAIL  scan_shift chain %0d: %0d flip-flops expected, pattern seen after %0d edges",
                   chain, LENGTH[chain], found);
        failed++;
      end
    end
    if (failed > 0) $error("%0d of %0d chains failed", failed, CHAINS);
  endtask

endmodule

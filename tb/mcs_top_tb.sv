// ------------------------------------------------------------------
// mcs_top_tb.sv
// Self-checking top-level testbench of Velan-MCS
// ------------------------------------------------------------------
`timescale 1ns/1ps

// Every delay taken from a run setting is above zero.
/* verilator lint_off ZERODLY */

module mcs_top_tb;

  import mcs_model_pkg::*;

  // ----------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------
  string       test_name;
  int unsigned seed;
  real         core_period;
  real         ch_period;
  real         ring_period;
  real         scan_period;
  real         watchdog_ns;
  bit          settings_ready = 1'b0;
  bit          scan_clock_on;
  bit          clocks_stopped;
  bit          check_enable;
  bit          trace;

  // ----------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------
  mcs_scoreboard scoreboard;
  mcs_random     stimulus;
  longint        core_cycle;
  int            bench_errors;

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 25)
      $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin
    scan_clock_on  = 0;
    clocks_stopped = 0;
    check_enable   = 0;
    bench_errors   = 0;
    core_cycle     = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // +period_ns gives the period of the first clock of the level under
    // test: clk_core at the top, clk_ch where +level=chan names the
    // partition.
    core_period    = 1.176;
    ch_period      = 1.666;
    if ($test$plusargs("level=chan")) begin
      if (!$value$plusargs("period_ns=%f", ch_period))
        ch_period = 1.666;
    end else begin
      if (!$value$plusargs("period_ns=%f", core_period))
        core_period = 1.176;
    end
    trace          = $test$plusargs("trace");
    ring_period    = 10.0;
    scan_period    = 10.0;
    watchdog_ns    = 12_000.0;
    settings_ready = 1;
  end

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  logic clk_ch [LANES];

  initial begin
    wait (settings_ready);
    forever begin
      #(core_period / 2.0);
      wait (!clocks_stopped);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (settings_ready);
    #(0.9);
    forever begin
      #(ring_period / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  initial begin
    wait (settings_ready);
    forever begin
      #(scan_period / 2.0);
      if (scan_clock_on)
        scan_clk = ~scan_clk;
    end
  end

  // Each subchannel clock gets its own phase.
  for (genvar i = 0; i < LANES; i++) begin : g_clock
    initial begin
      clk_ch[i] = 1'b0;
      wait (settings_ready);
      #(0.05 + 0.193 * i);
      forever begin
        #(ch_period / 2.0);
        wait (!clocks_stopped);
        clk_ch[i] = ~clk_ch[i];
      end
    end
  end

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         rst_ch_n [LANES];
  logic         link_pause [LINKS];
  wire          link_req_valid [LINKS];
  wire  [127:0] link_req_data [LINKS];
  wire          link_credit [LINKS];
  wire  [47:0]  cmd_data [LANES];
  wire          cmd_valid [LANES];
  wire          cmd_parity [LANES];
  wire          clk_fwd [LANES];
  wire  [31:0]  sts_ready [LANES];
  wire          sts_refresh [LANES];
  wire          sts_credit [LANES];
  wire          sts_parity [LANES];
  wire  [7:0]   ring_in_data;
  wire          ring_in_valid;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [35:0]  scan_in   = '0;
  wire  [35:0]  scan_out;

  mcs_top dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .link0_req_valid  (link_req_valid[0]),
    .link0_req_data   (link_req_data[0]),
    .link0_credit     (link_credit[0]),
    .link1_req_valid  (link_req_valid[1]),
    .link1_req_data   (link_req_data[1]),
    .link1_credit     (link_credit[1]),

    .clk_ch0          (clk_ch[0]),
    .rst_ch0_n        (rst_ch_n[0]),
    .cmd0_data        (cmd_data[0]),
    .cmd0_valid       (cmd_valid[0]),
    .cmd0_parity      (cmd_parity[0]),
    .clk_fwd0         (clk_fwd[0]),
    .sts0_ready       (sts_ready[0]),
    .sts0_refresh     (sts_refresh[0]),
    .sts0_credit      (sts_credit[0]),
    .sts0_parity      (sts_parity[0]),

    .clk_ch1          (clk_ch[1]),
    .rst_ch1_n        (rst_ch_n[1]),
    .cmd1_data        (cmd_data[1]),
    .cmd1_valid       (cmd_valid[1]),
    .cmd1_parity      (cmd_parity[1]),
    .clk_fwd1         (clk_fwd[1]),
    .sts1_ready       (sts_ready[1]),
    .sts1_refresh     (sts_refresh[1]),
    .sts1_credit      (sts_credit[1]),
    .sts1_parity      (sts_parity[1]),

    .clk_ch2          (clk_ch[2]),
    .rst_ch2_n        (rst_ch_n[2]),
    .cmd2_data        (cmd_data[2]),
    .cmd2_valid       (cmd_valid[2]),
    .cmd2_parity      (cmd_parity[2]),
    .clk_fwd2         (clk_fwd[2]),
    .sts2_ready       (sts_ready[2]),
    .sts2_refresh     (sts_refresh[2]),
    .sts2_credit      (sts_credit[2]),
    .sts2_parity      (sts_parity[2]),

    .clk_ch3          (clk_ch[3]),
    .rst_ch3_n        (rst_ch_n[3]),
    .cmd3_data        (cmd_data[3]),
    .cmd3_valid       (cmd_valid[3]),
    .cmd3_parity      (cmd_parity[3]),
    .clk_fwd3         (clk_fwd[3]),
    .sts3_ready       (sts_ready[3]),
    .sts3_refresh     (sts_refresh[3]),
    .sts3_credit      (sts_credit[3]),
    .sts3_parity      (sts_parity[3]),

    .clk_ch4          (clk_ch[4]),
    .rst_ch4_n        (rst_ch_n[4]),
    .cmd4_data        (cmd_data[4]),
    .cmd4_valid       (cmd_valid[4]),
    .cmd4_parity      (cmd_parity[4]),
    .clk_fwd4         (clk_fwd[4]),
    .sts4_ready       (sts_ready[4]),
    .sts4_refresh     (sts_refresh[4]),
    .sts4_credit      (sts_credit[4]),
    .sts4_parity      (sts_parity[4]),

    .clk_ch5          (clk_ch[5]),
    .rst_ch5_n        (rst_ch_n[5]),
    .cmd5_data        (cmd_data[5]),
    .cmd5_valid       (cmd_valid[5]),
    .cmd5_parity      (cmd_parity[5]),
    .clk_fwd5         (clk_fwd[5]),
    .sts5_ready       (sts_ready[5]),
    .sts5_refresh     (sts_refresh[5]),
    .sts5_credit      (sts_credit[5]),
    .sts5_parity      (sts_parity[5]),

    .clk_ch6          (clk_ch[6]),
    .rst_ch6_n        (rst_ch_n[6]),
    .cmd6_data        (cmd_data[6]),
    .cmd6_valid       (cmd_valid[6]),
    .cmd6_parity      (cmd_parity[6]),
    .clk_fwd6         (clk_fwd[6]),
    .sts6_ready       (sts_ready[6]),
    .sts6_refresh     (sts_refresh[6]),
    .sts6_credit      (sts_credit[6]),
    .sts6_parity      (sts_parity[6]),

    .clk_ch7          (clk_ch[7]),
    .rst_ch7_n        (rst_ch_n[7]),
    .cmd7_data        (cmd_data[7]),
    .cmd7_valid       (cmd_valid[7]),
    .cmd7_parity      (cmd_parity[7]),
    .clk_fwd7         (clk_fwd[7]),
    .sts7_ready       (sts_ready[7]),
    .sts7_refresh     (sts_refresh[7]),
    .sts7_credit      (sts_credit[7]),
    .sts7_parity      (sts_parity[7]),

    .clk_ring         (clk_ring),
    .rst_ring_n       (rst_ring_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ----------------------------------------------------------------
  // Link drivers
  // ----------------------------------------------------------------
  mcs_link_driver #(.LINK(0)) u_link0 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .link_credit    (link_credit[0]),
    .check_enable   (check_enable),
    .pause          (link_pause[0]),
    .link_req_valid (link_req_valid[0]),
    .link_req_data  (link_req_data[0])
  );

  mcs_link_driver #(.LINK(1)) u_link1 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .link_credit    (link_credit[1]),
    .check_enable   (check_enable),
    .pause          (link_pause[1]),
    .link_req_valid (link_req_valid[1]),
    .link_req_data  (link_req_data[1])
  );

  // ----------------------------------------------------------------
  // Back ends
  // ----------------------------------------------------------------
  int          credit_init_now [LANES];
  int          hold_cycles_now [LANES];
  int          busy_cycles [LANES];
  int          credit_latency [LANES];
  logic        credit_stop [LANES];
  logic [31:0] bank_hold [LANES];
  int          refresh_period [LANES];
  int          refresh_length [LANES];
  int          parity_permille [LANES];
  int          lost_credit_limit [LANES];
  longint      lane_cycle [LANES];
  int          backend_commands [LANES];
  int          backend_credits_returned [LANES];
  int          backend_credits_lost [LANES];
  int          backend_parity_injected [LANES];
  int          backend_errors [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    mcs_backend #(.LANE(i)) u_backend (
      .clk_ch            (clk_ch[i]),
      .rst_ch_n          (rst_ch_n[i]),
      .clk_fwd           (clk_fwd[i]),
      .cmd_data          (cmd_data[i]),
      .cmd_valid         (cmd_valid[i]),
      .cmd_parity        (cmd_parity[i]),
      .sts_ready         (sts_ready[i]),
      .sts_refresh       (sts_refresh[i]),
      .sts_credit        (sts_credit[i]),
      .sts_parity        (sts_parity[i]),
      .check_enable      (check_enable),
      .credit_init       (credit_init_now[i]),
      .hold_cycles       (hold_cycles_now[i]),
      .busy_cycles       (busy_cycles[i]),
      .credit_latency    (credit_latency[i]),
      .credit_stop       (credit_stop[i]),
      .bank_hold         (bank_hold[i]),
      .refresh_period    (refresh_period[i]),
      .refresh_length    (refresh_length[i]),
      .parity_permille   (parity_permille[i]),
      .lost_credit_limit (lost_credit_limit[i]),
      .seed              (seed),
      .cycle             (lane_cycle[i]),
      .commands          (backend_commands[i]),
      .credits_returned  (backend_credits_returned[i]),
      .credits_lost      (backend_credits_lost[i]),
      .parity_injected   (backend_parity_injected[i]),
      .errors            (backend_errors[i])
    );

    // Command monitor
    always @(negedge clk_ch[i]) begin
      if (check_enable && cmd_valid[i] === 1'b1 && !$isunknown(cmd_data[i])) begin
        if (trace)
          $display("TRACE %0.3f ns: lane %0d releases command %h", $realtime, i, cmd_data[i]);
        scoreboard.released(i, cmd_data[i], lane_cycle[i]);
      end
    end
  end

  // ----------------------------------------------------------------
  // Ring driver
  // ----------------------------------------------------------------
  int ring_errors;

  mcs_ring_driver u_ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .check_enable   (check_enable),
    .errors         (ring_errors)
  );

  // ----------------------------------------------------------------
  // Link monitors
  // ----------------------------------------------------------------

  always @(posedge clk_core) begin
    core_cycle++;
    if (scoreboard != null)
      for (int k = 0; k < LINKS; k++)
        if (link_req_valid[k] === 1'b1) begin
          if (trace)
            $display("TRACE %0.3f ns: link %0d sends lane %0d command %h", $realtime, k,
                     lane_of(link_req_data[k]), command_of(link_req_data[k]));
          scoreboard.sent(k, link_req_data[k], core_cycle);
        end
  end

  always @(negedge clk_core) begin
    if (check_enable)
      for (int k = 0; k < LINKS; k++) begin
        if ($isunknown(link_credit[k]))
          fail($sformatf("link%0d_credit unknown", k));
        else if (link_credit[k])
          scoreboard.credit_pulse(k, core_cycle);
      end
  end

  // ----------------------------------------------------------------
  // Ring register image
  // ----------------------------------------------------------------
  localparam int REG_HIT_COST      = 'h01;
  localparam int REG_MISS_COST     = 'h02;
  localparam int REG_HOLD_CYCLES   = 'h03;
  localparam int REG_CREDIT_INIT   = 'h04;
  localparam int REG_PARITY_ERRORS = 'h10;
  localparam int REG_DISCARD_COUNT = 'h10;

  int ring_credit_init [LANES];
  int ring_hold_cycles [LANES];

  // Ring rule after rst_ring_n. A node drops a frame whose first byte
  // arrives while it is in reset, and with this set it also drops every
  // byte up to the first cycle without one.
  localparam bit RING_DROP_TO_IDLE = 1'b0;

  function automatic int node_of(int lane);
    return lane + 1;
  endfunction

  task automatic ring_write(int node, int address, int data);
    u_ring.write_register(node, address, data);
    if (node > 0 && address == REG_CREDIT_INIT) begin
      ring_credit_init[node - 1] = data;
    end
    if (node > 0 && address == REG_HOLD_CYCLES) begin
      ring_hold_cycles[node - 1] = data;
      hold_cycles_now[node - 1]  = data;
    end
  endtask

  task automatic ring_read(int node, int address, output int data);
    u_ring.read_register(node, address, data);
  endtask

  task automatic ring_expect(int node, int address, int expected, string name);
    u_ring.expect_register(node, address, expected, name);
  endtask

  // Reads and writes a list of registers in one train of frames.
  int          block_nodes[$];
  int          block_addresses[$];
  int          block_expected[$];
  logic [31:0] block_frames[$];

  task automatic block_add(int node, int address, int expected);
    block_nodes.push_back(node);
    block_addresses.push_back(address);
    block_expected.push_back(expected);
    block_frames.push_back(u_ring.frame_of(node, 1'b0, address, 0));
  endtask

  task automatic block_write(int node, int address, int data);
    block_nodes.push_back(node);
    block_addresses.push_back(address);
    block_expected.push_back(data);
    block_frames.push_back(u_ring.frame_of(node, 1'b1, address, data));
    if (node > 0 && address == REG_CREDIT_INIT)
      ring_credit_init[node - 1] = data;
    if (node > 0 && address == REG_HOLD_CYCLES)
      ring_hold_cycles[node - 1] = data;
  endtask

  // With send_now the train starts in the current clk_ring cycle.
  task automatic block_check(string what, bit send_now = 1'b0);
    int data[$];
    if (send_now) begin
      u_ring.send_train(block_frames);
      u_ring.collect_train(block_frames, data);
    end else begin
      u_ring.transfer_block(block_frames, data);
    end
    foreach (data[i])
      if (data[i] != block_expected[i])
        fail($sformatf("%s: node %0d register 0x%02h reads %0d, expected %0d",
                       what, block_nodes[i], block_addresses[i], data[i], block_expected[i]));
    block_nodes.delete();
    block_addresses.delete();
    block_expected.delete();
    block_frames.delete();
  endtask

  // Holds rst_ring_n low for four ring cycles and returns in the negedge
  // at which the pin rises, so that the caller sets the first byte's cycle.
  task automatic ring_reset();
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_reset_values();
  endtask

  // ----------------------------------------------------------------
  // Traffic profile, one per link
  // ----------------------------------------------------------------
  bit          traffic_enable = 1'b0;
  logic [7:0]  traffic_lanes [LINKS];
  logic [31:0] traffic_banks [LINKS];
  int          traffic_thread_low [LINKS];
  int          traffic_thread_high [LINKS];
  int          traffic_stride [LINKS];
  int          traffic_row_uses [LINKS];
  int          traffic_write_percent [LINKS];
  int          traffic_cap [LANES];
  int          row_now [LANES][BANKS];
  int          row_left [LANES][BANKS];
  int          lane_turn [LINKS];
  int          thread_turn [LINKS];
  int          stride_table [256];

  function automatic int backlog_of(int link);
    return link == 0 ? u_link0.backlog.size() : u_link1.backlog.size();
  endfunction

  task automatic push(int link, logic [127:0] word);
    if (link == 0)
      u_link0.push(word);
    else
      u_link1.push(word);
  endtask

  function automatic logic [127:0] request(bit write, int thread, int stride, int lane, int bank, int row);
    return scoreboard.make_request(write, thread, stride, lane, bank, row);
  endfunction

  function automatic int pick_bank(logic [31:0] mask);
    int bank;
    do
      bank = stimulus.below(BANKS);
    while (!mask[bank]);
    return bank;
  endfunction

  function automatic bit next_request(int link, output logic [127:0] word);
    int lane;
    int bank;
    int thread;
    int span;
    lane = -1;
    for (int step = 0; step < LANES && lane < 0; step++) begin
      int candidate;
      candidate = (lane_turn[link] + step) % LANES;
      if (traffic_lanes[link][candidate] && traffic_cap[candidate] != 0) begin
        lane            = candidate;
        lane_turn[link] = candidate + 1;
      end
    end
    if (lane < 0)
      return 0;
    bank = pick_bank(traffic_banks[link]);
    if (row_left[lane][bank] <= 0) begin
      row_now[lane][bank]  = stimulus.below(1 << 17);
      row_left[lane][bank] = traffic_row_uses[link];
    end
    row_left[lane][bank]--;
    span   = traffic_thread_high[link] - traffic_thread_low[link] + 1;
    thread = traffic_thread_low[link] + thread_turn[link] % span;
    thread_turn[link]++;
    if (traffic_cap[lane] > 0)
      traffic_cap[lane]--;
    word = request(stimulus.below(100) < traffic_write_percent[link], thread,
                   traffic_stride[link] > 0 ? traffic_stride[link] : stride_table[thread],
                   lane, bank, row_now[lane][bank]);
    return 1;
  endfunction

  // Requests are queued just after the rise, ahead of the driver.
  always @(posedge clk_core) begin
    #0.2;
    if (traffic_enable && rst_core_n)
      for (int k = 0; k < LINKS; k++) begin
        logic [127:0] word;
        if (traffic_lanes[k] != 0 && backlog_of(k) < 3 && next_request(k, word))
          push(k, word);
      end
  end

  task automatic set_traffic(int link, logic [7:0] lanes, logic [31:0] banks, int thread_low,
                             int thread_high, int stride, int row_uses, int write_percent);
    traffic_lanes[link]         = lanes;
    traffic_banks[link]         = banks;
    traffic_thread_low[link]    = thread_low;
    traffic_thread_high[link]   = thread_high;
    traffic_stride[link]        = stride;
    traffic_row_uses[link]      = row_uses;
    traffic_write_percent[link] = write_percent;
  endtask

  // Queues a whole burst at once, so that it leaves back to back.
  task automatic burst(int link, int lane, logic [31:0] banks, int thread_low, int thread_high,
                       int stride, int row_uses, int count);
    for (int n = 0; n < count; n++) begin
      int bank;
      int thread;
      bank = pick_bank(banks);
      if (row_left[lane][bank] <= 0) begin
        row_now[lane][bank]  = stimulus.below(1 << 17);
        row_left[lane][bank] = row_uses;
      end
      row_left[lane][bank]--;
      thread = thread_low + n % (thread_high - thread_low + 1);
      push(link, request(stimulus.below(100) < 30, thread, stride, lane, bank, row_now[lane][bank]));
    end
  endtask

  // ----------------------------------------------------------------
  // Waits
  // ----------------------------------------------------------------
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_lane(int lane, int cycles);
    repeat (cycles) @(negedge clk_ch[lane]);
  endtask

  task automatic wait_backlogs(int limit);
    for (int n = 0; n < limit && (backlog_of(0) > 0 || backlog_of(1) > 0); n++)
      @(posedge clk_core);
    if (backlog_of(0) > 0 || backlog_of(1) > 0)
      fail($sformatf("links still hold %0d and %0d requests after %0d core cycles",
                     backlog_of(0), backlog_of(1), limit));
  endtask

  task automatic wait_credits(int limit, string reason);
    int n;
    for (n = 0; n < limit; n++) begin
      if (scoreboard.link_credits[0] == LINK_CREDITS && scoreboard.link_credits[1] == LINK_CREDITS)
        break;
      @(posedge clk_core);
    end
    if (n == limit)
      fail($sformatf("%s: links hold %0d and %0d credits after %0d core cycles",
                     reason, scoreboard.link_credits[0], scoreboard.link_credits[1], limit));
  endtask

  // Waits until every request of one lane has been released, so that a
  // reset finds its partition empty.
  task automatic wait_lane_idle(int lane, int limit);
    int n;
    for (n = 0; n < limit && scoreboard.open_of(lane) > 0; n += 8)
      wait_core(8);
    if (scoreboard.open_of(lane) > 0)
      fail($sformatf("lane %0d: %0d requests still outstanding after %0d core cycles",
                     lane, scoreboard.open_of(lane), limit));
  endtask

  // Waits until every request that must arrive has arrived.
  task automatic drain(int limit);
    int n;
    traffic_enable = 0;
    wait_backlogs(limit);
    for (n = 0; n < limit && scoreboard.open_count > 0; n += 16)
      wait_core(16);
    if (scoreboard.open_count > 0)
      fail($sformatf("%0d requests still outstanding after %0d core cycles", scoreboard.open_count, limit));
    wait_core(50);
    wait_credits(limit, "drain");
  endtask

  // ----------------------------------------------------------------
  // Core reset counts
  // ----------------------------------------------------------------
  // Commands that a lane may send from the second clk_ch rise after
  // rst_core_n falls until its partition answers the sync word. The
  // bench counts them while the pin is low.
  localparam int CORE_RESET_RELEASES = 5;
  localparam int CORE_RESET_CYCLES   = 40;

  bit sync_skew;

  initial
    sync_skew = $test$plusargs("sync_skew");

  int core_reset_releases [LANES];
  int core_reset_rises [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_reset_releases
    always @(posedge clk_ch[i])
      core_reset_rises[i] = rst_core_n ? 0 : core_reset_rises[i] + 1;

    always @(negedge clk_ch[i])
      if (check_enable && core_reset_rises[i] >= 2 && cmd_valid[i] === 1'b1)
        core_reset_releases[i]++;
  end

  task automatic check_core_reset_releases();
    string counts;
    foreach (core_reset_releases[lane]) begin
      if (core_reset_releases[lane] > CORE_RESET_RELEASES)
        fail($sformatf("lane %0d sent %0d commands from the second clk_ch rise after rst_core_n fell, at most %0d allowed",
                       lane, core_reset_releases[lane], CORE_RESET_RELEASES));
      counts = {counts, $sformatf(" %0d", core_reset_releases[lane])};
    end
    note($sformatf("commands of lanes 0 to 7 from the second clk_ch rise after rst_core_n fell:%s", counts));
  endtask

  // A queue that has carried traffic and is empty holds both pointers at
  // one value other than zero.
  task automatic note_idle_queues(string what);
    logic [7:0] idle;
    foreach (idle[lane])
      idle[lane] = scoreboard.releases[lane] > 0 && scoreboard.open_of(lane) == 0;
    note($sformatf("%s: lanes %b idle after traffic", what, idle));
    if (idle == '0)
      fail($sformatf("%s: no lane idle after traffic, so no queue is reset at equal pointers", what));
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  // Reset pins change just after a clk_core rise, so that the next rise
  // is the first cycle after a reset ends.
  task automatic core_reset(int cycles, int access_link);
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b0;
    scoreboard.core_reset_asserted(core_cycle);
    u_link0.flush();
    u_link1.flush();
    repeat (cycles) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    scoreboard.core_reset_released(core_cycle);
    if (access_link >= 0)
      push(access_link, request(1'b0, 3, 2, access_link * 4, 1, 5));
  endtask

  task automatic chan_reset_assert(int lane, bit held_in_top = 1'b0);
    @(posedge clk_core);
    #0.1;
    rst_ch_n[lane] = 1'b0;
    scoreboard.chan_reset_asserted(lane, core_cycle, held_in_top);
    credit_init_now[lane] = ring_credit_init[lane];
    hold_cycles_now[lane] = ring_hold_cycles[lane];
  endtask

  task automatic chan_reset_release(int lane, int access_link, output logic [127:0] access);
    @(posedge clk_core);
    #0.1;
    rst_ch_n[lane] = 1'b1;
    scoreboard.chan_reset_released(lane, core_cycle);
    access = '0;
    if (access_link >= 0) begin
      access = request(1'b1, 60, 2, lane, 3, 7);
      push(access_link, access);
    end
  endtask

  task automatic chan_reset_pulse(int lane);
    logic [127:0] unused;
    chan_reset_assert(lane);
    wait_lane(lane, 12);
    chan_reset_release(lane, -1, unused);
    wait_core(20);
  endtask

  task automatic ring_reset_values();
    foreach (ring_credit_init[lane]) begin
      ring_credit_init[lane] = CREDIT_INIT_RESET;
      ring_hold_cycles[lane] = HOLD_CYCLES_RESET;
    end
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    foreach (rst_ch_n[lane])
      rst_ch_n[lane] = 1'b0;
    #40.0;
    check_enable = 1;
    #5.0;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    foreach (rst_ch_n[lane])
      rst_ch_n[lane] = 1'b1;
    @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    scoreboard.core_reset_released(core_cycle);
  endtask

  // The ring is free while the slices sweep after the first core reset,
  // so register work that needs no traffic goes in that time.
  task automatic start_up_ring();
    repeat (2) @(negedge clk_ring);
    case (test_name)
      "reset_ring": begin
        block_add(0, REG_HIT_COST, HIT_COST_RESET);
        block_add(0, REG_DISCARD_COUNT + 7, 0);
        block_add(node_of(7), REG_HIT_COST, HIT_COST_RESET);
        block_add(node_of(7), REG_MISS_COST, MISS_COST_RESET);
        block_add(node_of(7), REG_HOLD_CYCLES, HOLD_CYCLES_RESET);
        block_add(node_of(7), REG_CREDIT_INIT, CREDIT_INIT_RESET);
        block_add(node_of(7), REG_PARITY_ERRORS, 0);
        block_write(0, REG_HIT_COST, 5);
        block_write(node_of(2), REG_CREDIT_INIT, 3);
        block_add(0, REG_HIT_COST, 5);
        block_add(node_of(2), REG_CREDIT_INIT, 3);
        block_write(0, REG_HIT_COST, HIT_COST_RESET);
        block_check("reset values and write-back");
      end
      "single_credit": begin
        for (int lane = 0; lane < LANES; lane++)
          block_write(node_of(lane), REG_CREDIT_INIT, CREDIT_COUNTS[lane]);
        block_check("credit_init");
      end
      // An odd hit_cost makes neighbouring finish times differ in bit 0.
      "release": begin
        for (int node = 0; node < RING_NODES; node++)
          block_write(node, REG_HIT_COST, STAMP_HIT_COST);
        for (int lane = 0; lane < LANES; lane++)
          block_write(node_of(lane), REG_MISS_COST, STAMP_MISS_COST[lane]);
        block_check("hit_cost and miss_cost");
        repeat (12) @(negedge clk_ring);
      end
      default: ;
    endcase
  endtask

  // ----------------------------------------------------------------
  // Common checks
  // ----------------------------------------------------------------
  function automatic int rank_of(int lane, logic [127:0] word);
    bit [50:0] key;
    key = {3'(lane), command_of(word)};
    if (!scoreboard.by_command.exists(key))
      return -1;
    return scoreboard.requests[scoreboard.by_command[key]].release_rank;
  endfunction

  // A sweep after a subchannel reset may still delay the burst.
  task automatic expect_credit_count(int lane, int expected, logic [31:0] banks);
    int previous;
    credit_stop[lane] = 1'b1;
    wait_lane(lane, 2 * STATUS_TO_LANE + 4);
    previous = backend_commands[lane];
    burst(0, lane, banks, 40, 40, 2, 1, expected + 4);
    for (int n = 0; n < 600 && backend_commands[lane] - previous < expected; n++)
      wait_lane(lane, 1);
    wait_lane(lane, 24);
    if (backend_commands[lane] - previous != expected)
      fail($sformatf("lane %0d: %0d commands sent with credits held back, expected %0d",
                     lane, backend_commands[lane] - previous, expected));
    credit_stop[lane] = 1'b0;
  endtask

  // Every lane at once, each against its own credit_init
  localparam int CREDIT_COUNTS [LANES] = '{1, 3, 6, 7, 2, 10, 11, 14};

  task automatic expect_credit_counts(logic [31:0] banks);
    int previous [LANES];
    int sent;
    foreach (credit_stop[lane])
      credit_stop[lane] = 1'b1;
    wait_core(2 * STATUS_TO_LANE + 4);
    foreach (previous[lane]) begin
      previous[lane] = backend_commands[lane];
      burst(lane / 4, lane, banks, 40 + lane, 40 + lane, 2, 1, CREDIT_COUNTS[lane] + 4);
    end
    for (int n = 0; n < 800; n++) begin
      sent = 0;
      foreach (previous[lane])
        if (backend_commands[lane] - previous[lane] >= CREDIT_COUNTS[lane])
          sent++;
      if (sent == LANES)
        break;
      wait_core(1);
    end
    wait_lane(0, 24);
    foreach (previous[lane])
      if (backend_commands[lane] - previous[lane] != CREDIT_COUNTS[lane])
        fail($sformatf("lane %0d: %0d commands sent with credits held back, expected %0d",
                       lane, backend_commands[lane] - previous[lane], CREDIT_COUNTS[lane]));
    foreach (credit_stop[lane])
      credit_stop[lane] = 1'b0;
  endtask

  task automatic check_discard_counts(logic [7:0] lanes);
    logic [31:0] frames[$];
    int          lane_list[$];
    int          data[$];
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane]) begin
        frames.push_back(u_ring.frame_of(0, 1'b0, REG_DISCARD_COUNT + lane, 0));
        lane_list.push_back(lane);
      end
    u_ring.transfer_block(frames, data);
    foreach (data[i])
      scoreboard.check_discards(lane_list[i], data[i]);
  endtask

  // ----------------------------------------------------------------
  // Stamping and release order across banks
  // ----------------------------------------------------------------
  // Every bank of every lane gets one request while all banks are held
  // not ready, and once they turn ready together each lane must release
  // its banks in the finish order that the slice model predicts. The
  // charges of that burst then set the climbing thread's clock, which a
  // second burst brackets between fresh threads. That burst also reads
  // back clocks that were ahead of VT through a whole scrub pass.
  localparam int STAMP_HIT_COST = 7;

  // A lane with a large miss_cost takes a small last stride, so that the
  // climbing thread's charges stay within the fresh threads' strides.
  localparam int STAMP_MISS_COST [LANES] = '{20, 45, 130, 300, 511, 77, 24, 200};

  function automatic int last_stride_limit(int lane);
    int limit;
    limit = 450 / (STAMP_MISS_COST[lane] - STAMP_HIT_COST);
    return limit < 1 ? 1 : limit > 12 ? 12 : limit;
  endfunction

  mcs_stamp_plan stamp_plans [LANES];

  // Steps first to last of every lane's plan
  task automatic push_plans(int first = 0, int last = BANKS - 1);
    logic [127:0] words [$];
    foreach (stamp_plans[lane])
      foreach (stamp_plans[lane].words[n])
        if (n >= first && n <= last)
          words.push_back(stamp_plans[lane].words[n]);
    foreach (words[i])
      push(lane_of(words[i]) / 4, words[i]);
  endtask

  task automatic release_held_banks(output int start_count [LANES]);
    wait_backlogs(3000);
    wait_core(100);
    foreach (start_count[lane])
      start_count[lane] = scoreboard.releases[lane];
    foreach (bank_hold[lane])
      bank_hold[lane] = '0;
    drain(3000);
  endtask

  // Before the first burst, a request of another thread opens the row of
  // the climbing thread's last step, so that step is a row hit and
  // carries no charge. Every other release there is a row miss, which
  // fills the charge queue while the climbing thread's first charges
  // wait in the return FIFO. Rows are even, so that a hit is not judged
  // on bit 0 alone.
  localparam int WARM_THREAD = 100;
  localparam int WARM_STEP   = 9;

  // The climbing thread's charged clock is checked only with +charge.
  // The simulation model from which mutants are drawn clears a clock on
  // every charge, where the RTL raises it, so the default runs leave the
  // check out.
  bit charge_check;

  initial
    charge_check = $test$plusargs("charge");

  // An idle scrub step takes a read and a write slot, so a pass over the
  // 256 words takes 512 core cycles.
  localparam int SCRUB_PASS = 600;

  task automatic check_stamp_order(int thread_base, int fresh_base);
    int          start_count [LANES];
    logic [47:0] command;

    foreach (stamp_plans[lane]) begin
      busy_cycles[lane]    = 0;
      credit_latency[lane] = 1;
      stamp_plans[lane]    = new(lane, STAMP_HIT_COST, scoreboard, stimulus);
      if (!stamp_plans[lane].stamp(thread_base, last_stride_limit(lane)))
        return;
    end

    // Open rows
    foreach (stamp_plans[lane]) begin
      command = command_of(stamp_plans[lane].words[WARM_STEP]);
      push(lane / 4, request(1'b0, WARM_THREAD, 1, lane, command_bank(command), command_row(command)));
    end
    drain(2000);
    foreach (bank_hold[lane])
      bank_hold[lane] = '1;
    wait_core(60);

    // Stamping
    push_plans();
    release_held_banks(start_count);
    foreach (stamp_plans[lane])
      stamp_plans[lane].check_order(start_count[lane], "stamping");

    // Charges
    foreach (stamp_plans[lane]) begin
      stamp_plans[lane].charge(WARM_STEP, STAMP_MISS_COST[lane]);
      if (!stamp_plans[lane].bracket(thread_base, fresh_base, charge_check))
        return;
    end
    wait_core(120);
    foreach (bank_hold[lane])
      bank_hold[lane] = '1;
    push_plans(EARLY_FIRST, EARLY_LAST);
    wait_backlogs(500);
    wait_core(SCRUB_PASS);
    push_plans(0, 0);
    push_plans(EARLY_LAST + 1, BANKS - 1);
    release_held_banks(start_count);
    foreach (stamp_plans[lane])
      stamp_plans[lane].check_order(start_count[lane], "charge");
  endtask

  // ----------------------------------------------------------------
  // Turns between the links
  // ----------------------------------------------------------------
  // Both links send a request to one bank and row of a lane in the same
  // cycle, three times per lane, with no other traffic. The turn starts
  // with link 0 after reset and changes with each such pair, and requests
  // to one bank and row leave in the order in which they reached the
  // queue.
  localparam int TURN_PAIRS = 3;

  task automatic check_link_turns();
    logic [127:0] words [LANES][TURN_PAIRS][LINKS];
    int           first;
    for (int pair = 0; pair < TURN_PAIRS; pair++)
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < LINKS; k++) begin
          words[lane][pair][k] = request(1'b0, 80 + k, 2, lane, 3 * lane + 1, 'h600 + lane);
          push(k, words[lane][pair][k]);
        end
        wait_core(4);
      end
    drain(2000);
    for (int lane = 0; lane < LANES; lane++)
      for (int pair = 0; pair < TURN_PAIRS; pair++) begin
        first = pair % 2;
        if (rank_of(lane, words[lane][pair][first]) > rank_of(lane, words[lane][pair][1 - first]))
          fail($sformatf("lane %0d: pair %0d sent on both links in one cycle reached the queue with link %0d first",
                         lane, pair, 1 - first));
      end
  endtask

  // ----------------------------------------------------------------
  // Exact hold time
  // ----------------------------------------------------------------
  // Four always-ready banks of each lane hold six row hits each, queued
  // while the banks are held. Each bank must then be picked once every
  // hold cycles, no sooner and no later.
  localparam int HOLD_BANKS = 4;
  localparam int HOLD_HITS  = 6;

  task automatic check_hold_exact(int hold);
    logic [127:0] words [LANES][HOLD_BANKS][HOLD_HITS];
    longint       previous;
    longint       gap;
    int           bank;
    int           wrong;

    for (int lane = 0; lane < LANES; lane++)
      block_write(node_of(lane), REG_HOLD_CYCLES, hold);
    block_check("hold_cycles");
    repeat (12) @(negedge clk_ring);

    foreach (bank_hold[lane]) begin
      hold_cycles_now[lane] = hold;
      bank_hold[lane]       = '1;
      busy_cycles[lane]     = 0;
      credit_latency[lane]  = 1;
      refresh_period[lane]  = 0;
    end
    for (int n = 0; n < HOLD_HITS; n++)
      for (int lane = 0; lane < LANES; lane++)
        for (int j = 0; j < HOLD_BANKS; j++) begin
          bank = (lane + 1) % 8 + 8 * j;
          words[lane][j][n] = request(n % 2 == 1, 220 + j, 3, lane, bank, 'h2000 + bank);
          push((lane + j) % LINKS, words[lane][j][n]);
        end
    wait_backlogs(2000);
    wait_core(100);
    foreach (bank_hold[lane])
      bank_hold[lane] = '0;
    drain(3000);

    for (int lane = 0; lane < LANES; lane++) begin
      wrong = 0;
      for (int j = 0; j < HOLD_BANKS; j++) begin
        bank     = (lane + 1) % 8 + 8 * j;
        previous = -1;
        for (int n = 0; n < HOLD_HITS; n++) begin
          if (rank_of(lane, words[lane][j][n]) < 0)
            break;
          gap = scoreboard.requests[scoreboard.by_command[{3'(lane), command_of(words[lane][j][n])}]].release_cycle
                - previous;
          if (previous >= 0 && gap != longint'(hold)) begin
            wrong++;
            if (wrong == 1)
              fail($sformatf("lane %0d bank %0d: row hit %0d left %0d cycles after the previous one, hold_cycles %0d",
                             lane, bank, n, gap, hold));
          end
          previous += gap;
        end
      end
      if (wrong > 1)
        fail($sformatf("lane %0d: %0d picks missed the hold time", lane, wrong));
    end
  endtask

  // ----------------------------------------------------------------
  // Ring registers of all nodes
  // ----------------------------------------------------------------
  // Two complementary rounds, so that every register bit of every node is
  // written both ways. The values differ between nodes, and each round
  // reads back only after all nodes are written, to show a write that
  // lands in the wrong node or register.
  function automatic int ring_pattern(int node, int address, int round);
    int value;
    int mask;
    case (address)
      REG_HIT_COST:    begin value = 'h5 ^ (node * 'h7);   mask = 'hf;   end
      REG_MISS_COST:   begin value = 'h0aa ^ (node * 'h47); mask = 'h1ff; end
      REG_HOLD_CYCLES: begin value = 'h5a ^ (node * 'h13);  mask = 'hff;  end
      default:         begin value = 'ha ^ (node * 'h3);   mask = 'hf;   end
    endcase
    value &= mask;
    if (round == 1)
      value = ~value & mask;
    return value;
  endfunction

  task automatic check_ring_registers();
    int addresses[4] = '{REG_HIT_COST, REG_MISS_COST, REG_HOLD_CYCLES, REG_CREDIT_INIT};
    for (int round = 0; round < 2; round++) begin
      block_write(0, REG_HIT_COST, ring_pattern(0, REG_HIT_COST, round));
      for (int lane = 0; lane < LANES; lane++)
        foreach (addresses[i])
          block_write(node_of(lane), addresses[i], ring_pattern(node_of(lane), addresses[i], round));

      // A read-only counter keeps its count when written, and the write
      // lands in no other register
      if (round == 1)
        for (int lane = 0; lane < LANES; lane++)
          block_write(node_of(lane), REG_PARITY_ERRORS, 'h5a5a);

      block_add(0, REG_HIT_COST, ring_pattern(0, REG_HIT_COST, round));
      for (int lane = 0; lane < LANES; lane++)
        foreach (addresses[i])
          block_add(node_of(lane), addresses[i], ring_pattern(node_of(lane), addresses[i], round));
      if (round == 1)
        for (int lane = 0; lane < LANES; lane++)
          block_add(node_of(lane), REG_PARITY_ERRORS, backend_parity_injected[lane]);
      block_check($sformatf("register pattern %0d", round));
    end
  endtask

  function automatic int figure(int count, longint cycles);
    return cycles > 0 ? int'((longint'(count) * 1000) / cycles) : 0;
  endfunction

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------
  task automatic run_workload();
    int     sent_start;
    longint cycle_start;
    int     sent_end;
    foreach (refresh_period[lane]) begin
      refresh_period[lane] = 950;
      refresh_length[lane] = 26;
    end
    set_traffic(0, 8'h0f, '1, 0, 255, 0, 4, 25);
    set_traffic(1, 8'hf0, '1, 0, 255, 0, 4, 25);
    thread_turn[1] = 128;
    traffic_enable = 1;
    wait_core(100);
    sent_start  = scoreboard.link_sent[0] + scoreboard.link_sent[1];
    cycle_start = core_cycle;
    wait_core(600);
    sent_end = scoreboard.link_sent[0] + scoreboard.link_sent[1];
    $display("FIGURE accepted_per_kcycle %0d", figure(sent_end - sent_start, core_cycle - cycle_start));
    drain(5000);
  endtask

  task automatic run_release();
    int     start_count;
    longint first_cycle;
    longint last_cycle;
    int     window;
    check_stamp_order(160, 200);
    window            = 100;
    bank_hold[0]      = '1;
    busy_cycles[0]    = 0;
    credit_latency[0] = 1;
    set_traffic(0, 8'h01, '1, 0, 63, 0, 4, 30);
    set_traffic(1, 8'h01, '1, 64, 127, 0, 4, 30);
    traffic_cap[0] = 160;
    traffic_enable = 1;
    for (int n = 0; n < 4000 && traffic_cap[0] != 0; n++)
      wait_core(1);
    traffic_enable = 0;
    wait_backlogs(2000);
    wait_core(100);

    @(negedge clk_ch[0]);
    start_count  = scoreboard.releases[0];
    bank_hold[0] = '0;
    first_cycle  = -1;
    for (int n = 0; n < 2000 && scoreboard.releases[0] < start_count + window; n++) begin
      @(negedge clk_ch[0]);
      #0.2;
      if (first_cycle < 0 && scoreboard.releases[0] > start_count)
        first_cycle = lane_cycle[0];
    end
    last_cycle = lane_cycle[0];
    if (scoreboard.releases[0] < start_count + window)
      fail($sformatf("lane 0 released only %0d of %0d in the burst", scoreboard.releases[0] - start_count, window));
    $display("FIGURE release_per_kcycle %0d", figure(window, last_cycle - first_cycle + 1));
    drain(5000);
  endtask

  task automatic run_reset_core();
    int kept;

    // Lane 6 filled with its banks not ready, lane 7 loaded with row misses
    set_traffic(0, 8'h40, '1, 0, 127, 0, 4, 25);
    set_traffic(1, 8'h3f, '1, 128, 255, 0, 4, 25);
    bank_hold[6]      = '1;
    bank_hold[7]      = '1;
    busy_cycles[7]    = 0;
    credit_latency[7] = 1;
    traffic_cap[6]    = 150;
    burst(1, 7, '1, 192, 223, 4, 1, 60);
    traffic_enable = 1;
    for (int n = 0; n < 1000 && traffic_cap[6] != 0; n++)
      wait_core(1);
    traffic_lanes[0] = 8'h07;
    wait_core(60);
    if (traffic_cap[6] != 0)
      fail("lane 6 did not receive its fill before the core reset");

    // With the skewed synchronizers, lanes 0 to 5 go idle first, so that
    // their queues meet the reset empty at equal pointers.
    if (sync_skew) begin
      traffic_lanes[0] = 8'h00;
      traffic_lanes[1] = 8'h00;
      for (int lane = 0; lane < 6; lane++)
        wait_lane_idle(lane, 2000);
      note_idle_queues("core reset");
    end

    // Lane 7 releases at full rate as the reset comes, so that its
    // partition holds a return message that it has not yet sent. The
    // reset lasts long enough for every partition to stall.
    @(negedge clk_ch[7]);
    bank_hold[7] = '0;
    wait_core(20);
    traffic_enable = 0;
    foreach (core_reset_releases[lane])
      core_reset_releases[lane] = 0;
    core_reset(CORE_RESET_CYCLES, 0);
    check_core_reset_releases();

    // Lane 6's kept entries leave while its slice still sweeps.
    wait_core(30);
    bank_hold[6] = '0;
    wait_credits(1000, "core reset");
    wait_backlogs(200);

    traffic_lanes[0] = 8'h47;
    traffic_lanes[1] = 8'hbf;
    traffic_enable   = 1;
    wait_core(150);
    drain(5000);

    for (int lane = 0; lane < LANES; lane++) begin
      kept = scoreboard.check_survivors(scoreboard.core_epoch, lane);
      if (lane >= 6)
        note($sformatf("lane %0d released %0d requests from its batch table after the core reset", lane, kept));
      if (lane == 6 && kept < BATCH_DEPTH_MIN)
        fail($sformatf("lane 6 kept only %0d requests across the core reset", kept));
    end

    // Short core resets while every lane releases row misses, so that a
    // sync word meets releases in flight
    if ($test$plusargs("sync_in_flight"))
      for (int round = 0; round < 12; round++) begin
        traffic_cap[6] = -1;
        foreach (busy_cycles[lane]) begin
          busy_cycles[lane]    = 0;
          credit_latency[lane] = 1;
          bank_hold[lane]      = '1;
        end
        set_traffic(0, 8'h0f, '1, 0, 127, 0, 1, 25);
        set_traffic(1, 8'hf0, '1, 128, 255, 0, 1, 25);
        traffic_enable = 1;
        wait_core(80);
        traffic_enable = 0;
        foreach (bank_hold[lane])
          bank_hold[lane] = '0;
        wait_core(10 + stimulus.below(30));
        foreach (core_reset_releases[lane])
          core_reset_releases[lane] = 0;
        core_reset(4 + stimulus.below(CORE_RESET_CYCLES), -1);
        check_core_reset_releases();
        wait_credits(1000, $sformatf("core reset %0d with releases in flight", round));
        drain(5000);
        for (int lane = 0; lane < LANES; lane++)
          void'(scoreboard.check_survivors(scoreboard.core_epoch, lane));
      end
  endtask

  // Threads that fell idle at points spread over the race must start
  // from VT again, and so leave ahead of a thread stamped just after the
  // race with twice their stride. Without the scrub, an idle clock
  // that fell between half and the whole range behind VT looks ahead of
  // it and saturates. Lane 5 races on link 0 and lane 3 on link 1.
  localparam int SCRUB_THREAD = 122;
  localparam int SCRUB_IDLE   = 4;
  localparam int RACE_STEPS   = 48;
  localparam int RACE_GAP     = 8;
  localparam int RACE_LANES [LINKS] = '{5, 3};

  task automatic check_scrub_raise();
    logic [127:0] idle_words [LINKS][$];
    logic [127:0] recent [LINKS];
    int           lane;
    traffic_enable = 0;
    for (int k = 0; k < LINKS; k++)
      push(k, request(1'b0, SCRUB_THREAD - 1, 1, RACE_LANES[k], 16, 'h710));
    for (int k = 0; k < LINKS; k++)
      wait_lane_idle(RACE_LANES[k], 2000);
    wait_core(60);

    for (int k = 0; k < LINKS; k++) begin
      lane            = RACE_LANES[k];
      bank_hold[lane] = '1;
    end
    wait_lane(RACE_LANES[0], STATUS_TO_LANE);
    for (int k = 0; k < LINKS; k++) begin
      lane = RACE_LANES[k];
      for (int j = 0; j <= SCRUB_IDLE; j++) begin
        idle_words[k].push_back(request(1'b0, SCRUB_THREAD + j, 1, lane, 24 + j, 'h720 + j));
        push(k, idle_words[k][$]);
      end
      recent[k] = request(1'b0, SCRUB_THREAD - 1, 2, lane, 17, 'h711);
      push(k, recent[k]);
    end
    wait_backlogs(2000);
    wait_core(60);
    for (int k = 0; k < LINKS; k++)
      bank_hold[RACE_LANES[k]] = '0;
    for (int k = 0; k < LINKS; k++) begin
      lane = RACE_LANES[k];
      wait_lane_idle(lane, 2000);
      foreach (idle_words[k][j])
        if (rank_of(lane, idle_words[k][j]) > rank_of(lane, recent[k]))
          fail($sformatf("lane %0d: thread %0d, idle through the race, left after a recent thread of twice its stride",
                         lane, SCRUB_THREAD + j));
    end
    traffic_enable = 1;
  endtask

  task automatic run_reset_chan();
    logic [127:0] access;
    logic [127:0] fair_words[$];
    int           threads_by_rank[int];
    int           count_a;
    int           count_b;
    int           worst;
    int           start_count;

    // Drive threads 201 and 203 far ahead on lanes 5 and 3. A request
    // every few cycles lets each saturated finish return and raise VT
    // before the next one is stamped, where a queue full of them would
    // hold VT back.
    foreach (RACE_LANES[k]) begin
      busy_cycles[RACE_LANES[k]]    = 2;
      credit_latency[RACE_LANES[k]] = 3;
    end
    set_traffic(1, 8'hd7, '1, 0, 255, 0, 4, 25);
    traffic_enable = 1;
    for (int n = 0; n < RACE_STEPS; n++) begin
      for (int k = 0; k < LINKS; k++) begin
        if (n % (RACE_STEPS / SCRUB_IDLE) == 0)
          push(k, request(1'b0, SCRUB_THREAD + n / (RACE_STEPS / SCRUB_IDLE), 1, RACE_LANES[k], 20 + k, 'h700 + n));
        push(k, request(1'b0, 201 + 2 * k, 255, RACE_LANES[k], stimulus.below(BANKS), stimulus.below(1 << 17)));
      end
      wait_core(RACE_GAP);
    end
    wait_lane_idle(5, 2000);
    check_scrub_raise();

    // Reset lane 5 alone, with requests to it while it is held
    if (sync_skew)
      note_idle_queues("lane 5 reset");
    chan_reset_assert(5);
    wait_core(DISCARD_MARGIN + 4);
    set_traffic(0, 8'h20, '1, 50, 59, 0, 4, 30);
    traffic_cap[5] = 20;
    wait_core(30);
    traffic_lanes[0] = 8'h00;
    traffic_cap[5]   = -1;
    wait_lane(5, 4);
    chan_reset_release(5, -1, access);

    // Reset it again while the sweep holds new requests in the link
    // buffer, so that they are discarded at dispatch, then send a request
    // in the first cycle after the reset ends.
    wait_core(EDGE_WINDOW);
    for (int n = 0; n < 4; n++)
      push(0, request(1'b0, 70 + n, 3, 5, 8 + n, 40));
    wait_core(60);
    chan_reset_assert(5, 1'b1);
    wait_lane(5, 12);
    chan_reset_release(5, 0, access);
    drain(5000);
    if (rank_of(5, access) < 0)
      note("the request in the first cycle after rst_ch5_n rose was discarded");
    else
      note("the request in the first cycle after rst_ch5_n rose was released");

    // Row hits to two always-ready banks test hold_cycles after the reset
    busy_cycles[5] = 0;
    burst(0, 5, 32'h0000_0101, 70, 70, 2, 8, 24);
    drain(2000);
    busy_cycles[5] = 2;

    // Two threads of equal stride after the reset. Each thread has four
    // requests at each finish time, so a fair order keeps them within four.
    bank_hold[5] = '1;
    for (int n = 0; n < 16; n++) begin
      fair_words.push_back(request(1'b0, 201, 4, 5, n, 100 + n));
      push(0, fair_words[$]);
      fair_words.push_back(request(1'b0, 202, 4, 5, 16 + n, 200 + n));
      push(1, fair_words[$]);
    end
    wait_backlogs(500);
    wait_core(60);
    start_count  = scoreboard.releases[5];
    bank_hold[5] = '0;
    drain(2000);
    foreach (fair_words[i])
      threads_by_rank[rank_of(5, fair_words[i]) - start_count] = command_thread(command_of(fair_words[i]));
    worst = 0;
    for (int rank = 0; rank < 32; rank++) begin
      if (!threads_by_rank.exists(rank)) begin
        fail($sformatf("lane 5: release %0d of the fair burst is missing", rank));
        break;
      end
      if (threads_by_rank[rank] == 201)
        count_a++;
      else
        count_b++;
      if (count_a - count_b > worst)
        worst = count_a - count_b;
      if (count_b - count_a > worst)
        worst = count_b - count_a;
    end
    note($sformatf("lane 5: threads 201 and 202 were at most %0d releases apart", worst));
    if (worst > 4)
      fail($sformatf("lane 5: threads of equal stride were %0d releases apart after the reset", worst));
    check_discard_counts(8'h21);
  endtask

  task automatic run_reset_ring();
    logic [31:0]  frames[$];
    int           data[$];
    logic [127:0] unused;
    scan_clock_on = 1;

    // Reset values and write-back are read in start_up_ring.
    chan_reset_pulse(2);

    // Ring resets in mid-traffic
    set_traffic(0, 8'h0f, '1, 0, 127, 0, 4, 25);
    set_traffic(1, 8'hf0, '1, 128, 255, 0, 4, 25);
    traffic_enable = 1;
    wait_core(60);

    // A write frame one cycle before the reset ends is dropped whole, and
    // a read after it comes back intact. The read follows at once, or
    // after one idle cycle where a node drops every byte up to its first
    // idle cycle.
    ring_reset();
    @(negedge clk_ring);
    frames.push_back(u_ring.frame_of(node_of(2), 1'b1, REG_CREDIT_INIT, 9));
    if (!RING_DROP_TO_IDLE)
      frames.push_back(u_ring.frame_of(node_of(2), 1'b0, REG_CREDIT_INIT, 0));
    u_ring.send_train(frames);
    if (RING_DROP_TO_IDLE) begin
      frames.push_back(u_ring.frame_of(node_of(2), 1'b0, REG_CREDIT_INIT, 0));
      @(negedge clk_ring);
      u_ring.send_train(frames[1:1]);
    end
    void'(frames.pop_front());
    u_ring.collect_train(frames, data);
    if (data[0] != CREDIT_INIT_RESET)
      fail($sformatf("credit_init reads %0d after a write one cycle before the ring reset ended, expected %0d",
                     data[0], CREDIT_INIT_RESET));
    repeat (4) @(negedge clk_ring);
    u_ring.expect_quiet("frame one cycle before the ring reset ended");

    // A frame in the first cycle after the reset ends is taken. credit_init
    // is a static setting, so lane 2 is held in reset while it changes.
    chan_reset_assert(2);
    ring_reset();
    repeat (2) @(negedge clk_ring);
    block_write(node_of(2), REG_CREDIT_INIT, 5);
    block_add(node_of(2), REG_CREDIT_INIT, 5);
    block_add(0, REG_HIT_COST, HIT_COST_RESET);
    block_check("frame in the first cycle after the ring reset", 1'b1);
    credit_init_now[2] = ring_credit_init[2];

    // Lane 2 is released with the links idle. A request near the release
    // waits out the slice's sweep and may reach the back end after
    // credit_stop is set, where it takes one of the credits counted below.
    drain(5000);
    chan_reset_release(2, -1, unused);

    // The partition counts against the reset value 8 until the copy of
    // credit_init arrives, about six ring cycles after its reset ends.
    repeat (12) @(negedge clk_ring);
    expect_credit_count(2, 5, 32'h0fff_0000);
    drain(2000);

    // With no traffic left, the registers can take values out of use.
    // The pattern needs only clk_ring, so the other clocks stop to keep
    // the run short.
    clocks_stopped = 1;
    check_ring_registers();
    check_ring_scan_mode();
    clocks_stopped = 0;
  endtask

  // ----------------------------------------------------------------
  // Ring latency
  // ----------------------------------------------------------------
  // Every node is one register stage, and node 0 registers a byte in the
  // cycle in which it is sampled, so a frame leaves the ring
  // RING_NODES - 1 cycles after it enters. While ring_latency_watch is
  // set, each frame's first byte is timed from ring_in to ring_out.
  bit     ring_latency_watch = 1'b0;
  longint ring_cycle;
  longint ring_frame_start [$];
  int     ring_in_bytes;
  int     ring_out_bytes;
  int     ring_latency_errors;

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (ring_latency_watch && ring_in_valid === 1'b1) begin
      if (ring_in_bytes == 0)
        ring_frame_start.push_back(ring_cycle);
      ring_in_bytes = (ring_in_bytes + 1) % 4;
    end else begin
      ring_in_bytes = 0;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_latency_watch && ring_out_valid === 1'b1) begin
      if (ring_out_bytes == 0 && ring_frame_start.size() > 0) begin
        if (ring_cycle - ring_frame_start[0] != longint'(RING_NODES - 1)) begin
          ring_latency_errors++;
          if (ring_latency_errors == 1)
            fail($sformatf("ring frame left %0d cycles after it entered, expected %0d",
                           ring_cycle - ring_frame_start[0], RING_NODES - 1));
        end
        void'(ring_frame_start.pop_front());
      end
      ring_out_bytes = (ring_out_bytes + 1) % 4;
    end else begin
      ring_out_bytes = 0;
    end
  end

  // In scan_mode every clock root takes scan_clk, which here follows
  // clk_ring edge for edge, so that the switch makes no glitch. The
  // stopped clocks follow it too, because the back ends check clk_fwd
  // against clk_ch. One read per node, each frame timed.
  bit scan_follows_ring = 1'b0;

  always @(clk_ring)
    if (scan_follows_ring) begin
      scan_clk = clk_ring;
      clk_core = clk_ring;
      foreach (clk_ch[lane])
        clk_ch[lane] = clk_ring;
    end

  task automatic check_ring_scan_mode();
    @(negedge clk_ring);
    scan_clock_on     = 0;
    scan_clk          = 1'b0;
    clk_core          = 1'b0;
    foreach (clk_ch[lane])
      clk_ch[lane] = 1'b0;
    scan_follows_ring = 1'b1;
    scan_mode         = 1'b1;
    ring_frame_start.delete();
    ring_latency_watch = 1'b1;
    block_add(0, REG_HIT_COST, ring_pattern(0, REG_HIT_COST, 1));
    for (int lane = 0; lane < LANES; lane++)
      block_add(node_of(lane), REG_HOLD_CYCLES, ring_pattern(node_of(lane), REG_HOLD_CYCLES, 1));
    block_check("ring in scan_mode");
    ring_latency_watch = 1'b0;
    if (ring_frame_start.size() > 0)
      fail($sformatf("%0d ring frames timed in scan_mode never left", ring_frame_start.size()));
    @(negedge clk_ring);
    scan_mode         = 1'b0;
    scan_follows_ring = 1'b0;
  endtask

  task automatic run_held_chan();
    int           sent_start;
    longint       cycle_start;
    int           value;
    logic [127:0] access;
    int           rate;

    chan_reset_assert(2);
    wait_core(DISCARD_MARGIN + 4);
    set_traffic(0, 8'h0f, '1, 0, 127, 0, 4, 25);
    set_traffic(1, 8'hf4, '1, 128, 255, 0, 4, 25);
    traffic_enable = 1;
    wait_core(40);
    sent_start  = scoreboard.link_sent[0] + scoreboard.link_sent[1];
    cycle_start = core_cycle;
    wait_core(150);
    rate = figure(scoreboard.link_sent[0] + scoreboard.link_sent[1] - sent_start, core_cycle - cycle_start);
    $display("FIGURE held_accepted_per_kcycle %0d", rate);
    if (rate < 1500)
      fail($sformatf("%0d requests per 1,000 core cycles with lane 2 held in reset", rate));
    traffic_enable = 0;
    wait_backlogs(200);
    wait_core(60);
    ring_read(0, REG_DISCARD_COUNT + 2, value);
    scoreboard.check_discards(2, value);

    // Core reset in mid-traffic while lane 2 stays in reset
    traffic_enable = 1;
    wait_core(60);
    traffic_enable = 0;
    core_reset(12, -1);
    wait_credits(1000, "core reset with lane 2 held");
    traffic_enable = 1;
    wait_core(40);
    traffic_lanes[0] = 8'h0b;
    traffic_lanes[1] = 8'hf0;
    wait_core(30);
    traffic_enable = 0;
    wait_backlogs(500);

    // Release lane 2 with a request in the first cycle after it
    chan_reset_release(2, 0, access);
    wait_core(40);
    traffic_lanes[0] = 8'h0f;
    traffic_lanes[1] = 8'hf4;
    traffic_enable   = 1;
    wait_core(60);
    drain(5000);
    check_discard_counts(8'h05);

    // Every lane in reset at once, each with its own number of requests,
    // so that every count passes 256
    for (int lane = 0; lane < LANES; lane++)
      chan_reset_assert(lane);
    wait_core(DISCARD_MARGIN + 4);
    for (int n = 0; n < 256 + LANES; n++)
      for (int lane = 0; lane < LANES; lane++)
        if (n < 256 + lane)
          push(lane % LINKS, request(1'b0, n % 256, 1, lane, n % BANKS, 'h800 + lane));
    wait_backlogs(2000);
    wait_core(20);
    for (int lane = 0; lane < LANES; lane++)
      chan_reset_release(lane, -1, access);
    drain(2000);
    check_discard_counts(8'hff);
  endtask

  task automatic run_back_to_back();
    check_link_turns();
    busy_cycles[3] = 2;

    // One thread back to back, one row miss in two, so that charges of the
    // same thread are in flight while the stream arrives
    burst(0, 3, 32'h0000_000f, 7, 7, 3, 2, 48);
    burst(1, 4, 32'h0000_f000, 9, 9, 5, 4, 48);
    wait_backlogs(2000);

    // Groups of four threads, each meeting whatever the slice then holds
    for (int group = 0; group < 6; group++) begin
      burst(0, 3, 32'h00f0_0000, 10, 13, 3, 4, 4);
      wait_backlogs(100);
      wait_core(3 + 4 * group);
    end
    burst(0, 3, 32'h00f0_0000, 10, 13, 3, 4, 32);
    burst(1, 3, 32'h00f0_0000, 10, 13, 3, 4, 32);
    wait_backlogs(2000);

    // One thread from both links
    burst(0, 3, 32'h0000_0003, 7, 7, 3, 4, 24);
    burst(1, 3, 32'h0000_0003, 7, 7, 3, 4, 24);
    drain(5000);
  endtask

  // Side process for work that runs beside the main sequence. It stands
  // in for fork and join, which Verilator's split output mis-compiles in
  // a large initial block.
  localparam int SIDE_RING_START = 0;

  event side_start;
  int   side_job;
  bit   side_done;

  initial begin
    forever begin
      @(side_start);
      case (side_job)
        SIDE_RING_START: start_up_ring();
        default:         fail($sformatf("unknown side job %0d", side_job));
      endcase
      side_done = 1'b1;
    end
  end

  task automatic run_beside(int job);
    side_done = 1'b0;
    side_job  = job;
    -> side_start;
  endtask

  task automatic wait_beside();
    wait (side_done);
  endtask

  // Link credits and the ring's start-up run side by side
  task automatic start_up_links_and_ring();
    run_beside(SIDE_RING_START);
    wait_credits(1000, "start-up");
    wait_beside();
  endtask

  task automatic run_single_credit();
    logic [127:0] unused;
    for (int lane = 0; lane < LANES; lane++)
      chan_reset_assert(lane);
    wait_lane(1, 12);
    for (int lane = 0; lane < LANES; lane++)
      chan_reset_release(lane, -1, unused);
    busy_cycles[1]    = 0;
    credit_latency[1] = 1;
    busy_cycles[4]    = 2;
    credit_latency[4] = 6;
    expect_credit_counts(32'h0000_00ff);
    drain(2000);
    burst(0, 1, 32'h0020_0020, 30, 33, 2, 4, 60);
    burst(1, 4, 32'h0000_0f00, 34, 37, 2, 4, 60);
    drain(5000);
  endtask

  task automatic run_bank_hold();
    logic [127:0] first_write;
    logic [127:0] late_read;
    logic [127:0] other_write;
    logic [127:0] other_read;
    longint       hold_start;

    refresh_period[6] = 250;
    refresh_length[6] = 10;
    busy_cycles[6]    = 3;
    credit_latency[6] = 3;
    set_traffic(1, 8'hbf, '1, 0, 200, 0, 4, 25);
    traffic_enable = 1;
    wait_core(100);

    @(negedge clk_ch[6]);
    bank_hold[6][0] = 1'b1;
    hold_start      = lane_cycle[6];
    first_write     = request(1'b1, 255, 255, 6, 0, 'h1234);
    push(0, first_write);
    other_write     = request(1'b1, 254, 255, 6, 0, 'h1234);
    push(0, other_write);
    set_traffic(0, 8'h40, 32'hffff_fffe, 255, 255, 255, 1, 30);
    wait_lane(6, 150);
    traffic_lanes[0] = 8'h00;
    wait_backlogs(500);
    late_read  = request(1'b0, 255, 255, 6, 0, 'h1234);
    push(0, late_read);
    other_read = request(1'b0, 254, 255, 6, 0, 'h1234);
    push(0, other_read);
    wait (lane_cycle[6] >= hold_start + 200);
    @(negedge clk_ch[6]);
    bank_hold[6][0] = 1'b0;
    wait_core(100);
    drain(5000);
    if (rank_of(6, first_write) < 0 || rank_of(6, late_read) < 0
        || rank_of(6, first_write) > rank_of(6, late_read))
      fail($sformatf("lane 6: write ranked %0d and the later read %0d on the held bank",
                     rank_of(6, first_write), rank_of(6, late_read)));
    if (rank_of(6, other_write) > rank_of(6, other_read))
      fail("lane 6: the second write left after its read on the held bank");

    // Above 32, so that the upper counter bits toggle, and long enough
    // that a bank freed early has its next entry ready to go
    check_hold_exact(40);
    check_vt_hold();
  endtask

  // ----------------------------------------------------------------
  // VT held behind a waiting request
  // ----------------------------------------------------------------
  // Bank 0 of every lane holds a fresh thread's request at finish F
  // while thread 255 at stride 255 races through the ready banks. VT
  // must stop at F + 4095, so a fresh thread's request sent after the
  // race (bank 2, VT + hit_cost) leaves before a saturated request sent
  // in mid-race (bank 1, VT + 4096). Were VT to follow the race, the
  // fresh request would leave last.
  localparam int HOLD_RACE_STEPS = 24;
  localparam int HOLD_RACE_GAP   = 8;

  task automatic check_vt_hold();
    logic [127:0] saturated [LANES];
    logic [127:0] fresh [LANES];

    foreach (bank_hold[lane]) begin
      bank_hold[lane]      = 32'h0000_0007;
      busy_cycles[lane]    = 0;
      credit_latency[lane] = 1;
    end
    wait_lane(0, STATUS_TO_LANE);
    for (int lane = 0; lane < LANES; lane++)
      push(lane % LINKS, request(1'b0, 250, 1, lane, 0, 'h5000));
    for (int n = 0; n < 2 * HOLD_RACE_STEPS; n++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (n == HOLD_RACE_STEPS) begin
          saturated[lane] = request(1'b0, 255, 255, lane, 1, 'h5100);
          push(lane % LINKS, saturated[lane]);
        end
        push(lane % LINKS, request(1'b0, 255, 255, lane, 3 + n % 29, 'h5200 + n));
      end
      wait_core(HOLD_RACE_GAP);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      fresh[lane] = request(1'b0, 251, 1, lane, 2, 'h5300);
      push(lane % LINKS, fresh[lane]);
    end
    wait_backlogs(2000);
    wait_core(100);
    foreach (bank_hold[lane])
      bank_hold[lane] = '0;
    drain(3000);
    for (int lane = 0; lane < LANES; lane++)
      if (rank_of(lane, fresh[lane]) < 0 || rank_of(lane, fresh[lane]) > rank_of(lane, saturated[lane]))
        fail($sformatf("lane %0d: a fresh request sent after the race left as release %0d, after a saturated one of the race (%0d)",
                       lane, rank_of(lane, fresh[lane]), rank_of(lane, saturated[lane])));
  endtask

  task automatic run_miss_only();
    longint first_release;
    longint last_release;
    int     count;
    foreach (busy_cycles[lane]) begin
      busy_cycles[lane]    = 2;
      credit_latency[lane] = 2;
    end
    set_traffic(0, 8'h01, '1, 0, 31, 0, 1, 50);
    set_traffic(1, 8'h80, '1, 32, 63, 0, 1, 50);
    traffic_cap[0] = 160;
    traffic_cap[7] = 160;
    traffic_enable = 1;
    for (int n = 0; n < 4000 && (traffic_cap[0] != 0 || traffic_cap[7] != 0); n++)
      wait_core(1);
    drain(5000);

    first_release = -1;
    last_release  = -1;
    count         = 0;
    foreach (scoreboard.requests[i])
      if (scoreboard.requests[i].lane == 0 && scoreboard.requests[i].fate == DELIVERED) begin
        if (first_release < 0 || scoreboard.requests[i].release_cycle < first_release)
          first_release = scoreboard.requests[i].release_cycle;
        if (scoreboard.requests[i].release_cycle > last_release)
          last_release = scoreboard.requests[i].release_cycle;
        count++;
      end
    $display("FIGURE miss_release_per_kcycle %0d", figure(count, last_release - first_release + 1));
    check_charges_land();
  endtask

  // ----------------------------------------------------------------
  // Every charge of a burst lands
  // ----------------------------------------------------------------
  // Thread 240 sends 16 requests of stride 1 to four banks of one group
  // on every lane, each to a new row, while the banks are held. Once
  // they turn ready every release is a row miss, and the charges of one
  // thread wait for each other, so the charge queue fills and messages
  // wait behind it. Each charge adds (miss_cost - hit_cost) to the group
  // clock, so the thread's next request must fall between two fresh
  // threads' requests whose finish times lie two below and two above the
  // sum. A lost charge or return message moves it out of that range.
  localparam int LAND_THREAD = 240;
  localparam int LAND_COUNT  = 16;
  localparam int LAND_GROUP  = 3;

  task automatic check_charges_land();
    logic [127:0] next [LANES];
    logic [127:0] below [LANES];
    logic [127:0] above [LANES];
    int           excess;
    int           bank;

    excess = MISS_COST_RESET - HIT_COST_RESET;
    foreach (bank_hold[lane]) begin
      bank_hold[lane]      = '1;
      busy_cycles[lane]    = 0;
      credit_latency[lane] = 1;
    end
    wait_lane(0, STATUS_TO_LANE);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < LAND_COUNT; n++) begin
        bank = 4 * LAND_GROUP + n % 4;
        push(lane % LINKS, request(1'b0, LAND_THREAD, 1, lane, bank, 'h6000 + n));
      end
    end
    wait_backlogs(2000);
    wait_core(60);
    foreach (bank_hold[lane])
      bank_hold[lane] = ~(32'hf << 4 * LAND_GROUP);
    wait_core(400);
    foreach (bank_hold[lane])
      bank_hold[lane] = '1;
    wait_lane(0, STATUS_TO_LANE);

    for (int lane = 0; lane < LANES; lane++) begin
      next[lane]  = request(1'b0, LAND_THREAD, 1, lane, 4 * LAND_GROUP, 'h6200);
      below[lane] = request(1'b0, LAND_THREAD + 1, excess * LAND_COUNT / 2, lane, 16, 'h6300);
      above[lane] = request(1'b0, LAND_THREAD + 2, excess * LAND_COUNT / 2 + 2, lane, 17, 'h6400);
      push(lane % LINKS, next[lane]);
      push(lane % LINKS, below[lane]);
      push(lane % LINKS, above[lane]);
    end
    wait_backlogs(2000);
    wait_core(60);
    foreach (bank_hold[lane])
      bank_hold[lane] = '0;
    drain(3000);

    for (int lane = 0; lane < LANES; lane++)
      if (!(rank_of(lane, below[lane]) < rank_of(lane, next[lane]) && rank_of(lane, next[lane]) < rank_of(lane, above[lane])))
        fail($sformatf("lane %0d: thread %0d after %0d charged misses left as release %0d, expected between %0d and %0d",
                       lane, LAND_THREAD, LAND_COUNT, rank_of(lane, next[lane]), rank_of(lane, below[lane]),
                       rank_of(lane, above[lane])));
  endtask

  task automatic run_parity();
    parity_permille[3]   = 60;
    credit_latency[3]    = 12;
    lost_credit_limit[3] = 3;
    bank_hold[3]         = 32'hffff_0000;

    // Bad words without a credit on every other lane
    foreach (parity_permille[lane])
      if (lane != 3)
        parity_permille[lane] = 20;
    set_traffic(0, 8'h08, '1, 0, 63, 0, 4, 30);
    set_traffic(1, 8'hf7, '1, 64, 255, 0, 4, 25);
    traffic_cap[3] = 70;
    traffic_enable = 1;
    for (int n = 0; n < 6000 && traffic_cap[3] != 0; n++)
      wait_core(1);
    traffic_lanes[1] = 8'h00;
    wait_lane(3, 160);
    foreach (parity_permille[lane])
      parity_permille[lane] = 0;
    bank_hold[3] = '0;
    drain(2000);
    if (backend_credits_lost[3] == 0)
      fail("lane 3: no credit was lost to a bad status word, so the run did not exercise the credit rule");
    note($sformatf("lane 3: %0d bad status words, %0d credits lost with them",
                   backend_parity_injected[3], backend_credits_lost[3]));
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 3 && backend_parity_injected[lane] == 0)
        fail($sformatf("lane %0d: no bad status word was sent", lane));
      block_add(node_of(lane), REG_PARITY_ERRORS, backend_parity_injected[lane]);
    end
    block_check("parity_errors");

    // A subchannel reset gives back the lost credits
    chan_reset_pulse(3);
    expect_credit_count(3, CREDIT_INIT_RESET, 32'h0000_0fff);
    drain(2000);
  endtask

  task automatic run_row_starve();
    logic [127:0] waiting [LINKS];
    logic [127:0] hits [LINKS][$];
    int           bank [LINKS];
    int           overtaken;
    bank[0]        = 9;
    bank[1]        = 20;
    busy_cycles[4] = 2;
    for (int k = 0; k < LINKS; k++) begin
      push(k, request(1'b0, 30 + k, 1, 4, bank[k], 'h0a0a));
      waiting[k] = request(1'b1, 30 + k, 1, 4, bank[k], 'h0b0b);
      push(k, waiting[k]);
    end
    for (int n = 0; n < 60; n++)
      for (int k = 0; k < LINKS; k++) begin
        hits[k].push_back(request(n % 3 == 0, 30 + k, 1, 4, bank[k], 'h0a0a));
        push(k, hits[k][$]);
      end
    drain(5000);
    for (int k = 0; k < LINKS; k++) begin
      overtaken = 0;
      for (int n = 0; n < hits[k].size(); n++)
        if (rank_of(4, hits[k][n]) < rank_of(4, waiting[k]))
          overtaken++;
      if (overtaken > 0)
        fail($sformatf("lane 4 bank %0d: %0d later row hits went ahead of the waiting request of lower finish time",
                       bank[k], overtaken));
    end
    check_row_choice();
    check_hit_no_charge();
  endtask

  // ----------------------------------------------------------------
  // Choice between rows and banks
  // ----------------------------------------------------------------
  // With hit_cost 1 a fresh thread's finish is VT plus its stride, so
  // finish times one apart can be set up while every bank of a lane is
  // held not ready. VT itself is not known, so each case is set up twice
  // with finish times of both parities or of four positions.
  //
  // Next request of a bank after a release: bank A releases row X, is
  // held not ready again, and then offers the head of row Y against bank
  // B of a lower group, whose request has a finish one later. Both turn
  // ready in one status word, and A must go first.
  //
  // New row of a waiting bank: a row's first request arrives behind
  // another row's request with a finish 3 later and must leave first.
  localparam int CHOICE_THREAD = 130;
  localparam int CHOICE_FIRST [2] = '{10, 61};

  // Releases the given requests of every lane from their banks, and
  // holds each bank not ready again as soon as its request has left.
  task automatic release_and_hold(logic [127:0] words [LANES][$], logic [31:0] banks);
    int waiting;
    foreach (bank_hold[lane])
      bank_hold[lane] = ~banks;
    for (int n = 0; n < 400; n++) begin
      waiting = 0;
      for (int lane = 0; lane < LANES; lane++)
        foreach (words[lane][i])
          if (rank_of(lane, words[lane][i]) >= 0)
            bank_hold[lane][command_bank(command_of(words[lane][i]))] = 1'b1;
          else
            waiting++;
      if (waiting == 0)
        break;
      wait_core(1);
    end
    if (waiting > 0)
      fail($sformatf("%0d requests of released banks still waiting", waiting));
    wait_core(60);
  endtask

  task automatic check_row_choice();
    logic [127:0] first_words [LANES][$];
    logic [127:0] head_words [LANES][2];
    logic [127:0] other_words [LANES][2];
    logic [127:0] older_words [LANES][4];
    logic [127:0] newer_words [LANES][4];
    int           bank_a;
    int           bank_b;

    for (int node = 0; node < RING_NODES; node++)
      block_write(node, REG_HIT_COST, 1);
    block_check("hit_cost 1");
    repeat (12) @(negedge clk_ring);

    foreach (bank_hold[lane])
      bank_hold[lane] = '1;
    wait_lane(0, STATUS_TO_LANE);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 2; k++) begin
        bank_a = 12 + 16 * k;
        bank_b = 4 + 16 * k;
        first_words[lane].push_back(request(1'b0, CHOICE_THREAD + 3 * k, 4 + k, lane, bank_a, 'h3100 + k));
        head_words[lane][k]  = request(1'b0, CHOICE_THREAD + 3 * k + 1, CHOICE_FIRST[k], lane, bank_a, 'h3200 + k);
        other_words[lane][k] = request(1'b0, CHOICE_THREAD + 3 * k + 2, CHOICE_FIRST[k] + 1, lane, bank_b, 'h3300 + k);
        push(lane % LINKS, first_words[lane][k]);
        push(lane % LINKS, head_words[lane][k]);
        push(lane % LINKS, other_words[lane][k]);
      end
      for (int k = 0; k < 4; k++) begin
        older_words[lane][k] = request(1'b0, CHOICE_THREAD + 6 + 2 * k, 20 + 8 * k, lane, 1 + 8 * k, 'h3400 + k);
        newer_words[lane][k] = request(1'b0, CHOICE_THREAD + 7 + 2 * k, 17 + 8 * k, lane, 1 + 8 * k, 'h3500 + k);
        push(lane % LINKS, older_words[lane][k]);
        push(lane % LINKS, newer_words[lane][k]);
      end
    end
    wait_backlogs(2000);
    wait_core(100);

    release_and_hold(first_words, 32'h1000_1000);
    foreach (bank_hold[lane])
      bank_hold[lane] = '0;
    drain(3000);

    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 2; k++)
        if (rank_of(lane, head_words[lane][k]) < 0 || rank_of(lane, head_words[lane][k]) > rank_of(lane, other_words[lane][k]))
          fail($sformatf("lane %0d: the next row of bank %0d at VT + %0d left as release %0d, after bank %0d at VT + %0d (release %0d)",
                         lane, 12 + 16 * k, CHOICE_FIRST[k], rank_of(lane, head_words[lane][k]),
                         4 + 16 * k, CHOICE_FIRST[k] + 1, rank_of(lane, other_words[lane][k])));
      for (int k = 0; k < 4; k++)
        if (rank_of(lane, newer_words[lane][k]) > rank_of(lane, older_words[lane][k]))
          fail($sformatf("lane %0d bank %0d: a new row at VT + %0d left after an older row at VT + %0d",
                         lane, 1 + 8 * k, 17 + 8 * k, 20 + 8 * k));
    end
  endtask

  // ----------------------------------------------------------------
  // Row hits carry no charge
  // ----------------------------------------------------------------
  // Thread W opens a row in each of the 32 banks of every lane, and one
  // more release follows in bank 0 on the same row, so that every
  // opening release has another bank's release behind it. Thread H + g
  // then has a row hit in each bank of group g, while its next request in
  // that group waits in the group's first bank, so its clock stays ahead
  // of VT. No hit may carry a charge, so H + g's third request must fall
  // between two fresh threads' requests whose finish times lie one below
  // and one above. hit_cost is still 1, and VT stands at the finish of
  // the last hit once the hits are released.
  localparam int HIT_OPEN_THREAD = 150;
  localparam int HIT_THREAD      = 158;
  localparam int HIT_STRIDE      = 6;

  function automatic int hit_row(int bank);
    return 'h3600 + 2 * bank;
  endfunction

  task automatic check_hit_no_charge();
    logic [127:0] opening [LANES][$];
    logic [127:0] again [LANES][$];
    logic [127:0] hits [LANES][$];
    logic [127:0] third [LANES][8];
    logic [127:0] below [LANES];
    logic [127:0] above [LANES];

    foreach (bank_hold[lane])
      bank_hold[lane] = '1;
    wait_lane(0, STATUS_TO_LANE);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        opening[lane].push_back(request(1'b0, HIT_OPEN_THREAD + bank / 4, 1, lane, bank, hit_row(bank)));
        push(lane % LINKS, opening[lane][$]);
      end
      again[lane].push_back(request(1'b0, HIT_OPEN_THREAD, 1, lane, 0, hit_row(0)));
      push(lane % LINKS, again[lane][0]);
    end
    wait_backlogs(2000);
    wait_core(60);
    release_and_hold(opening, '1);
    release_and_hold(again, 32'h1);

    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        hits[lane].push_back(request(1'b0, HIT_THREAD + bank / 4, HIT_STRIDE, lane, bank, hit_row(bank)));
        push(lane % LINKS, hits[lane][$]);
      end
      for (int group = 0; group < 8; group++)
        push(lane % LINKS, request(1'b0, HIT_THREAD + group, HIT_STRIDE, lane, 4 * group, 'h3700 + group));
    end
    wait_backlogs(2000);
    wait_core(60);
    release_and_hold(hits, '1);

    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < 8; group++) begin
        third[lane][group] = request(1'b0, HIT_THREAD + group, HIT_STRIDE, lane, 4 * group + 1, 'h3800 + group);
        push(lane % LINKS, third[lane][group]);
      end
      below[lane] = request(1'b0, HIT_THREAD + 8, 2 * HIT_STRIDE - 1, lane, 2, 'h3a00);
      above[lane] = request(1'b0, HIT_THREAD + 9, 2 * HIT_STRIDE + 1, lane, 3, 'h3b00);
      push(lane % LINKS, below[lane]);
      push(lane % LINKS, above[lane]);
    end
    wait_backlogs(2000);
    wait_core(60);
    foreach (bank_hold[lane])
      bank_hold[lane] = '0;
    drain(3000);

    for (int lane = 0; lane < LANES; lane++)
      for (int group = 0; group < 8; group++)
        if (!(rank_of(lane, below[lane]) < rank_of(lane, third[lane][group])
              && rank_of(lane, third[lane][group]) < rank_of(lane, above[lane])))
          fail($sformatf("lane %0d: thread %0d after row hits in group %0d left as release %0d, expected between %0d and %0d",
                         lane, HIT_THREAD + group, group, rank_of(lane, third[lane][group]),
                         rank_of(lane, below[lane]), rank_of(lane, above[lane])));
  endtask

  // ----------------------------------------------------------------
  // Review runs
  // ----------------------------------------------------------------
  // Link credits leave as entries are dispatched. With one lane on a link
  // they come back in send order and give each entry's wait in the buffer.
  bit     latency_watch [LINKS];
  longint latency_clock;
  longint latency_sent [LINKS][$];
  int     latency_cycles [LINKS][$];

  always @(posedge clk_core) begin
    latency_clock++;
    for (int k = 0; k < LINKS; k++)
      if (latency_watch[k] && link_req_valid[k] === 1'b1)
        latency_sent[k].push_back(latency_clock);
  end

  always @(negedge clk_core)
    for (int k = 0; k < LINKS; k++)
      if (latency_watch[k] && link_credit[k] === 1'b1 && latency_sent[k].size() > 0)
        latency_cycles[k].push_back(int'(latency_clock - latency_sent[k].pop_front()));

  // Review case 2. Lane 3 releases a backlog of row misses at full rate,
  // so charges fill the return FIFO, while thread 9 streams to it one
  // request per cycle. Every request of the stream must be dispatched
  // within the wait of an uncontested stream plus DISPATCH_WAIT.
  // A stream keeps the latency of its first request, at most 8 core
  // cycles from the link pins to the queue write, which is the five
  // intake stages and three cycles of wait. The first request waits at
  // I3, out of the bench's sight, and each later one waits for as long
  // in the link buffer before it takes its word from the bypass.
  localparam int DISPATCH_WAIT = 3;
  localparam int BOUND_LANE    = 3;
  localparam int BOUND_THREAD  = 9;
  localparam int BOUND_MISSES  = 120;
  localparam int BOUND_STREAM  = 48;

  task automatic run_charge_bound();
    int baseline;
    int worst;
    int late;
    int released_start;
    int missed_left;

    busy_cycles[BOUND_LANE]    = 0;
    credit_latency[BOUND_LANE] = 1;

    // Uncontested stream
    latency_watch[0] = 1'b1;
    for (int n = 0; n < 16; n++)
      push(0, request(1'b0, BOUND_THREAD, 2, BOUND_LANE, 4 + n % 4, 'h300));
    drain(2000);
    latency_watch[0] = 1'b0;
    baseline = latency_cycles[0].min()[0];
    note($sformatf("uncontested stream: credit %0d to %0d core cycles after the request",
                   baseline, latency_cycles[0].max()[0]));
    latency_cycles[0].delete();

    // Backlog of row misses from many threads, each to a new row
    bank_hold[BOUND_LANE] = '1;
    for (int n = 0; n < BOUND_MISSES; n++)
      push(1, request(n % 4 == 0, 20 + n % 64, 3, BOUND_LANE, n % BANKS, 'h1000 + n));
    wait_backlogs(2000);
    wait_core(100);
    released_start = scoreboard.releases[BOUND_LANE];
    bank_hold[BOUND_LANE] = '0;
    wait_core(60);

    // One-thread stream into the charges
    latency_watch[0] = 1'b1;
    for (int n = 0; n < BOUND_STREAM; n++)
      push(0, request(1'b0, BOUND_THREAD, 2, BOUND_LANE, 8 + n % 4, 'h310));
    wait_backlogs(3000);
    missed_left = BOUND_MISSES - (scoreboard.releases[BOUND_LANE] - released_start);
    drain(5000);
    latency_watch[0] = 1'b0;

    worst = 0;
    late  = 0;
    foreach (latency_cycles[0][n]) begin
      if (latency_cycles[0][n] > worst)
        worst = latency_cycles[0][n];
      if (latency_cycles[0][n] > baseline + DISPATCH_WAIT)
        late++;
    end
    $display("FIGURE charge_bound_worst_wait %0d", worst - baseline);
    if (latency_cycles[0].size() != BOUND_STREAM)
      fail($sformatf("%0d credits timed for a stream of %0d", latency_cycles[0].size(), BOUND_STREAM));
    if (missed_left <= 0)
      fail("the row misses were all released before the stream had been sent, so it met no charges");
    else
      note($sformatf("%0d of %0d row misses still unreleased when the stream had been sent", missed_left, BOUND_MISSES));
    if (late > 0)
      fail($sformatf("%0d of %0d stream requests waited more than %0d core cycles at dispatch behind charges (worst %0d)",
                     late, BOUND_STREAM, DISPATCH_WAIT, worst - baseline));
    latency_cycles[0].delete();
  endtask

  // Review case 4. On each lane, requests reach the link pins at the
  // last core rise before each edge of rst_ch<i>_n and at the rises after
  // it, one dispatched in each cycle. The scoreboard decides each fate
  // from its send cycle. A request dispatched from the third rise after
  // the rise must be released, and every request that is not released
  // must be counted exactly once.
  localparam int DISPATCH_EDGE_WINDOW = 2;
  localparam int FALL_REQUESTS        = 3;
  localparam int RISE_REQUESTS        = LINK_CREDITS;

  task automatic run_dispatch_edge();
    logic [127:0] unused;
    logic [127:0] words [LANES][2][$];
    longint       edge_cycle;
    longint       offset;
    int           lane;

    for (lane = 0; lane < LANES; lane++) begin
      wait_credits(1000, "dispatch_edge");
      for (int rise = 0; rise < 2; rise++) begin
        @(posedge clk_core);
        #0.2;
        for (int n = 0; n < (rise == 1 ? RISE_REQUESTS : FALL_REQUESTS); n++) begin
          words[lane][rise].push_back(request(1'b0, 90 + n, 2, lane, 12 + n, 'h900 + 2 * lane + rise));
          push(lane % LINKS, words[lane][rise][$]);
        end
        if (rise == 1) begin
          chan_reset_release(lane, -1, unused);
          wait_core(40);
        end else begin
          chan_reset_assert(lane);
          wait_lane(lane, 12);
        end
      end
    end
    drain(5000);

    for (lane = 0; lane < LANES; lane++)
      for (int rise = 0; rise < 2; rise++) begin
        edge_cycle = rise == 1 ? scoreboard.lane_release_cycle[lane] : scoreboard.lane_assert_cycle[lane];
        foreach (words[lane][rise][n]) begin
          offset = scoreboard.requests[scoreboard.by_command[{3'(lane), command_of(words[lane][rise][n])}]].sent_cycle
                   - edge_cycle;
          note($sformatf("lane %0d: request at the pins %0d core cycles after the %s of rst_ch%0d_n %s",
                         lane, offset, rise == 1 ? "rise" : "fall", lane,
                         rank_of(lane, words[lane][rise][n]) >= 0 ? "released" : "not released"));
          if (rise == 1 && offset > longint'(DISPATCH_EDGE_WINDOW) && rank_of(lane, words[lane][rise][n]) < 0)
            fail($sformatf("lane %0d: request sent %0d core cycles after rst_ch%0d_n rose was not released",
                           lane, offset, lane));
        end
      end
    check_discard_counts(8'hff);
    for (lane = 0; lane < LANES; lane++) begin
      int value;
      ring_read(0, REG_DISCARD_COUNT + lane, value);
      if (value != scoreboard.never_released(lane))
        fail($sformatf("discard_count%0d reads %0d, but %0d requests near the edges of rst_ch%0d_n were not released",
                       lane, value, scoreboard.never_released(lane), lane));
    end
  endtask

  // Review case 5. Frames A and B back to back, A starting one cycle
  // before the ring reset ends, then C after one idle cycle, three times
  // in mid-traffic. A is dropped whole and must not take effect, B is
  // dropped too where a node drops every byte up to its first idle cycle,
  // and C and every later frame must come back intact.
  task automatic run_ring_back_to_back();
    logic [31:0] frames[$];
    logic [31:0] expected[$];
    int          data[$];
    int          value;

    set_traffic(0, 8'h0f, '1, 0, 127, 0, 4, 25);
    set_traffic(1, 8'hf0, '1, 128, 255, 0, 4, 25);
    traffic_enable = 1;
    for (int round = 0; round < 3; round++) begin
      wait_core(60);
      ring_reset();
      @(negedge clk_ring);
      frames.delete();
      expected.delete();
      frames.push_back(u_ring.frame_of(0, 1'b1, REG_HIT_COST, 9 + round));
      frames.push_back(u_ring.frame_of(node_of(round), 1'b0, REG_HOLD_CYCLES, 0));
      u_ring.send_train(frames);
      if (!RING_DROP_TO_IDLE)
        expected.push_back(frames[1]);
      frames.delete();
      frames.push_back(u_ring.frame_of(0, 1'b0, REG_HIT_COST, 0));
      @(negedge clk_ring);
      u_ring.send_train(frames);
      expected.push_back(frames[0]);
      u_ring.collect_train(expected, data);
      value = data[data.size() - 1];
      if (value != HIT_COST_RESET)
        fail($sformatf("round %0d: hit_cost reads %0d after a write one cycle before the ring reset ended, expected %0d",
                       round, value, HIT_COST_RESET));
      if (!RING_DROP_TO_IDLE && data[0] != HOLD_CYCLES_RESET)
        fail($sformatf("round %0d: hold_cycles reads %0d behind a dropped frame, expected %0d",
                       round, data[0], HOLD_CYCLES_RESET));
      repeat (6) @(negedge clk_ring);
      u_ring.expect_quiet($sformatf("round %0d: train through the ring reset", round));

      // Later frames stay in step on every node
      block_add(0, REG_HIT_COST, HIT_COST_RESET);
      block_add(node_of(7 - round), REG_MISS_COST, MISS_COST_RESET);
      block_add(node_of(round + 2), REG_CREDIT_INIT, CREDIT_INIT_RESET);
      block_check($sformatf("round %0d: frames after the ring reset", round));
    end
    drain(5000);
  endtask

  // ----------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------
  localparam string RUN_NAMES [15] = '{"workload", "release", "reset_core", "reset_chan", "reset_ring", "held_chan",
                                       "back_to_back", "single_credit", "bank_hold", "miss_only", "parity",
                                       "row_starve", "charge_bound", "dispatch_edge", "ring_back_to_back"};

  bit run_go = 1'b0;

  task automatic finish_run();
    int total;
    scoreboard.check_final();
    total = bench_errors + scoreboard.errors + ring_errors;
    foreach (backend_errors[lane])
      total += backend_errors[lane];
    $display("NOTE test %s: %0d requests sent, %0d released, %0d errors, %0.1f ns simulated",
             test_name, scoreboard.requests.size(),
             scoreboard.releases.sum(), total, $realtime);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s with %0d errors", test_name, total);
    $finish;
  endtask

  initial begin
    wait (settings_ready);
    scoreboard = new(seed);
    stimulus   = new(seed * 7 + 3);
    foreach (stride_table[thread])
      stride_table[thread] = 1 + (thread * 29) % 48;
    stride_table[255] = 255;
    for (int lane = 0; lane < LANES; lane++) begin
      credit_init_now[lane]   = CREDIT_INIT_RESET;
      hold_cycles_now[lane]   = HOLD_CYCLES_RESET;
      busy_cycles[lane]       = 3;
      credit_latency[lane]    = 4;
      credit_stop[lane]       = 1'b0;
      bank_hold[lane]         = '0;
      refresh_period[lane]    = 0;
      refresh_length[lane]    = 0;
      parity_permille[lane]   = 0;
      lost_credit_limit[lane] = 0;
      traffic_cap[lane]       = -1;
    end
    ring_reset_values();
    foreach (row_left[lane, bank]) begin
      row_now[lane][bank]  = 0;
      row_left[lane][bank] = 0;
    end
    for (int k = 0; k < LINKS; k++) begin
      link_pause[k]    = 1'b0;
      lane_turn[k]     = 0;
      thread_turn[k]   = 0;
      traffic_lanes[k] = '0;
    end
    $display("NOTE test %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);

    start_up();
    start_up_links_and_ring();
    if (!(test_name inside {RUN_NAMES})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    run_go = 1'b1;
  end

  // Each run has its own process, so that the simulator compiles it as a
  // function of its own and not as part of one very large one.
  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "release") begin
      run_release();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_core") begin
      run_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_chan") begin
      run_reset_chan();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_ring") begin
      run_reset_ring();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "held_chan") begin
      run_held_chan();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "back_to_back") begin
      run_back_to_back();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "single_credit") begin
      run_single_credit();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "bank_hold") begin
      run_bank_hold();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "miss_only") begin
      run_miss_only();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "parity") begin
      run_parity();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "row_starve") begin
      run_row_starve();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "charge_bound") begin
      run_charge_bound();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "dispatch_edge") begin
      run_dispatch_edge();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "ring_back_to_back") begin
      run_ring_back_to_back();
      finish_run();
    end
  end

  initial begin
    wait (settings_ready);
    #(watchdog_ns);
    $display("BENCH FAIL test=%s watchdog at %0.1f ns", test_name, $realtime);
    $finish;
  end

endmodule

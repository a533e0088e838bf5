// ------------------------------------------------------------------
// mcs_chan_tb.sv
// Port-level testbench of the subchannel partition
// ------------------------------------------------------------------
`timescale 1ns/1ps

module mcs_chan_tb;

  import mcs_model_pkg::mcs_random;

  localparam int      BANKS        = 32;
  localparam longint  SATURATION   = 4096;
  localparam realtime WATCHDOG     = 60us;

  // The slice sweeps 256 words at the core clock, about 190 subchannel
  // cycles, which also covers the copy of the ring registers after a lane
  // reset.
  localparam int      SWEEP_CYCLES = 190;

  // Commands that a partition may release after the slice resets its
  // return FIFO and before it reads the sync word, one per message of its
  // return queue
  localparam int      RESET_RELEASES = 4;

  // ================================================================
  // Run selection
  // ================================================================
  string       test_name;
  int unsigned seed = seed_of();
  mcs_random   random = new(seed);
  int          bench_errors = 0;

  function automatic int unsigned seed_of();
    int unsigned value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    return value;
  endfunction

  function automatic void bench_error(string message);
    bench_errors++;
    if (bench_errors <= 20)
      $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // ================================================================
  // Clocks
  // ================================================================
  real  period_ns;
  logic clk_ch     = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_ch_n   = 1'b0;
  logic rst_ring_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.666;
    forever #(period_ns / 2.0) clk_ch = ~clk_ch;
  end

  // The ring clock starts off the subchannel clock's edges.
  initial begin
    #0.37;
    forever #5.0 clk_ring = ~clk_ring;
  end

  longint ch_cycle = 0;
  bit     trace    = $test$plusargs("trace");

  always @(posedge clk_ch)
    ch_cycle++;

  // The forwarded clock has no rise before the first clk_ch rise.
  initial begin
    repeat (2) @(posedge clk_ch);
    lane_check = 1'b1;
  end

  // ================================================================
  // Partition and its port checker
  // ================================================================
  logic        clk_fwd;
  logic [47:0] cmd_data;
  logic        cmd_valid;
  logic        cmd_parity;
  logic [31:0] sts_ready;
  logic        sts_refresh;
  logic        sts_credit;
  logic        sts_parity;
  logic        q_valid       = 1'b0;
  logic [63:0] q_data        = '0;
  logic        q_ready;
  logic        ret_valid;
  logic [35:0] ret_data;
  logic        ret_ready     = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en       = 1'b0;
  logic [3:0]  scan_in       = '0;
  logic [3:0]  scan_out;

  mcs_chan dut (
    .clk_ch         (clk_ch),
    .rst_ch_n       (rst_ch_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .clk_fwd        (clk_fwd),
    .cmd_data       (cmd_data),
    .cmd_valid      (cmd_valid),
    .cmd_parity     (cmd_parity),
    .sts_ready      (sts_ready),
    .sts_refresh    (sts_refresh),
    .sts_credit     (sts_credit),
    .sts_parity     (sts_parity),
    .q_valid        (q_valid),
    .q_data         (q_data),
    .q_ready        (q_ready),
    .ret_valid      (ret_valid),
    .ret_data       (ret_data),
    .ret_ready      (ret_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  mcs_chan_checker u_checker (
    .clk_ch         (clk_ch),
    .rst_ch_n       (rst_ch_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .cmd_data       (cmd_data),
    .cmd_valid      (cmd_valid),
    .cmd_parity     (cmd_parity),
    .sts_ready      (sts_ready),
    .sts_refresh    (sts_refresh),
    .sts_credit     (sts_credit),
    .sts_parity     (sts_parity),
    .q_valid        (q_valid),
    .q_data         (q_data),
    .q_ready        (q_ready),
    .ret_valid      (ret_valid),
    .ret_data       (ret_data),
    .ret_ready      (ret_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // ================================================================
  // Back end
  // ================================================================
  logic        lane_check           = 1'b0;
  int          lane_credit_init     = 8;
  int          lane_hold_cycles     = 6;
  int          lane_busy_cycles     = 4;
  int          lane_credit_latency  = 2;
  logic        lane_credit_stop     = 1'b0;
  logic [31:0] lane_bank_hold       = '0;
  int          lane_refresh_period  = 0;
  int          lane_refresh_length  = 0;
  int          lane_parity_permille = 0;
  int          lane_lost_limit      = 0;
  longint      lane_cycle;
  int          lane_commands;
  int          lane_credits_returned;
  int          lane_credits_lost;
  int          lane_parity_injected;
  int          lane_errors;

  mcs_backend u_backend (
    .clk_ch            (clk_ch),
    .rst_ch_n          (rst_ch_n),
    .clk_fwd           (clk_fwd),
    .cmd_data          (cmd_data),
    .cmd_valid         (cmd_valid),
    .cmd_parity        (cmd_parity),
    .sts_ready         (sts_ready),
    .sts_refresh       (sts_refresh),
    .sts_credit        (sts_credit),
    .sts_parity        (sts_parity),
    .check_enable      (lane_check),
    .credit_init       (lane_credit_init),
    .hold_cycles       (lane_hold_cycles),
    .busy_cycles       (lane_busy_cycles),
    .credit_latency    (lane_credit_latency),
    .credit_stop       (lane_credit_stop),
    .bank_hold         (lane_bank_hold),
    .refresh_period    (lane_refresh_period),
    .refresh_length    (lane_refresh_length),
    .parity_permille   (lane_parity_permille),
    .lost_credit_limit (lane_lost_limit),
    .seed              (seed),
    .cycle             (lane_cycle),
    .commands          (lane_commands),
    .credits_returned  (lane_credits_returned),
    .credits_lost      (lane_credits_lost),
    .parity_injected   (lane_parity_injected),
    .errors            (lane_errors)
  );

  // ================================================================
  // Ring
  // ================================================================
  logic [31:0] ring_frames [$];
  logic [31:0] ring_assembling = '0;
  int          ring_bytes = 0;

  // Ring register values as the bench last wrote them
  int          ring_hit    = 2;
  int          ring_miss   = 20;
  int          ring_hold   = 6;
  int          ring_credit = 8;

  always @(negedge clk_ring) begin
    if (rst_ring_n !== 1'b1)
      ring_bytes = 0;
    else if (ring_out_valid === 1'b1) begin
      if ($isunknown(ring_out_data))
        bench_error("ring_out_data unknown with ring_out_valid");
      ring_assembling = {ring_assembling[23:0], ring_out_data};
      ring_bytes++;
      if (ring_bytes == 4) begin
        ring_frames.push_back(ring_assembling);
        ring_bytes = 0;
      end
    end else begin
      if (ring_out_valid !== 1'b0)
        bench_error("ring_out_valid unknown");
      else if (ring_bytes != 0)
        bench_error($sformatf("ring frame broken after %0d bytes", ring_bytes));
      ring_bytes = 0;
    end
  end

  // Drives the frame from the current falling edge on.
  task automatic ring_send(input logic [31:0] frame);
    for (int k = 0; k < 4; k++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = frame[31 - 8 * k -: 8];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'(random.next());
  endtask

  task automatic ring_wait(output bit found, output logic [31:0] frame);
    found = 1'b0;
    frame = '0;
    for (int k = 0; k < 10 && !found; k++) begin
      if (ring_frames.size() > 0) begin
        frame = ring_frames.pop_front();
        found = 1'b1;
      end else
        @(negedge clk_ring);
    end
  endtask

  // A partition node is the only node on this ring, so every frame comes
  // back with its hop count less one.
  task automatic ring_check(input logic [31:0] frame, output int value);
    logic [31:0] back;
    bit          found;
    ring_wait(found, back);
    value = -1;
    if (!found)
      bench_error($sformatf("ring frame %h never came back", frame));
    else if (back[31:28] !== frame[31:28] - 4'd1 || back[27:16] !== frame[27:16])
      bench_error($sformatf("ring frame %h came back as %h", frame, back));
    else if ((frame[27] || frame[31:28] != 4'd0) && back[15:0] !== frame[15:0])
      bench_error($sformatf("ring frame %h came back with data %h", frame, back[15:0]));
    else
      value = int'(back[15:0]);
  endtask

  // Starts at once, so the caller picks the first cycle.
  task automatic ring_access(input int hop, input bit write, input int address, input int data,
                             output int value);
    logic [31:0] frame;
    if (ring_frames.size() > 0) begin
      bench_error($sformatf("%0d ring frames arrived that were never sent", ring_frames.size()));
      ring_frames.delete();
    end
    frame = {4'(hop), write, 3'b000, 8'(address), 16'(data)};
    ring_send(frame);
    ring_check(frame, value);
  endtask

  // The back end checks the shorter hold until the copy has arrived.
  task automatic ring_write(input int address, input int data);
    int unused;
    if (address == 'h03 && (data & 'hff) < lane_hold_cycles)
      lane_hold_cycles = data & 'hff;
    @(negedge clk_ring);
    ring_access(0, 1'b1, address, data, unused);
    case (address)
      'h01:    ring_hit    = data & 'hf;
      'h02:    ring_miss   = data & 'h1ff;
      'h03:    ring_hold   = data & 'hff;
      'h04:    ring_credit = data & 'hf;
      default: ;
    endcase
  endtask

  task automatic ring_expect(input int address, input int expected, input string name);
    int value;
    @(negedge clk_ring);
    ring_access(0, 1'b0, address, 0, value);
    if (value != expected)
      bench_error($sformatf("%s (0x%02h) reads %0d, expected %0d", name, address, value, expected));
  endtask

  task automatic ring_expect_all();
    ring_expect('h01, ring_hit, "hit_cost");
    ring_expect('h02, ring_miss, "miss_cost");
    ring_expect('h03, ring_hold, "hold_cycles");
    ring_expect('h04, ring_credit, "credit_init");
  endtask

  // Frames for other nodes pass with the hop count less one.
  task automatic ring_pass_through();
    int value;
    @(negedge clk_ring);
    ring_access(3, 1'b0, 'h01, 'h5a3c, value);
    @(negedge clk_ring);
    ring_access(9, 1'b1, 'h04, 'h0001, value);
    @(negedge clk_ring);
    ring_access(1, 1'b1, 'h01, 'h000f, value);
  endtask

  task automatic ring_wait_copy();
    repeat (14) @(posedge clk_ring);
  endtask

  // ================================================================
  // Slice side of the queue and return ports
  // ================================================================
  typedef struct {
    bit write;
    int bank;
    int row;
    int thread;
    int stride;
    int gap;
  } request_t;

  typedef enum int {
    SLICE_RESET,
    SLICE_SYNC,
    SLICE_ANSWER,
    SLICE_SWEEP,
    SLICE_RUN
  } slice_state_t;

  request_t     requests [$];
  slice_state_t slice_state  = SLICE_RESET;
  int           state_cycles = 0;
  int           sync_delay   = 3;
  int           answer_delay = 3;
  bit           fifo_reset   = 1'b0;
  int           ret_stall_permille = 0;

  bit           word_shown   = 1'b0;
  bit           word_moving  = 1'b0;
  bit           sync_moving  = 1'b0;
  bit           ret_moving   = 1'b0;
  logic [35:0]  ret_word;
  int           gap_left     = 0;

  // Virtual time and clocks as the slice keeps them, counted without wrap
  longint       virtual_time = 0;
  longint       clocks [256][8];
  int           strides [256];
  int           hit_cost_top = 2;
  int unsigned  serial = 0;

  // Delivery bookkeeping
  bit           outstanding [logic [47:0]];
  longint       sync_cycle     = 0;
  int           released       = 0;
  int           released_sure  = 0;
  int           released_maybe = 0;
  int           messages       = 0;
  longint       release_cycles [$];
  int           chan_low       = 0;

  // Releases from the reset of the slice's return FIFO to the sync word
  int           reset_releases = 0;
  bit           reset_counting = 1'b0;

  initial
    foreach (clocks[t, g])
      clocks[t][g] = 0;

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic logic [63:0] stamp(request_t request);
    longint finish;
    int     group;
    group  = request.bank >> 2;
    finish = later(clocks[request.thread][group], virtual_time) + longint'(request.stride * hit_cost_top);
    if (finish > virtual_time + SATURATION)
      finish = virtual_time + SATURATION;
    clocks[request.thread][group] = finish;
    strides[request.thread]       = request.stride;
    serial++;
    return {1'b0, 15'(finish), request.write, 5'(request.bank), 17'(request.row),
            7'(serial >> 10), 8'(request.thread), 10'(serial)};
  endfunction

  function automatic void take_return(logic [35:0] message);
    longint raised;
    int     thread;
    int     group;
    int     occupancy;

    if (message[35]) begin
      if (slice_state != SLICE_ANSWER) begin
        bench_error($sformatf("time-only message %h without a sync word", message));
        return;
      end
      virtual_time = longint'(message[34:20]);
      foreach (clocks[t, g])
        clocks[t][g] = virtual_time;
      slice_state  = SLICE_SWEEP;
      state_cycles = 0;
      messages     = 0;
      return;
    end

    messages++;
    virtual_time += longint'(15'(message[34:20] - 15'(virtual_time)));
    thread    = int'(message[7:0]);
    group     = int'(message[10:8]);
    occupancy = int'(message[19:11]);
    if (occupancy > hit_cost_top) begin
      raised = clocks[thread][group] + (longint'(occupancy) - longint'(hit_cost_top)) * longint'(strides[thread]);
      if (raised > virtual_time + SATURATION)
        raised = virtual_time + SATURATION;
      clocks[thread][group] = later(clocks[thread][group], raised);
    end
  endfunction

  function automatic void take_command(logic [47:0] command);
    if (outstanding.exists(command))
      outstanding.delete(command);
    else
      bench_error($sformatf("command %h was never queued or left twice", command));
    released++;
    release_cycles.push_back(ch_cycle);
    if (reset_counting)
      reset_releases++;
    if (ch_cycle > sync_cycle + 4)
      released_sure++;
    if (ch_cycle >= sync_cycle - 2)
      released_maybe++;
  endfunction

  // Inputs change on the falling edge. A transfer seen here as valid and
  // ready takes place at the next rise.
  always @(negedge clk_ch) begin

    // Transfers at the last rise
    if (cmd_valid === 1'b1 && chan_low < 5)
      take_command(cmd_data);
    if (trace && cmd_valid === 1'b1)
      $display("%0d: command %h bank %0d row %h, ready %h refresh %b", ch_cycle, cmd_data,
               cmd_data[46:42], cmd_data[41:25], sts_ready, sts_refresh);
    if (trace && ret_moving)
      $display("%0d: return message %h", ch_cycle, ret_word);
    if (trace && sync_moving)
      $display("%0d: sync word taken", ch_cycle);
    if (ret_moving)
      take_return(ret_word);
    if (word_moving) begin
      outstanding[q_data[47:0]] = 1'b1;
      word_shown = 1'b0;
    end
    if (sync_moving) begin
      sync_cycle     = ch_cycle;
      released_sure  = 0;
      released_maybe = 0;
      if (reset_counting && reset_releases > RESET_RELEASES)
        bench_error($sformatf("%0d commands released between the core reset and the sync word, at most %0d allowed",
                              reset_releases, RESET_RELEASES));
      reset_counting = 1'b0;
    end
    word_moving = 1'b0;
    sync_moving = 1'b0;
    if (!word_shown) begin
      q_valid = 1'b0;
      q_data  = {random.next(), random.next()};
    end

    // Reset of the lane or of the slice's two-clock FIFOs
    if (rst_ch_n !== 1'b1)
      chan_low++;
    else begin
      if (chan_low > 0)
        outstanding.delete();
      chan_low = 0;
    end

    if (rst_ch_n !== 1'b1 || fifo_reset) begin
      slice_state  = SLICE_RESET;
      state_cycles = 0;
      word_shown   = 1'b0;
      q_valid      = 1'b0;
      ret_ready    = 1'b0;
    end else begin
      state_cycles++;
      case (slice_state)
        SLICE_RESET:
          if (state_cycles >= sync_delay) begin
            q_valid      = 1'b1;
            q_data       = {1'b1, 63'(random.next())};
            sync_moving  = 1'b1;
            slice_state  = SLICE_SYNC;
            state_cycles = 0;
          end
        SLICE_SYNC: begin
          q_valid = 1'b0;
          if (state_cycles >= answer_delay) begin
            ret_ready   = 1'b1;
            slice_state = SLICE_ANSWER;
          end
        end
        SLICE_ANSWER:
          ret_ready = 1'b1;
        SLICE_SWEEP: begin
          ret_ready = random.below(1000) >= ret_stall_permille;
          if (state_cycles >= SWEEP_CYCLES)
            slice_state = SLICE_RUN;
        end
        default: begin
          ret_ready = random.below(1000) >= ret_stall_permille;
          if (!word_shown && requests.size() > 0) begin
            if (gap_left == 0)
              gap_left = requests[0].gap + 1;
            gap_left--;
            if (gap_left == 0) begin
              q_data     = stamp(requests.pop_front());
              q_valid    = 1'b1;
              word_shown = 1'b1;
            end
          end
        end
      endcase
    end

    word_moving = word_shown && q_ready === 1'b1;
    ret_moving  = ret_valid === 1'b1 && ret_ready === 1'b1;
    ret_word    = ret_data;
  end

  // ================================================================
  // Traffic
  // ================================================================
  int open_rows [BANKS];

  initial
    foreach (open_rows[b])
      open_rows[b] = b * 97;

  function automatic void offer(bit write, int bank, int row, int thread, int stride, int gap);
    request_t request;
    request = '{write, bank, row, thread, stride, gap};
    requests.push_back(request);
  endfunction

  function automatic int next_row(int bank, int reuse);
    if (random.below(reuse) == 0)
      open_rows[bank] = int'(random.next() & 32'h1_ffff);
    return open_rows[bank];
  endfunction

  // Random requests over the banks of a mask, rows used about reuse
  // times, gaps of up to gap_max cycles in one request of gap_share.
  function automatic void random_traffic(int count, logic [31:0] banks, int reuse, int gap_max,
                                         int gap_share, int threads);
    int bank;
    int thread;
    int gap;
    for (int i = 0; i < count; i++) begin
      do
        bank = random.below(BANKS);
      while (!banks[bank]);
      thread = random.below(threads);
      gap    = random.below(gap_share) == 0 ? random.below(gap_max + 1) : 0;
      offer(random.below(4) == 0, bank, next_row(bank, reuse), thread, 1 + (thread * 37) % 255, gap);
    end
  endfunction

  // A bank may be held only while nothing for it is in the table, because
  // the back end takes a command picked before the hold as a fault.
  function automatic logic [31:0] idle_banks();
    logic [31:0] idle;
    idle = '1;
    foreach (outstanding[command])
      idle[command[46:42]] = 1'b0;
    if (word_shown)
      idle[q_data[46:42]] = 1'b0;
    return idle;
  endfunction

  task automatic hold_banks(input logic [31:0] banks);
    @(negedge clk_ch);
    lane_bank_hold = lane_bank_hold | banks & idle_banks();
  endtask

  function automatic void note(string message);
    if (trace)
      $display("%0d: %s", ch_cycle, message);
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_ch);
  endtask

  task automatic wait_sent();
    while (requests.size() > 0 || word_shown)
      @(posedge clk_ch);
  endtask

  task automatic wait_running();
    while (slice_state != SLICE_RUN)
      @(posedge clk_ch);
  endtask

  // ================================================================
  // Resets
  // ================================================================
  task automatic chan_reset_low();
    @(posedge clk_ch);
    #0.1 rst_ch_n = 1'b0;
  endtask

  // The lane takes the ring's values again when its reset ends.
  task automatic chan_reset_high();
    hit_cost_top     = ring_hit;
    lane_credit_init = ring_credit;
    lane_hold_cycles = ring_hold;
    @(posedge clk_ch);
    #0.1 rst_ch_n = 1'b1;
  endtask

  task automatic chan_reset(input int cycles);
    chan_reset_low();
    wait_cycles(cycles - 1);
    chan_reset_high();
  endtask

  task automatic ring_reset_low();
    @(posedge clk_ring);
    #0.1 rst_ring_n = 1'b0;
  endtask

  // Returns at the falling edge of the first cycle after the reset ends.
  task automatic ring_reset_high();
    @(posedge clk_ring);
    #0.1 rst_ring_n = 1'b1;
    repeat (3) @(negedge clk_ring);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk_ch);
    fifo_reset     = 1'b1;
    reset_releases = 0;
    reset_counting = rst_ch_n === 1'b1;
    wait_cycles(cycles);
    @(negedge clk_ch);
    fifo_reset = 1'b0;
  endtask

  // Both resets from power-up, registers written while the lane is held.
  task automatic start_up(input int hit, input int miss, input int hold, input int credit);
    int value;
    wait_cycles(6);
    ring_reset_low();
    repeat (4) @(posedge clk_ring);
    ring_reset_high();
    ring_access(0, 1'b0, 'h01, 0, value);
    if (value != 2)
      bench_error($sformatf("hit_cost reads %0d in the first cycle after the ring reset", value));
    ring_expect_all();
    ring_expect('h10, 0, "parity_errors");
    ring_write('h01, hit);
    ring_write('h02, miss);
    ring_write('h03, hold);
    ring_write('h04, credit);
    chan_reset_high();
    wait_running();
  endtask

  // ================================================================
  // Verdict
  // ================================================================
  task automatic drain_and_finish();
    int count;

    wait_sent();
    lane_bank_hold     = '0;
    lane_credit_stop   = 1'b0;
    ret_stall_permille = 0;
    for (int i = 0; i < 4000 && outstanding.size() > 0; i++)
      @(posedge clk_ch);
    if (outstanding.size() > 0)
      bench_error($sformatf("%0d queued requests were never released", outstanding.size()));
    wait_cycles(40);
    if (messages < released_sure || messages > released_maybe)
      bench_error($sformatf("%0d return messages for %0d to %0d commands after the last sync word",
                            messages, released_sure, released_maybe));

    count = bench_errors + lane_errors + int'(mcs_chan_checker_pkg::error_count);
    $display("released %0d commands, %0d return messages, %0d bad status words",
             released, messages, lane_parity_injected);
    if (count > 0) begin
      $display("BENCH FAIL %s: %0d bench, %0d lane and %0d checker errors", test_name,
               bench_errors, lane_errors, mcs_chan_checker_pkg::error_count);
      $error("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    #WATCHDOG;
    $display("BENCH FAIL %s: watchdog at %0t", test_name, $realtime);
    $error("BENCH FAIL");
    $finish;
  end

  // ================================================================
  // Runs
  // ================================================================
  task automatic run_workload();
    lane_busy_cycles    = 6;
    lane_credit_latency = 3;
    lane_refresh_period = 390;
    lane_refresh_length = 12;
    ret_stall_permille  = 100;
    start_up(2, 20, 6, 8);
    random_traffic(5000, '1, 4, 3, 4, 256);
  endtask

  task automatic run_release();
    longint first;
    int     rate;
    lane_busy_cycles    = 0;
    lane_credit_latency = 1;
    lane_bank_hold      = '1;
    start_up(2, 20, 6, 8);
    for (int i = 0; i < 160; i++)
      offer(1'b0, i % BANKS, next_row(i % BANKS, 4), i % 16, 1 + 16 * (i % 16), 0);
    while (q_ready === 1'b1)
      @(posedge clk_ch);
    wait_cycles(20);
    lane_bank_hold = '0;
    while (release_cycles.size() < 101)
      @(posedge clk_ch);
    first = release_cycles[0];
    rate  = int'(100_000 / (release_cycles[100] - first));
    $display("release rate %0d per 1000 subchannel cycles over the first 100 releases", rate);
    if (rate < 900)
      bench_error($sformatf("release rate %0d per 1000 cycles, below 900", rate));
  endtask

  task automatic run_reset_chan();
    lane_busy_cycles    = 3;
    lane_credit_latency = 4;
    ret_stall_permille  = 50;
    start_up(3, 30, 5, 8);
    random_traffic(1200, '1, 3, 2, 3, 64);
    wait_cycles(400);

    // Alone in mid-traffic, sync word in the first cycle after it
    chan_reset(6);
    wait_cycles(60);

    // Again while the slice waits for the answer, at the minimum length
    note("second reset");
    wait_running();
    wait_cycles(150);
    chan_reset(4);
    sync_delay = 3;
    @(posedge clk_ch);
    while (slice_state != SLICE_ANSWER)
      @(posedge clk_ch);
    chan_reset(4);
    wait_running();
    wait_sent();

    // Reset with the table full and a late sync word
    note("table full");
    while (outstanding.size() > 0)
      @(posedge clk_ch);
    hold_banks(32'h00ff_00ff);
    random_traffic(80, 32'h00ff_00ff, 2, 0, 1, 8);
    note("held");
    while (q_ready === 1'b1)
      @(posedge clk_ch);
    note("full");
    sync_delay = 7;
    chan_reset(9);
    lane_bank_hold = '0;
    wait_running();
    random_traffic(300, '1, 4, 1, 4, 32);
  endtask

  task automatic run_reset_ring();
    int value;
    lane_busy_cycles    = 5;
    lane_credit_latency = 2;
    start_up(4, 25, 8, 8);
    ring_write('h01, 'ha5f3);
    hit_cost_top = 3;
    ring_write('h02, 'hfe2f);
    ring_write('h03, 'h3c09);
    lane_hold_cycles = 8;
    ring_wait_copy();
    lane_hold_cycles = 9;
    ring_expect_all();
    ring_pass_through();

    // Ring reset in mid-traffic, a write frame dropped as it starts in
    // reset, and a read directly behind it. The lane keeps its copies.
    random_traffic(1200, '1, 4, 2, 4, 128);
    wait_cycles(300);
    ring_reset_low();
    repeat (4) @(posedge clk_ring);
    @(posedge clk_ring);
    #0.1 rst_ring_n = 1'b1;
    @(negedge clk_ring);
    ring_send({4'd0, 1'b1, 3'b000, 8'h03, 16'd2});
    if (mcs_chan_checker_pkg::RING_DROP_TO_IDLE)
      @(negedge clk_ring);
    ring_access(0, 1'b0, 'h03, 0, value);
    if (value != 6)
      bench_error($sformatf("hold_cycles reads %0d after the ring reset, expected 6", value));
    ring_hit    = 2;
    ring_miss   = 20;
    ring_hold   = 6;
    ring_credit = 8;
    ring_expect_all();
    ring_expect('h10, 0, "parity_errors");

    // Writes to a read-only and an unused address copy nothing to the lane.
    ring_write('h10, 'h1234);
    ring_write('h05, 'h00ff);
    ring_expect('h10, 0, "parity_errors");
    random_traffic(300, '1, 3, 1, 4, 64);

    // A lane reset then takes the reset values.
    wait_sent();
    chan_reset(8);
    wait_running();
    random_traffic(300, '1, 2, 1, 4, 64);
    wait_sent();
    while (outstanding.size() > 0)
      @(posedge clk_ch);
    wait_cycles(20);

    // Each write copies every register, so all are written again with the
    // lane idle. The first comes in the first cycle after the reset ends,
    // and its value is read back with no other write to hit_cost.
    ring_reset_low();
    repeat (5) @(posedge clk_ring);
    ring_reset_high();
    ring_access(0, 1'b1, 'h01, 7, value);
    ring_hit     = 7;
    hit_cost_top = 7;
    ring_expect('h01, 7, "hit_cost written in the first cycle after the ring reset");
    ring_write('h02, 77);
    ring_write('h03, 3);
    ring_write('h04, 8);
    ring_wait_copy();
    lane_hold_cycles = 3;
    ring_expect_all();
    random_traffic(300, '1, 4, 1, 4, 64);
    ring_pass_through();
  endtask

  // Frames sent back to back through the end of a ring reset. Frame A
  // starts one cycle before the reset ends and B follows at once. A is
  // dropped whole, and B too where a node drops every byte up to its
  // first idle cycle. C follows one idle cycle later and must be taken.
  task automatic run_ring_back_to_back();
    logic [31:0] frame_a;
    logic [31:0] frame_b;
    logic [31:0] frame_c;
    int          value;
    lane_busy_cycles    = 3;
    lane_credit_latency = 2;
    start_up(3, 30, 5, 8);
    random_traffic(1500, '1, 4, 2, 4, 128);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(200);
      ring_reset_low();
      repeat (4) @(posedge clk_ring);
      @(posedge clk_ring);
      #0.1 rst_ring_n = 1'b1;
      ring_hit    = 2;
      ring_miss   = 20;
      ring_hold   = 6;
      ring_credit = 8;

      // The second rise after the pin is the last cycle of the reset.
      repeat (2) @(negedge clk_ring);
      frame_a = {4'd0, 1'b1, 3'b000, 8'h03, 16'(11 + round)};
      frame_b = {4'd0, 1'b0, 3'b000, 8'h03, 16'd0};
      frame_c = {4'd0, 1'b0, 3'b000, round == 2 ? 8'h01 : 8'h03, 16'd0};
      ring_send(frame_a);
      ring_send(frame_b);
      @(negedge clk_ring);
      ring_send(frame_c);
      if (!mcs_chan_checker_pkg::RING_DROP_TO_IDLE) begin
        ring_check(frame_b, value);
        if (value != 6)
          bench_error($sformatf("hold_cycles reads %0d in the frame behind a dropped write, expected 6", value));
      end
      ring_check(frame_c, value);
      if (value != (round == 2 ? 2 : 6))
        bench_error($sformatf("register 0x%02h reads %0d in the first frame after an idle cycle, expected %0d",
                              frame_c[23:16], value, round == 2 ? 2 : 6));
      repeat (6) @(negedge clk_ring);
      if (ring_frames.size() > 0) begin
        bench_error($sformatf("%0d more ring frames came back from a train through the ring reset than the ring rule lets through",
                              ring_frames.size()));
        ring_frames.delete();
      end
      ring_expect_all();
    end
  endtask

  task automatic run_reset_core();
    lane_busy_cycles    = 4;
    lane_credit_latency = 2;
    start_up(2, 20, 6, 8);

    // Half the banks held with a full table, the rest releasing misses
    lane_bank_hold = 32'h0000_ffff;
    random_traffic(200, '1, 1, 0, 1, 32);
    while (requests.size() > 150)
      @(posedge clk_ch);
    core_reset(20);
    while (slice_state != SLICE_SWEEP)
      @(posedge clk_ch);
    wait_cycles(30);
    lane_bank_hold = '0;
    wait_sent();

    // Again while the return port stalls, sync word after a delay
    ret_stall_permille = 600;
    random_traffic(500, '1, 4, 2, 4, 256);
    wait_cycles(250);
    sync_delay = 11;
    core_reset(6);
    wait_running();
    sync_delay = 3;
    wait_cycles(200);
    ret_stall_permille = 0;
    core_reset(4);

    // Few releases in flight, so the return queue still has space when
    // the sync word arrives. A message of a release in flight then leaves
    // ahead of the answer if ret_ready rises three cycles after the sync
    // word, against the interface, so ret_ready is held three cycles more
    // unless +sync_in_flight is given.
    wait_sent();
    if (!$test$plusargs("sync_in_flight"))
      answer_delay = 6;
    for (int i = 0; i < 24; i++) begin
      random_traffic(12, 32'h0000_0011, 8, 0, 1, 16);
      wait_cycles(4 + random.below(12));
      core_reset(3);
      wait_running();
    end
  endtask

  task automatic run_single_credit();
    lane_busy_cycles    = 0;
    lane_credit_latency = 9;
    start_up(2, 20, 6, 1);
    for (int i = 0; i < 40; i++)
      offer(i % 3 == 0, 4 + 9 * (i % 2), next_row(4 + 9 * (i % 2), 3), i % 5, 40, i % 4);
    wait_sent();
    while (outstanding.size() > 0)
      @(posedge clk_ch);

    // Two credits, written while the lane is held
    chan_reset_low();
    ring_write('h04, 2);
    chan_reset_high();
    wait_running();
    lane_credit_latency = 3;
    random_traffic(200, 32'h8421_0000, 3, 1, 4, 16);
    wait_cycles(120);
    lane_credit_stop = 1'b1;
    wait_cycles(60);
    lane_credit_stop = 1'b0;

    // The largest count, credits held back and then returned
    wait_sent();
    chan_reset_low();
    ring_write('h04, 15);
    chan_reset_high();
    wait_running();
    lane_credit_stop = 1'b1;
    random_traffic(100, '1, 4, 0, 1, 32);
    wait_cycles(150);
    lane_credit_stop = 1'b0;
  endtask

  task automatic run_bank_hold();
    lane_busy_cycles    = 0;
    lane_credit_latency = 2;
    lane_refresh_period = 300;
    lane_refresh_length = 20;
    start_up(2, 20, 12, 8);
    lane_hold_cycles = 12;

    // Write then read to one row, bank 0 held for 200 cycles behind them
    offer(1'b1, 0, 300, 9, 8, 0);
    offer(1'b0, 0, 300, 10, 8, 0);
    lane_bank_hold = 32'h0000_0001;
    for (int i = 0; i < 120; i++)
      offer(1'b0, i % 3 == 0 ? 0 : 8 + i % 8, i % 3 == 0 ? 1000 + i : next_row(8 + i % 8, 4), 255, 255, 0);
    wait_cycles(200);
    lane_bank_hold = '0;
    wait_sent();

    // Short hold, banks shown busy by the back end
    ring_write('h03, 3);
    ring_wait_copy();
    lane_hold_cycles = 3;
    lane_busy_cycles = 7;
    random_traffic(400, 32'h0f0f_0000, 5, 1, 4, 64);
    wait_sent();
    lane_busy_cycles = 0;
    random_traffic(300, 32'h0000_00f3, 8, 0, 1, 8);
  endtask

  task automatic run_miss_only();
    lane_busy_cycles    = 2;
    lane_credit_latency = 2;
    ret_stall_permille  = 150;
    start_up(5, 300, 4, 8);
    random_traffic(1200, '1, 1, 1, 4, 256);
    wait_sent();
    ring_write('h02, 511);
    ring_write('h01, 15);
    hit_cost_top = 15;
    random_traffic(400, '1, 1, 0, 1, 256);
  endtask

  task automatic run_parity();
    int base;
    int value;
    lane_busy_cycles    = 3;
    lane_credit_latency = 12;
    start_up(2, 20, 6, 8);
    base                 = lane_parity_injected;
    lane_lost_limit      = 3;
    lane_parity_permille = 60;
    random_traffic(800, '1, 4, 1, 4, 128);
    wait_sent();
    lane_parity_permille = 0;
    wait_cycles(100);
    ring_wait_copy();
    @(negedge clk_ring);
    ring_access(0, 1'b0, 'h10, 0, value);
    $display("parity_errors reads %0d after %0d bad status words", value, lane_parity_injected - base);
    if (value != lane_parity_injected - base)
      bench_error($sformatf("parity_errors reads %0d after %0d bad status words",
                            value, lane_parity_injected - base));
    if (lane_credits_lost == 0)
      bench_error("no credit was lost with a bad status word");

    // The lane reset restores every credit.
    while (outstanding.size() > 0 && lane_credits_lost < 8)
      @(posedge clk_ch);
    chan_reset(5);
    wait_running();
    lane_credit_latency = 1;
    random_traffic(300, '1, 4, 0, 1, 64);
  endtask

  task automatic run_row_order();
    lane_busy_cycles    = 0;
    lane_credit_latency = 2;
    start_up(1, 9, 4, 8);

    // A stream of hits of one thread, then another row of that bank
    for (int i = 0; i < 60; i++) begin
      offer(1'b0, 3, 500, 7, 3, 0);
      offer(1'b0, 19, 600, 7, 3, 0);
      if (i == 20) begin
        offer(1'b1, 3, 501, 40, 1, 0);
        offer(1'b0, 19, 601, 40, 1, 0);
      end
    end
    wait_sent();

    // Equal finish times across banks and rows
    for (int i = 0; i < 64; i++)
      offer(i % 2 == 0, i % 4, 100 + (i / 8) % 2, i % 2, 2, 0);
    wait_sent();

    // Writes and reads to one row, reordering left to the other rows
    lane_bank_hold = 32'h0000_0300;
    for (int i = 0; i < 48; i++)
      offer(i % 2 == 0, 8 + i % 2, 20 + (i % 5 == 0), 100 + i % 3, 10 + i, i % 3);
    wait_cycles(150);
    lane_bank_hold = '0;
  endtask

  task automatic run_backpressure();
    lane_busy_cycles    = 5;
    lane_credit_latency = 5;
    lane_refresh_period = 60;
    lane_refresh_length = 25;
    ret_stall_permille  = 400;
    start_up(2, 20, 6, 8);
    random_traffic(3000, '1, 4, 0, 1, 256);
    for (int i = 0; i < 60; i++) begin
      lane_bank_hold = '0;
      hold_banks(random.next());
      wait_cycles(40);
    end
    lane_bank_hold = '0;
  endtask

  task automatic run_random();
    int hit;
    int miss;
    int hold;
    int credit;
    hit    = 1 + random.below(15);
    miss   = random.below(512);
    hold   = random.below(20);
    credit = 1 + random.below(15);
    lane_busy_cycles    = random.below(10);
    lane_credit_latency = 1 + random.below(12);
    lane_refresh_period = 100 + random.below(400);
    lane_refresh_length = random.below(30);
    ret_stall_permille  = random.below(700);
    sync_delay          = 3 + random.below(4);
    $display("hit_cost %0d, miss_cost %0d, hold_cycles %0d, credit_init %0d", hit, miss, hold, credit);
    start_up(hit, miss, hold, credit);
    for (int round = 0; round < 8; round++) begin
      random_traffic(400, random.next() | 32'h0000_0101, 1 + random.below(6), random.below(8),
                     1 + random.below(4), 1 + random.below(256));
      wait_cycles(150 + random.below(200));
      case (random.below(3))
        0: core_reset(4 + random.below(20));
        1: chan_reset(4 + random.below(12));
        default: begin
          hold_banks(random.next());
          wait_cycles(random.below(200));
          lane_bank_hold = '0;
        end
      endcase
      wait_running();
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload":      run_workload();
      "release":       run_release();
      "reset_chan":    run_reset_chan();
      "reset_ring":    run_reset_ring();
      "reset_core":    run_reset_core();
      "single_credit": run_single_credit();
      "bank_hold":     run_bank_hold();
      "miss_only":     run_miss_only();
      "parity":        run_parity();
      "row_order":     run_row_order();
      "backpressure":  run_backpressure();
      "random":        run_random();
      "ring_back_to_back": run_ring_back_to_back();
      default:         bench_error($sformatf("no run named %s", test_name));
    endcase
    drain_and_finish();
  end

endmodule

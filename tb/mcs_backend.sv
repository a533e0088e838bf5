// ------------------------------------------------------------------
// mcs_backend.sv
// Back-end model of one subchannel lane
// ------------------------------------------------------------------
`timescale 1ns/1ps

module mcs_backend #(
  parameter int LANE = 0
) (
  input  logic        clk_ch,
  input  logic        rst_ch_n,
  input  logic        clk_fwd,
  input  logic [47:0] cmd_data,
  input  logic        cmd_valid,
  input  logic        cmd_parity,
  output logic [31:0] sts_ready,
  output logic        sts_refresh,
  output logic        sts_credit,
  output logic        sts_parity,

  input  logic        check_enable,
  input  int          credit_init,
  input  int          hold_cycles,
  input  int          busy_cycles,
  input  int          credit_latency,
  input  logic        credit_stop,
  input  logic [31:0] bank_hold,
  input  int          refresh_period,
  input  int          refresh_length,
  input  int          parity_permille,
  input  int          lost_credit_limit,
  input  int unsigned seed,

  output longint      cycle,
  output int          commands,
  output int          credits_returned,
  output int          credits_lost,
  output int          parity_injected,
  output int          errors
);

  import mcs_model_pkg::*;

  // Words sampled within this many cycles may have caused a pick.
  localparam int GRACE = 4;

  mcs_random   random;
  int          credit_limit;
  int          reset_age;
  bit          in_reset;
  longint      credit_due[$];
  int          busy_left[BANKS];
  logic [7:0]  ready_history[BANKS];
  longint      last_command[BANKS];
  bit          not_ready_seen[BANKS];
  bit          ready_after_seen[BANKS];
  longint      ready_after_cycle[BANKS];

  // Counters start at zero in every simulator, also from a random fill.
  initial begin
    random           = new(seed + 32'(LANE) * 32'h0101_0101);
    commands         = 0;
    credits_returned = 0;
    credits_lost     = 0;
    parity_injected  = 0;
    errors           = 0;
    reset_age        = 0;
    credit_limit     = 0;
    sts_ready   = '1;
    sts_refresh = 1'b0;
    sts_credit  = 1'b0;
    sts_parity  = 1'b0;
    cycle       = 0;
    in_reset    = 1;
    foreach (last_command[b]) begin
      last_command[b]      = -1;
      ready_history[b]     = '0;
      busy_left[b]         = 0;
      not_ready_seen[b]    = 0;
      ready_after_seen[b]  = 0;
      ready_after_cycle[b] = 0;
    end
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR %0.3f ns: lane %0d: %s", $realtime, LANE, message);
  endfunction

  // ----------------------------------------------------------------
  // Command checks
  // ----------------------------------------------------------------
  function automatic void take_command(logic [47:0] command);
    int bank;
    bank = command_bank(command);
    commands++;
    if (commands > credit_limit + credits_returned)
      report($sformatf("command %0d since reset exceeds %0d credits plus %0d returned",
                       commands, credit_limit, credits_returned));
    if (!(|ready_history[bank][7:1]))
      report($sformatf("command to bank %0d, which showed no ready word without refresh in the last %0d cycles",
                       bank, STATUS_TO_LANE));
    if (last_command[bank] >= 0) begin
      if (not_ready_seen[bank]) begin
        if (!ready_after_seen[bank] || ready_after_cycle[bank] > cycle - 2)
          report($sformatf("bank %0d picked again before it showed ready after its command at cycle %0d",
                           bank, last_command[bank]));
      end else if (cycle - last_command[bank] < longint'(hold_cycles) - 1) begin
        report($sformatf("bank %0d got two commands %0d cycles apart with hold_cycles %0d",
                         bank, cycle - last_command[bank], hold_cycles));
      end
    end
    last_command[bank]     = cycle;
    not_ready_seen[bank]   = 0;
    ready_after_seen[bank] = 0;
    busy_left[bank]        = busy_cycles;
    credit_due.push_back(cycle + longint'(credit_latency));
  endfunction

  // ----------------------------------------------------------------
  // Lane sampling and status drive
  // ----------------------------------------------------------------
  // Status changes at the falling edge, inside the window that the
  // status lane allows, so that no race with the sampling edge exists.
  always @(negedge clk_ch) begin
    logic [31:0] ready;
    logic        refresh;
    logic        credit;
    bit          bad;
    bit          grace;

    cycle++;

    if (!rst_ch_n) begin
      reset_age++;
      in_reset = 1;
    end else if (in_reset) begin
      in_reset         = 0;
      reset_age        = 0;
      commands         = 0;
      credits_returned = 0;
      credits_lost     = 0;
      credit_limit     = credit_init;
      credit_due.delete();
      foreach (last_command[b]) begin
        last_command[b] = -1;
        busy_left[b]    = 0;
      end
    end
    grace = !rst_ch_n && reset_age <= GRACE;

    if (check_enable && !grace) begin
      if ($isunknown({cmd_valid, cmd_parity}))
        report("cmd_valid or cmd_parity unknown");
      else begin
        if (cmd_parity !== ^{cmd_valid, cmd_data})
          report($sformatf("cmd_parity %b does not make valid %b and data %h even", cmd_parity, cmd_valid, cmd_data));
        if (cmd_valid) begin
          if ($isunknown(cmd_data))
            report("cmd_data unknown with cmd_valid");
          else if (!rst_ch_n)
            report($sformatf("command %h while rst_ch%0d_n is low", cmd_data, LANE));
          else
            take_command(cmd_data);
        end
      end
    end

    if (!rst_ch_n) begin
      // The back end is reset with the lane.
      credit_due.delete();
      foreach (busy_left[b])
        busy_left[b] = 0;
    end

    credit = 1'b0;
    if (rst_ch_n && !credit_stop && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      credit = 1'b1;
      void'(credit_due.pop_front());
    end
    foreach (ready[b])
      ready[b] = busy_left[b] == 0 && !bank_hold[b];
    refresh = refresh_period > 0 && (cycle % longint'(refresh_period)) < longint'(refresh_length);

    bad = 0;
    if (rst_ch_n && check_enable && parity_permille > 0 && random.below(1000) < parity_permille)
      bad = !(credit && credits_lost >= lost_credit_limit);

    if (bad) begin
      // A bad word shows every bank ready, which the partition must not use.
      parity_injected++;
      if (credit)
        credits_lost++;
      sts_ready   = '1;
      sts_refresh = 1'b0;
      sts_credit  = credit;
      sts_parity  = ~(^{32'hffff_ffff, 1'b0, credit});
      foreach (ready_history[b])
        ready_history[b] = {ready_history[b][6:0], 1'b0};
    end else begin
      if (credit)
        credits_returned++;
      sts_ready   = ready;
      sts_refresh = refresh;
      sts_credit  = credit;
      sts_parity  = ^{ready, refresh, credit};
      foreach (ready_history[b]) begin
        ready_history[b] = {ready_history[b][6:0], ready[b] && !refresh};
        if (last_command[b] >= 0) begin
          if (!ready[b]) begin
            not_ready_seen[b]   = 1;
            ready_after_seen[b] = 0;
          end else if (!refresh && not_ready_seen[b] && !ready_after_seen[b]) begin
            ready_after_seen[b]  = 1;
            ready_after_cycle[b] = cycle;
          end
        end
      end
    end

    foreach (busy_left[b])
      if (busy_left[b] > 0)
        busy_left[b]--;
  end

  // ----------------------------------------------------------------
  // Forwarded clock
  // ----------------------------------------------------------------
  // Each clk_fwd edge must find clk_ch at the opposite level, and one
  // clk_fwd rise must come in every clk_ch cycle. Checking on the edges
  // themselves adds no time step to the simulation.
  int fwd_rises;
  int fwd_rises_last;

  initial begin
    fwd_rises      = 0;
    fwd_rises_last = 0;
  end

  always @(posedge clk_fwd) begin
    fwd_rises++;
    if (check_enable && clk_ch !== 1'b0)
      report("clk_fwd rose while clk_ch is high");
  end

  always @(negedge clk_fwd)
    if (check_enable && clk_ch !== 1'b1)
      report("clk_fwd fell while clk_ch is low");

  always @(posedge clk_ch) begin
    if (check_enable && fwd_rises == fwd_rises_last)
      report("no clk_fwd rise in the last clk_ch cycle");
    fwd_rises_last = fwd_rises;
  end

endmodule

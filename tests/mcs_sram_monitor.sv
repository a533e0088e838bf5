// ------------------------------------------------------------------
// mcs_sram_monitor.sv
// SRAM port accesses of one slice, by cause
// ------------------------------------------------------------------

module mcs_sram_monitor
  import mcs_top_pkg::*;
(
  input logic clk_core,
  input logic clk_chan,
  input logic run,
  input logic in_valid,
  input logic request_valid,
  input logic charge_valid,
  input logic issue_read,
  input op_t  issue_op,
  input logic write_now,
  input op_t  stage5_op,
  input logic vc_clk,
  input logic vc_enable,
  input logic vc_same_word,
  input logic queue_write_clk,
  input logic queue_write_enable,
  input logic queue_read_clk,
  input logic queue_read_enable
);

  // Demand on the slice, clk_core
  longint core_cycles;
  longint run_cycles;
  longint idle_cycles;
  longint requests;

  // Virtual-clock SRAM, reads and writes by the op that made them
  longint vc_edges;
  longint vc_accesses;
  longint vc_reads [4];
  longint vc_writes [4];
  longint vc_idle_accesses;
  longint vc_same_writes [4];

  // Queue SRAM
  longint write_edges;
  longint write_accesses;
  longint read_edges;
  longint read_accesses;
  longint chan_cycles;

  initial begin
    core_cycles      = 0;
    run_cycles       = 0;
    idle_cycles      = 0;
    requests         = 0;
    vc_edges         = 0;
    vc_accesses      = 0;
    vc_idle_accesses = 0;
    write_edges      = 0;
    write_accesses   = 0;
    read_edges       = 0;
    read_accesses    = 0;
    chan_cycles      = 0;
    foreach (vc_reads[op]) begin
      vc_reads[op]  = 0;
      vc_writes[op] = 0;
      vc_same_writes[op] = 0;
    end
  end

  // A cycle is idle when the slice runs with no request or charge waiting
  logic idle;

  assign idle = run && !in_valid && !request_valid && !charge_valid;

  always @(posedge clk_core) begin
    core_cycles += 1;
    if (run)
      run_cycles += 1;
    if (idle)
      idle_cycles += 1;
    if (in_valid === 1'b1)
      requests += 1;
    if (issue_read === 1'b1)
      vc_reads[issue_op] += 1;
    if (write_now === 1'b1) begin
      vc_writes[stage5_op] += 1;
      if (vc_same_word === 1'b1)
        vc_same_writes[stage5_op] += 1;
    end
    if (idle && (issue_read === 1'b1 || write_now === 1'b1))
      vc_idle_accesses += 1;
  end

  always @(posedge vc_clk) begin
    vc_edges += 1;
    if (vc_enable === 1'b1)
      vc_accesses += 1;
  end

  always @(posedge queue_write_clk) begin
    write_edges += 1;
    if (queue_write_enable === 1'b1)
      write_accesses += 1;
  end

  always @(posedge clk_chan) begin
    chan_cycles += 1;
  end

  always @(posedge queue_read_clk) begin
    read_edges += 1;
    if (queue_read_enable === 1'b1)
      read_accesses += 1;
  end

  // One line a port, read by name
  final begin
    $display("SRAM %m core_cycles %0d run_cycles %0d idle_cycles %0d requests %0d chan_cycles %0d",
             core_cycles, run_cycles, idle_cycles, requests, chan_cycles);
    $display("SRAM %m vc_ram.clk edges %0d accesses %0d idle_accesses %0d", vc_edges, vc_accesses, vc_idle_accesses);
    $display("SRAM %m vc_ram.clk reads intake %0d charge %0d sweep %0d scrub %0d",
             vc_reads[OP_INTAKE], vc_reads[OP_CHARGE], vc_reads[OP_SWEEP], vc_reads[OP_SCRUB]);
    $display("SRAM %m vc_ram.clk writes intake %0d charge %0d sweep %0d scrub %0d",
             vc_writes[OP_INTAKE], vc_writes[OP_CHARGE], vc_writes[OP_SWEEP], vc_writes[OP_SCRUB]);
    $display("SRAM %m vc_ram.clk unchanged_writes intake %0d charge %0d sweep %0d scrub %0d",
             vc_same_writes[OP_INTAKE], vc_same_writes[OP_CHARGE], vc_same_writes[OP_SWEEP], vc_same_writes[OP_SCRUB]);
    $display("SRAM %m queue_ram.wclk edges %0d accesses %0d", write_edges, write_accesses);
    $display("SRAM %m queue_ram.rclk edges %0d accesses %0d", read_edges, read_accesses);
  end

endmodule

// The macro clock pins are taken at the wrapper, so the same monitor
// counts the edges that reach them before and after the gating.
bind mcs_slice mcs_sram_monitor u_sram_monitor (
  .clk_core           (clk_core),
  .clk_chan           (clk_chan),
  .run                (run),
  .in_valid           (in_valid),
  .request_valid      (request_valid),
  .charge_valid       (charge_valid),
  .issue_read         (issue_read),
  .issue_op           (issue_op),
  .write_now          (write_now),
  .stage5_op          (stage5_op),
  .vc_clk             (u_vc_ram.u_macro.clk),
  .vc_enable          (u_vc_ram.u_macro.ce_in),
  .vc_same_word       (u_vc_ram.u_macro.wd_in == u_vc_ram.u_macro.memory[u_vc_ram.u_macro.addr_in]),
  .queue_write_clk    (u_queue_ram.u_macro.wclk),
  .queue_write_enable (u_queue_ram.u_macro.wen_in),
  .queue_read_clk     (u_queue_ram.u_macro.rclk),
  .queue_read_enable  (u_queue_ram.u_macro.ren_in)
);

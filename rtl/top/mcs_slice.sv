// ------------------------------------------------------------------
// mcs_slice.sv
// Stamping pipeline, queue and return path of one subchannel
// ------------------------------------------------------------------

module mcs_slice
  import mcs_top_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        rst_core_n,
  input  logic        clk_chan,
  input  logic        rst_chan_n,
  input  logic        scan_en,
  input  logic [3:0]  hit_cost,

  input  logic        in_valid,
  input  logic [55:0] in_data,
  output logic        ready,
  output logic        discard,
  output logic [7:0]  discard_flush,
  output logic        settled,

  output logic        q_valid,
  output logic [63:0] q_data,
  input  logic        q_ready,
  input  logic        ret_valid,
  input  logic [35:0] ret_data,
  output logic        ret_ready
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic rst_n;
  logic core_enable;
  logic space;
  logic chan_rst_n;
  logic chan_enable;

  mcs_fifo_reset u_fifo_reset (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .rst_core_n       (rst_core_n),
    .clk_chan         (clk_chan),
    .rst_chan_n       (rst_chan_n),
    .chan_reset       (discard),
    .core_side_rst_n  (rst_n),
    .core_side_enable (core_enable),
    .chan_side_rst_n  (chan_rst_n),
    .chan_side_enable (chan_enable)
  );

  // ------------------------------------------------------------------
  // State and virtual time
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    STATE_LINK  = 2'd0,
    STATE_WAIT  = 2'd1,
    STATE_SWEEP = 2'd2,
    STATE_RUN   = 2'd3
  } state_t;

  state_t      state;
  logic        run;
  logic [14:0] vt;
  logic [14:0] vt_next;
  logic [7:0]  sweep_address;

  logic        message_available;
  logic [35:0] message;
  logic        message_pop;
  logic        message_time_only;
  logic [9:0]  message_excess;
  logic        message_charge;

  logic        charge_valid;
  logic        charge_room;
  logic        charge_first;
  logic [7:0]  charge_thread;
  logic [2:0]  charge_group;
  logic [8:0]  charge_excess;
  logic        charge_issue;

  assign run      = state == STATE_RUN;
  assign settled  = run || discard;

  // A message leaves the return FIFO whenever the charge queue has room,
  // also when it carries no charge, so that the pop never waits for the
  // port schedule.
  assign message_time_only = message[35];
  assign message_excess    = {1'b0, message[19:11]} - 10'(hit_cost);
  assign message_charge    = !message_time_only && !message_excess[9] && message_excess[8:0] != 9'd0;
  assign message_pop       = message_available && (state == STATE_WAIT || (run && charge_room));
  assign vt_next           = message_pop ? message[34:20] : vt;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state         <= STATE_LINK;
      vt            <= '0;
      sweep_address <= '0;
    end else begin
      vt <= vt_next;
      case (state)
        STATE_LINK: begin
          if (core_enable) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (message_pop && message_time_only) begin
            state <= STATE_SWEEP;
          end
        end
        STATE_SWEEP: begin
          sweep_address <= sweep_address + 8'd1;
          if (sweep_address == 8'd255) begin
            state <= STATE_RUN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Charge queue, head in slot 0
  localparam int CHARGE_SLOTS = 4;

  logic [CHARGE_SLOTS-1:0][19:0] charge_slot;
  logic [2:0]                    charge_count;
  logic [2:0]                    charge_kept;
  logic                          charge_push;

  assign charge_push  = message_pop && run && message_charge;
  assign charge_kept  = charge_count - 3'(charge_issue);
  assign charge_valid = charge_count != 3'd0;
  assign charge_room  = charge_count != 3'(CHARGE_SLOTS);


  assign {charge_thread, charge_group, charge_excess} = charge_slot[0];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      charge_count <= '0;
    end else begin
      charge_count <= charge_kept + 3'(charge_push);
    end
  end

  for (genvar position = 0; position < CHARGE_SLOTS; position++) begin : gen_charge
    always_ff @(posedge clk_core) begin
      if (charge_push && charge_kept == 3'(position)) begin
        charge_slot[position] <= {message[7:0], message[10:8], message_excess[8:0]};
      end else if (charge_issue && position < CHARGE_SLOTS - 1) begin
        charge_slot[position] <= charge_slot[(position + 1) % CHARGE_SLOTS];
      end
    end
  end

  // ------------------------------------------------------------------
  // I3 request register
  // ------------------------------------------------------------------

  logic        request_valid;
  logic [55:0] request;
  logic [7:0]  request_thread;
  logic        request_clock;
  logic        intake_issue;

  assign request_thread = request[17:10];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= in_valid || (request_valid && !intake_issue);
    end
  end

  mcs_clock_gate u_request_gate (
    .clk         (clk_core),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request <= in_data;
  end

  // ------------------------------------------------------------------
  // Port slots and hazards
  // ------------------------------------------------------------------

  logic         stage4_valid;
  op_t          stage4_op;
  logic [7:0]   stage4_thread;
  logic [2:0]   stage4_group;
  logic         stage4_bypass;
  logic [47:0]  stage4_command;
  logic [8:0]   stage4_operand;
  logic [10:0]  stage4_triple;
  logic [11:0]  stage4_increment;
  logic [14:0]  stage4_offset;
  logic [14:0]  stage4_vt;

  logic         stage5_valid;
  op_t          stage5_op;
  logic [7:0]   stage5_thread;
  logic [2:0]   stage5_group;
  logic [127:0] stage5_word;
  logic [47:0]  stage5_command;
  logic [14:0]  stage5_clock_group;

  // A write is dropped when the op behind it carries the same thread,
  // because that op took the word from the bypass and writes it later.
  logic write_drop;
  logic write_now;

  assign write_drop = stage4_valid && stage5_valid && stage4_thread == stage5_thread;
  assign write_now  = stage5_valid && !write_drop;

  // An op takes the word from I5 when the op ahead of it in I4 has its
  // thread. A charge in I4 has no final word yet, and a write in I5
  // holds the port, so both make the op wait.
  logic intake_match4;
  logic intake_match5;
  logic charge_match4;
  logic charge_match5;
  logic scrub_match4;
  logic scrub_match5;
  logic intake_can;
  logic charge_can;
  logic scrub_can;
  logic request_turn;
  logic [7:0] scrub_address;

  assign intake_match4 = stage4_valid && stage4_thread == request_thread;
  assign intake_match5 = stage5_valid && stage5_thread == request_thread;
  assign charge_match4 = stage4_valid && stage4_thread == charge_thread;
  assign charge_match5 = stage5_valid && stage5_thread == charge_thread;
  assign scrub_match4  = stage4_valid && stage4_thread == scrub_address;
  assign scrub_match5  = stage5_valid && stage5_thread == scrub_address;

  assign intake_can = intake_match4 ? stage4_op != OP_CHARGE : !(intake_match5 || write_now);
  assign charge_can = charge_match4 ? stage4_op != OP_CHARGE : !(charge_match5 || write_now);
  assign scrub_can  = scrub_match4  ? stage4_op != OP_CHARGE : !(scrub_match5  || write_now);

  // ------------------------------------------------------------------
  // Scrub
  // ------------------------------------------------------------------

  logic [14:0] pass_start;
  logic [14:0] previous_start;
  logic [3:0]  scrub_wait;
  logic        scrub_stall;
  logic        scrub_force;
  logic        scrub_first;
  logic        scrub_issue;
  logic        intake_bypass;
  logic        pass_end;
  logic [14:0] pass_moved;
  logic [14:0] stall_moved;
  logic        stall_kept;
  logic        stall_next;

  // The reserved slot yields to a request that takes its word from the
  // bypass, which would otherwise cost a one-thread stream three cycles.
  // It also yields to a waiting request whose turn it is, so that a
  // request is passed at most once.
  assign intake_bypass = request_valid && intake_match4 && stage4_op != OP_CHARGE;
  assign scrub_force   = scrub_wait == 4'd15;
  assign scrub_first   = run && (scrub_stall || (scrub_force && !intake_bypass && !(request_valid && request_turn))) && scrub_can;

  // A pass ends as its last word enters I4. The stall is measured from
  // the start of the previous pass and is only dropped at a pass end.
  // Only a VT step can cross the threshold, so the stall starts with
  // that step. Intake and charges saturate against the VT of their issue
  // cycle and don't issue during a stall, so no update passes VT + 4096
  // as it was when the stall began.
  assign pass_end    = stage4_valid && stage4_op == OP_SCRUB && stage4_thread == 8'd255;
  assign pass_moved  = vt - pass_start;
  assign stall_moved = message[34:20] - (pass_end ? pass_start : previous_start);
  assign stall_kept  = scrub_stall && !(pass_end && pass_moved < 15'd8192);
  assign stall_next  = stall_kept || (message_pop && stall_moved >= 15'd8192);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      scrub_address  <= '0;
      pass_start     <= '0;
      previous_start <= '0;
      scrub_wait     <= '0;
      scrub_stall    <= 1'b0;
    end else if (!run) begin
      scrub_address  <= '0;
      pass_start     <= vt;
      previous_start <= vt;
      scrub_wait     <= '0;
      scrub_stall    <= 1'b0;
    end else begin
      scrub_stall <= stall_next;

      if (pass_end) begin
        previous_start <= pass_start;
        pass_start     <= vt;
      end

      if (scrub_issue) begin
        scrub_address <= scrub_address + 8'd1;
        scrub_wait    <= '0;
      end else if (!scrub_force) begin
        scrub_wait <= scrub_wait + 4'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Turns at I3
  // ------------------------------------------------------------------

  // Requests that need a read take turns at I3 with charges and reserved
  // scrub steps, and charges use their turn only while the charge queue
  // is full. Without the turns a return path kept full by row misses
  // holds every slot and intake waits without bound. A request that
  // takes its word from the bypass needs no read slot and never waits
  // for a charge, and a charge never passes a waiting request of its own
  // thread.
  logic intake_read;

  assign charge_first = !charge_room && !request_turn && !intake_bypass && charge_can && charge_thread != request_thread;
  assign intake_read  = intake_issue && !intake_match4;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_turn <= 1'b1;
    end else if (intake_read) begin
      request_turn <= 1'b0;
    end else if (charge_issue || scrub_issue) begin
      request_turn <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // I3 issue
  // ------------------------------------------------------------------

  logic sweep_issue;
  logic issue;
  logic issue_read;
  logic issue_bypass;
  op_t  issue_op;
  logic [7:0] issue_thread;
  logic [2:0] issue_group;
  logic [8:0] issue_operand;

  assign sweep_issue  = state == STATE_SWEEP;
  assign intake_issue = run && !scrub_stall && !scrub_first && !charge_first && request_valid && intake_can;
  assign charge_issue = run && !scrub_stall && !scrub_first && (charge_first || !request_valid) && charge_valid && charge_can;
  assign scrub_issue  = scrub_first || (run && !scrub_stall && !request_valid && !charge_valid && scrub_can);
  assign issue        = sweep_issue || intake_issue || charge_issue || scrub_issue;

  always_comb begin
    issue_op      = OP_SCRUB;
    issue_thread  = scrub_address;
    issue_group   = '0;
    issue_operand = '0;
    issue_bypass  = scrub_match4;
    if (sweep_issue) begin
      issue_op     = OP_SWEEP;
      issue_thread = sweep_address;
      issue_bypass = 1'b0;
    end else if (intake_issue) begin
      issue_op      = OP_INTAKE;
      issue_thread  = request_thread;
      issue_group   = request[46:44];
      issue_operand = {1'b0, request[55:48]};
      issue_bypass  = intake_match4;
    end else if (charge_issue) begin
      issue_op      = OP_CHARGE;
      issue_thread  = charge_thread;
      issue_group   = charge_group;
      issue_operand = charge_excess;
      issue_bypass  = charge_match4;
    end
  end

  assign issue_read = issue && !sweep_issue && !issue_bypass;

  assign ready = run && !scrub_stall && space && (!request_valid || intake_issue);

  // ------------------------------------------------------------------
  // I4 registers and word update
  // ------------------------------------------------------------------

  logic         stage4_clock;
  logic [11:0]  increment;
  logic [127:0] ram_read_data;
  logic [127:0] stage4_word;
  logic [127:0] word_next;
  logic [46:0]  charge_terms;

  assign increment = request[55:48] * hit_cost;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= issue;
    end
  end

  mcs_clock_gate u_stage4_gate (
    .clk         (clk_core),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    stage4_op        <= issue_op;
    stage4_thread    <= issue_thread;
    stage4_group     <= issue_group;
    stage4_bypass    <= issue_bypass;
    stage4_command   <= request[47:0];
    stage4_operand   <= issue_operand;
    stage4_triple    <= 11'(charge_excess) + {1'b0, charge_excess, 1'b0};
    stage4_increment <= increment;
    stage4_offset    <= 15'(increment) - vt;
    stage4_vt        <= vt;
  end

  assign stage4_word = stage4_bypass ? stage5_word : ram_read_data;

  mcs_stamp u_stamp (
    .op             (stage4_op),
    .bank_group     (stage4_group),
    .operand        (stage4_operand),
    .operand_triple (stage4_triple),
    .increment      (stage4_increment),
    .offset         (stage4_offset),
    .vt             (stage4_vt),
    .word           (stage4_word),
    .word_next      (word_next),
    .charge         (charge_terms)
  );

  // ------------------------------------------------------------------
  // I5 registers, charge and writes
  // ------------------------------------------------------------------

  logic         stage5_clock;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  mcs_clock_gate u_stage5_gate (
    .clk         (clk_core),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (stage5_clock)
  );

  // A charge keeps its product, distance and limit in the command field
  always_ff @(posedge stage5_clock) begin
    stage5_op      <= stage4_op;
    stage5_thread  <= stage4_thread;
    stage5_group   <= stage4_group;
    stage5_word    <= word_next;
    stage5_command <= (stage4_op == OP_CHARGE) ? {1'b0, charge_terms} : stage4_command;
  end

  // The finish of a request is its new group clock in the word. The
  // group is selected by a case and not by a variable part-select, which
  // the sign-off command's model of the RTL reads as zero.
  always_comb begin
    case (stage5_group)
      3'd0:    stage5_clock_group = stage5_word[22:8];
      3'd1:    stage5_clock_group = stage5_word[37:23];
      3'd2:    stage5_clock_group = stage5_word[52:38];
      3'd3:    stage5_clock_group = stage5_word[67:53];
      3'd4:    stage5_clock_group = stage5_word[82:68];
      3'd5:    stage5_clock_group = stage5_word[97:83];
      3'd6:    stage5_clock_group = stage5_word[112:98];
      default: stage5_clock_group = stage5_word[127:113];
    endcase
  end

  // Charge finish
  logic [16:0]  charge_product;
  logic [14:0]  charge_distance;
  logic [14:0]  charge_limit;
  logic [18:0]  charge_total;
  logic [14:0]  charge_finish;
  logic [127:0] write_word;

  assign charge_product  = stage5_command[46:30];
  assign charge_distance = stage5_command[29:15];
  assign charge_limit    = stage5_command[14:0];
  assign charge_total    = {{4{charge_distance[14]}}, charge_distance} + {2'b00, charge_product};
  assign charge_finish   = ($signed(charge_total) > 19'sd4096) ? charge_limit : stage5_clock_group + charge_product[14:0];

  // Charge write, one case item per group for the same reason
  always_comb begin
    write_word = stage5_word;
    if (stage5_op == OP_CHARGE) begin
      case (stage5_group)
        3'd0:    write_word[22:8]    = charge_finish;
        3'd1:    write_word[37:23]   = charge_finish;
        3'd2:    write_word[52:38]   = charge_finish;
        3'd3:    write_word[67:53]   = charge_finish;
        3'd4:    write_word[82:68]   = charge_finish;
        3'd5:    write_word[97:83]   = charge_finish;
        3'd6:    write_word[112:98]  = charge_finish;
        default: write_word[127:113] = charge_finish;
      endcase
    end
  end

  // Virtual-clock SRAM
  mcs_vc_ram u_vc_ram (
    .clk        (clk_core),
    .enable     (write_now || issue_read),
    .write      (write_now),
    .address    (write_now ? stage5_thread : issue_thread),
    .write_data (write_word),
    .read_data  (ram_read_data)
  );

  // ------------------------------------------------------------------
  // Queue and return FIFO
  // ------------------------------------------------------------------

  logic        queue_write;
  logic        ram_write_enable;
  logic [6:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic        ram_read_enable;
  logic [6:0]  ram_read_address;
  logic [63:0] queue_read_data;
  logic [7:0]  queue_occupancy;
  logic        sync_sent;

  assign queue_write = stage5_valid && stage5_op == OP_INTAKE;

  mcs_queue u_queue (
    .clk_core          (clk_core),
    .core_rst_n        (rst_n),
    .core_enable       (core_enable),
    .reserve           (in_valid),
    .space             (space),
    .occupancy         (queue_occupancy),
    .write             (queue_write),
    .write_data        ({stage5_clock_group, stage5_command}),
    .clk_chan          (clk_chan),
    .chan_rst_n        (chan_rst_n),
    .chan_enable       (chan_enable),
    .q_valid           (q_valid),
    .q_data            (q_data),
    .q_ready           (q_ready),
    .sync_sent         (sync_sent),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .ram_read_enable   (ram_read_enable),
    .ram_read_address  (ram_read_address),
    .ram_read_data     (queue_read_data)
  );

  mcs_queue_ram u_queue_ram (
    .write_clk     (clk_core),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_clk      (clk_chan),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (queue_read_data)
  );

  mcs_return_fifo u_return_fifo (
    .scan_en     (scan_en),
    .clk_chan    (clk_chan),
    .chan_rst_n  (chan_rst_n),
    .chan_enable (chan_enable),
    .sync_sent   (sync_sent),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .ret_ready   (ret_ready),
    .clk_core    (clk_core),
    .core_rst_n  (rst_n),
    .core_enable (core_enable),
    .available   (message_available),
    .message     (message),
    .pop         (message_pop)
  );

  // ------------------------------------------------------------------
  // Discards at a subchannel reset
  // ------------------------------------------------------------------

  // The reset clears the queue and drops the requests in I3 to I5, all
  // of which the reservation count still holds in its first cycle.
  logic discard_last;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      discard_last  <= 1'b0;
      discard_flush <= '0;
    end else begin
      discard_last  <= discard;
      discard_flush <= (discard && !discard_last) ? queue_occupancy : '0;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  // Checks run only while the synchronized reset is a known high, so an
  // unknown reset at start-up neither arms nor fires them.
  logic checks_on;

  assign checks_on = rst_n === 1'b1;

  // A request waits at I3 for the writes of at most two operations ahead
  // of it, and one cycle more when a charge or a reserved scrub step
  // passes it, which happens at most once. A scrub stall is excused.
  logic intake_done;
  logic intake_passed;

  assign intake_done   = intake_issue || scrub_stall;
  assign intake_passed = intake_done || charge_issue || scrub_issue;

  intake_wait_bound : assert property (
    @(posedge clk_core) disable iff (!checks_on)
    $past(checks_on, 4) && $past(in_valid, 4) && !$past(intake_done, 3) && !$past(intake_done, 2) && !$past(intake_done, 1) |-> intake_done
  );

  intake_wait_unpassed : assert property (
    @(posedge clk_core) disable iff (!checks_on)
    $past(checks_on, 3) && $past(in_valid, 3) && !$past(intake_passed, 2) && !$past(intake_passed, 1) |-> intake_passed
  );

  intake_when_ready : assert property (
    @(posedge clk_core) disable iff (!checks_on)
    in_valid |-> ready
  );

  port_single_use : assert property (
    @(posedge clk_core) disable iff (!checks_on)
    !(write_now && issue_read)
  );

  // Every clock entering I4 lies at most 4096 ahead of VT, and while a
  // stall lasts at most 4096 ahead of VT as it was at the start.
  logic [14:0] stall_vt;
  logic [14:0] clock_lead [8];
  logic [14:0] ceiling_lead;
  logic [7:0]  clock_ahead;
  logic [7:0]  clock_above;

  assign ceiling_lead = stall_vt + 15'd4096 - vt;

  always_ff @(posedge clk_core) begin
    if (!stall_kept) begin
      stall_vt <= vt_next;
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      clock_lead[j]  = stage4_word[8+15*j +: 15] - vt;
      clock_ahead[j] = !clock_lead[j][14] && clock_lead[j] > 15'd4096;
      clock_above[j] = !clock_lead[j][14] && clock_lead[j] > ceiling_lead;
    end
  end

  clock_window : assert property (
    @(posedge clk_core) disable iff (!checks_on)
    run && stage4_valid && stage4_op != OP_SWEEP |-> clock_ahead == 8'd0
  );

  clock_ceiling : assert property (
    @(posedge clk_core) disable iff (!checks_on)
    run && scrub_stall && stage4_valid && stage4_op != OP_SWEEP |-> clock_above == 8'd0
  );

endmodule

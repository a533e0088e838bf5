// ------------------------------------------------------------------
// mcs_chan_return.sv
// Return message queue and sync word answer
// ------------------------------------------------------------------

module mcs_chan_return (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        message_valid,
  input  logic [8:0]  message_occupancy,
  input  logic [2:0]  message_group,
  input  logic [7:0]  message_thread,
  input  logic [14:0] virtual_time,
  input  logic [14:0] message_time,

  input  logic        release_valid,
  input  logic        sync_request,

  output logic        space_available,
  output logic        sync_hold,

  output logic        ret_valid,
  output logic [35:0] ret_data,
  input  logic        ret_ready
);

  localparam int SLOTS = 4;

  logic [SLOTS-1:0][35:0] slot;
  logic [2:0]             count;
  logic [2:0]             count_popped;
  logic [2:0]             count_next;
  logic                   pop;
  logic                   answer;
  logic                   answer_due;
  logic                   push;
  logic [35:0]            push_data;

  // Sync word: drain the release pipeline, drop what is queued, answer
  assign answer = sync_hold & ~release_valid & ~message_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_hold <= 1'b0;
    end else if (sync_request) begin
      sync_hold <= 1'b1;
    end else if (answer) begin
      sync_hold <= 1'b0;
    end
  end

  // A release already in R3 or R4 when the sync word arrives still queues
  // its message, so the port shows nothing from the sync word until the
  // answer has replaced the queue. Otherwise that message could leave first.
  assign answer_due = sync_request | (sync_hold & ~answer);

  // Message to queue
  assign push = message_valid | answer;
  assign push_data = answer ? {1'b1, virtual_time, 20'd0} : {1'b0, message_time, message_occupancy, message_group, message_thread};

  // Shift queue, head in slot 0
  // The answer empties the queue, so that it leaves as the only message.
  assign pop = ret_valid & ret_ready;
  assign count_popped = (answer ? 3'd0 : count) - ((pop && !answer) ? 3'd1 : 3'd0);
  assign count_next = count_popped + (push ? 3'd1 : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ret_valid <= 1'b0;
    end else begin
      count <= count_next;
      ret_valid <= (count_next != 3'd0) & ~answer_due;
    end
  end

  for (genvar position = 0; position < SLOTS; position++) begin : g_slot
    always_ff @(posedge clk) begin
      if (push && count_popped == 3'(position)) begin
        slot[position] <= push_data;
      end else if (pop && position < SLOTS - 1) begin
        slot[position] <= slot[(position + 1) % SLOTS];
      end
    end
  end

  assign ret_data = slot[0];

  // Room for the picks still in flight and one more
  assign space_available = (count + 3'(release_valid) + 3'(message_valid)) < 3'(SLOTS);

  // Gate-level runs start every register at random, so the checks wait
  // for the first reset
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  // The queue never overflows
  return_no_overflow : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    push |-> count_popped < 3'(SLOTS)
  );

endmodule

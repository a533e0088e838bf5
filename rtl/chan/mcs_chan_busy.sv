// ------------------------------------------------------------------
// mcs_chan_busy.sv
// Local busy flag and hold count of each bank
// ------------------------------------------------------------------

module mcs_chan_busy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pick_valid,
  input  logic [4:0]  pick_bank,
  input  logic [7:0]  hold_cycles,
  input  logic [31:0] bank_not_ready,
  output logic [31:0] busy
);

  logic [7:0] hold_start;

  // R2 sees the count from the cycle after the pick and R3 picks one cycle
  // after R2, so the count starts two below hold_cycles. The bank is then
  // free for a pick exactly hold_cycles cycles after its last one.
  assign hold_start = (hold_cycles > 8'd2) ? hold_cycles - 8'd2 : 8'd0;

  for (genvar bank = 0; bank < 32; bank++) begin : g_bank
    logic [7:0] hold_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_count <= 8'd0;
      end else if (pick_valid && pick_bank == bank) begin
        hold_count <= hold_start;
      end else if (bank_not_ready[bank]) begin
        hold_count <= 8'd0;
      end else if (hold_count != 8'd0) begin
        hold_count <= hold_count - 8'd1;
      end
    end

    assign busy[bank] = hold_count != 8'd0;
  end

  // Gate-level runs start every register at random, so the checks wait
  // for the first reset
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  // A picked bank must be free of its hold
  pick_of_free_bank : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    pick_valid |-> !busy[pick_bank]
  );

endmodule

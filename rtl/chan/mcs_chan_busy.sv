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

  for (genvar bank = 0; bank < 32; bank++) begin : g_bank
    logic [7:0] hold_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_count <= 8'd0;
      end else if (pick_valid && pick_bank == bank) begin
        hold_count <= hold_cycles;
      end else if (bank_not_ready[bank]) begin
        hold_count <= 8'd0;
      end else if (hold_count != 8'd0) begin
        hold_count <= hold_count - 8'd1;
      end
    end

    assign busy[bank] = hold_count != 8'd0;
  end

  // A picked bank must be free of its hold
  always_ff @(posedge clk) begin
    if (rst_n && pick_valid) begin
      assert (!busy[pick_bank]);
    end
  end

endmodule

// ------------------------------------------------------------------
// mcs_chan_credit.sv
// Back-end command credit count
// ------------------------------------------------------------------

module mcs_chan_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       release_valid,
  input  logic       credit_return,
  input  logic [3:0] credit_init,
  output logic       credit_available
);

  // Commands sent and not yet returned. The credit count of the back end
  // is credit_init less this, so a change of credit_init acts at once.
  logic [4:0] outstanding;

  // The pick still in flight is counted against the credit
  assign credit_available = (outstanding + 5'(release_valid)) < {1'b0, credit_init};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (release_valid && !credit_return) begin
      outstanding <= outstanding + 5'd1;
    end else if (!release_valid && credit_return && outstanding != 5'd0) begin
      outstanding <= outstanding - 5'd1;
    end
  end

  // Gate-level runs start every register at random, so the checks wait
  // for the first reset
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  // A command never leaves without a credit
  // The bound is credit_init of the pick cycle, because a ring write may
  // change it in between. Checks run only under a known-high reset.
  credit_at_release : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    release_valid |-> outstanding < {1'b0, $past(credit_init)}
  );

endmodule

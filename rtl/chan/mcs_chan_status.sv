// ------------------------------------------------------------------
// mcs_chan_status.sv
// Status lane input register and parity check
// ------------------------------------------------------------------

module mcs_chan_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sts_ready,
  input  logic        sts_refresh,
  input  logic        sts_credit,
  input  logic        sts_parity,
  output logic [31:0] bank_ready,
  output logic [31:0] bank_not_ready,
  output logic        credit_return,
  output logic [15:0] parity_errors
);

  logic [31:0] ready_pin;
  logic        refresh_pin;
  logic        credit_pin;
  logic        parity_pin;
  logic        word_good;

  // R1 pin register
  // No reset, so that each flip-flop takes the pin directly.
  // Every use below is qualified with rst_n.
  always_ff @(posedge clk) begin
    ready_pin <= sts_ready;
    refresh_pin <= sts_refresh;
    credit_pin <= sts_credit;
    parity_pin <= sts_parity;
  end

  // A word with bad parity is ignored as a whole
  assign word_good = rst_n & ~^{ready_pin, refresh_pin, credit_pin, parity_pin};

  assign bank_ready = ready_pin & {32{word_good & ~refresh_pin}};
  assign bank_not_ready = ~ready_pin & {32{word_good}};
  assign credit_return = credit_pin & word_good;

  // Parity error count, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_errors <= 16'd0;
    end else if (!word_good && parity_errors != 16'hffff) begin
      parity_errors <= parity_errors + 16'd1;
    end
  end

endmodule

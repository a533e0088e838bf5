// ------------------------------------------------------------------
// mcs_chan_lane.sv
// Command lane output register and forwarded clock
// ------------------------------------------------------------------

module mcs_chan_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        release_valid,
  input  logic [47:0] release_command,
  output logic        clk_fwd,
  output logic [47:0] cmd_data,
  output logic        cmd_valid,
  output logic        cmd_parity
);

  logic        lane_valid;
  logic [47:0] lane_data;

  assign lane_valid = release_valid & rst_n;
  assign lane_data = release_command & {48{lane_valid}};

  // R5: the 50 lane flip-flops
  always_ff @(posedge clk) begin
    cmd_valid <= lane_valid;
    cmd_data <= lane_data;
    cmd_parity <= ^{lane_valid, lane_data};
  end

  mcs_chan_clock_forward u_clock_forward (
    .clk     (clk),
    .clk_fwd (clk_fwd)
  );

endmodule

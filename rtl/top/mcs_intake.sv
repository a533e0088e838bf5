// ------------------------------------------------------------------
// mcs_intake.sv
// Both request links and dispatch to the slices
// ------------------------------------------------------------------

module mcs_intake (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             link0_req_valid,
  input  logic [64:6]      link0_req_data,
  output logic             link0_credit,
  input  logic             link1_req_valid,
  input  logic [64:6]      link1_req_data,
  output logic             link1_credit,

  input  logic [7:0]       slice_ready,
  input  logic [7:0]       slice_discard,
  input  logic [7:0]       slice_settled,
  output logic [7:0]       slice_valid,
  output logic [7:0][55:0] slice_data,
  output logic [7:0]       discard_pulse
);

  logic [7:0]  pending0;
  logic [7:0]  pending1;
  logic [7:0]  grant0;
  logic [7:0]  grant1;
  logic        dispatch0_valid;
  logic        dispatch1_valid;
  logic [2:0]  dispatch0_subchannel;
  logic [2:0]  dispatch1_subchannel;
  logic [55:0] dispatch0_data;
  logic [55:0] dispatch1_data;
  logic        credit_enable;

  mcs_link u_link0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .req_valid           (link0_req_valid),
    .req_data            (link0_req_data),
    .credit              (link0_credit),
    .credit_enable       (credit_enable),
    .pending             (pending0),
    .grant               (grant0),
    .dispatch_valid      (dispatch0_valid),
    .dispatch_subchannel (dispatch0_subchannel),
    .dispatch_data       (dispatch0_data)
  );

  mcs_link u_link1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .req_valid           (link1_req_valid),
    .req_data            (link1_req_data),
    .credit              (link1_credit),
    .credit_enable       (credit_enable),
    .pending             (pending1),
    .grant               (grant1),
    .dispatch_valid      (dispatch1_valid),
    .dispatch_subchannel (dispatch1_subchannel),
    .dispatch_data       (dispatch1_data)
  );

  // ------------------------------------------------------------------
  // Turns between the links
  // ------------------------------------------------------------------

  // A link may use a subchannel that the other link does not want, or
  // whose turn it holds, so the two dispatches never meet in one slice.
  logic [7:0] take;
  logic [7:0] turn;
  logic [7:0] to_link0;
  logic [7:0] to_link1;
  logic [7:0] dispatched;

  assign take   = slice_ready | slice_discard;
  assign grant0 = take & (~pending1 | ~turn);
  assign grant1 = take & (~pending0 | turn);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      to_link0[s] = dispatch0_valid && dispatch0_subchannel == 3'(s);
      to_link1[s] = dispatch1_valid && dispatch1_subchannel == 3'(s);
    end
  end

  assign dispatched = to_link0 | to_link1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn ^ (pending0 & pending1 & dispatched);
    end
  end

  // ------------------------------------------------------------------
  // Slice requests and discards
  // ------------------------------------------------------------------

  assign slice_valid   = dispatched & ~slice_discard;
  assign discard_pulse = dispatched & slice_discard;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_data[s] = to_link1[s] ? dispatch1_data : dispatch0_data;
    end
  end

  // ------------------------------------------------------------------
  // Credit start after reset
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_enable <= 1'b0;
    end else if (&slice_settled) begin
      credit_enable <= 1'b1;
    end
  end

endmodule

// ------------------------------------------------------------------
// mcs_chan_clock_forward.sv
// Inverted lane clock matched to a command bit
// ------------------------------------------------------------------

module mcs_chan_clock_forward (
  input  logic clk,
  output logic clk_fwd
);

  logic clock_inverted;
  logic clock_matched;

  // The inverter and delay cell stand in for the clock-to-output delay of a
  // command flip-flop, and the buffer is the same cell as a command bit's
  // output buffer. Placement and sizing are set by the flow.
  INVx2_ASAP7_75t_R u_invert (
    .A (clk),
    .Y (clock_inverted)
  );

  HB1xp67_ASAP7_75t_R u_match (
    .A (clock_inverted),
    .Y (clock_matched)
  );

  BUFx4f_ASAP7_75t_R u_drive (
    .A (clock_matched),
    .Y (clk_fwd)
  );

endmodule

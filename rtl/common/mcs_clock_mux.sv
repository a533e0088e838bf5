// ------------------------------------------------------------------
// mcs_clock_mux.sv
// Clock root switch between functional and scan clock
// ------------------------------------------------------------------

module mcs_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  // Kit cells are instantiated so that synthesis keeps the select structure.
  // scan_mode is static in each mode, so the switch needs no glitch guard.
  INVx1_ASAP7_75t_R u_select_invert (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule

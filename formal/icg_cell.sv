// ------------------------------------------------------------------
// icg_cell.sv
// Function of the kit clock gate for formal proofs
// ------------------------------------------------------------------

// The kit's simulation model is built on a primitive that the proof
// front end can't read. This is the Liberty function of the cell
// (latch_posedge_precontrol): the enable is latched while the clock is
// low and gates the clock while it is high.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule

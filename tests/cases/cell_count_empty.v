// ------------------------------------------------------------------
// cell_count_empty.v
// Netlist with no kit cell, for the cell-count check
// ------------------------------------------------------------------

module mcs_chan (input clk_ch, output clk_fwd);
  assign clk_fwd = ~clk_ch;
endmodule

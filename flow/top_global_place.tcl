# ------------------------------------------------------------------
# top_global_place.tcl
# Global placement of the top's own cells
# ------------------------------------------------------------------

source flow/library.tcl
open_stage scan_swap

# Partitions, SRAMs, taps and clock multiplexers are fixed by now, so
# the placer moves only the intake, slice and ring logic.
global_placement -timing_driven -density $global_place(density)

report_design_area
save_stage global_place

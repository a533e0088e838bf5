# ------------------------------------------------------------------
# top_eco.tcl
# Timing repair on the routed top
# ------------------------------------------------------------------

set corners {slow fast}
source flow/library.tcl
source flow/top_modes.tcl
open_top_stage detail_route {extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing}

set reports $build/eco
file mkdir $reports

# ==================================================================
# Extracted timing
# ==================================================================

report_top_stage eco/before_repair

# ==================================================================
# Repair
# ==================================================================

# Cells already placed stay where they are; only new and resized
# cells are legalized, and their nets are routed again.
set max_util [expr {$eco(max_util) * 100}]
set before [llength [[ord::get_db_block] getInsts]]

global_route -start_incremental
repair_design -max_utilization $max_util
repair_timing -setup -setup_margin $eco(setup_margin) -max_utilization $max_util -skip_cell_moves
unset_dont_use $global_route(hold_cells)
repair_timing -hold -hold_margin $eco(hold_margin) -max_utilization $max_util -skip_cell_moves
set_dont_use $global_route(hold_cells)
detailed_placement
check_placement -verbose
global_route -end_incremental

puts "ECO: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"

detailed_route -output_drc $reports/drc.rpt \
    -bottom_routing_layer $detail_route(bottom_layer) \
    -top_routing_layer $detail_route(top_layer) \
    -verbose 1
check_antennas -report_file $reports/antenna.txt

# ==================================================================
# Save and report
# ==================================================================

save_stage eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_top_stage eco

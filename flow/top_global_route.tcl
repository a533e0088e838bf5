# ------------------------------------------------------------------
# top_global_route.tcl
# Top global routing and repair on its wires
# ------------------------------------------------------------------

set corners {slow fast}
source flow/library.tcl
source flow/top_modes.tcl
open_top_stage scan_order {estimate_parasitics -placement}

set reports $build/global_route
file mkdir $reports

# ==================================================================
# Global route
# ==================================================================

# Over a partition only M7 is free: the floorplan's obstructions and
# the partition's abstract block M1 to M6 there.
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
dict for {layer adjustment} $global_route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $reports/congestion.rpt -verbose

# ==================================================================
# Repair on global wires
# ==================================================================

estimate_parasitics -global_routing
report_top_stage global_route/before_repair

set max_util [expr {$clock_tree(max_util) * 100}]
global_route -start_incremental
repair_design -max_utilization $max_util
repair_timing -setup -setup_margin $global_route(setup_margin) -max_utilization $max_util
unset_dont_use $global_route(hold_cells)
repair_timing -hold -hold_margin $global_route(hold_margin) -max_utilization $max_util
set_dont_use $global_route(hold_cells)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing

# ==================================================================
# Antennas and reports
# ==================================================================

check_antennas -report_file $reports/antenna.txt
report_top_stage global_route
save_stage global_route

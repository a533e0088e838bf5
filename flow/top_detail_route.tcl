# ------------------------------------------------------------------
# top_detail_route.tcl
# Top detailed routing on the global guides
# ------------------------------------------------------------------

set corners {slow fast}
source flow/library.tcl
source flow/top_modes.tcl
open_top_stage global_route {estimate_parasitics -global_routing}

set reports $build/detail_route
file mkdir $reports

# ==================================================================
# Detailed route
# ==================================================================

detailed_route -output_drc $reports/drc.rpt \
    -bottom_routing_layer $detail_route(bottom_layer) \
    -top_routing_layer $detail_route(top_layer) \
    -verbose 1

# ==================================================================
# Checks and reports
# ==================================================================

check_antennas -report_file $reports/antenna.txt

# The database and DEF are written ahead of extraction, which drops
# the router's patches
save_stage detail_route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_top_stage detail_route

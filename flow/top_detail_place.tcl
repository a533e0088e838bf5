# ------------------------------------------------------------------
# top_detail_place.tcl
# Port buffers, repair and detailed placement of the top
# ------------------------------------------------------------------

source flow/library.tcl
source flow/top_reports.tcl
open_stage scan_stitch

# ==================================================================
# Repair at the slow corner
# ==================================================================

estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design -max_utilization [expr {$detail_place(max_util) * 100}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $detail_place(setup_margin) \
    -max_utilization [expr {$detail_place(max_util) * 100}]

# ==================================================================
# Legal placement
# ==================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ==================================================================
# Reports
# ==================================================================

set reports $build/detail_place
file mkdir $reports

report_design_area
report_design_area > $reports/area.txt
report_worst_slack -max > $reports/worst_slack.txt
report_tns > $reports/tns.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.txt
report_clock_slack $reports/clock_slack.txt

save_stage detail_place

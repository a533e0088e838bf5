# ------------------------------------------------------------------
# top_partition_power.tcl
# Routed partition's power for the top's drop estimate
# ------------------------------------------------------------------

# Default activity at the slow corner, so the figure is an estimate
# until the workload's activity is used.
source flow/library.tcl

read_db $build/final.odb
set clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

report_power > $env(PARTITION_POWER)

# ------------------------------------------------------------------
# top_finish.tcl
# Top fill, final checks and the final views
# ------------------------------------------------------------------

set corners {slow fast}
source flow/library.tcl
source flow/top_modes.tcl
read_db $build/eco.odb

set reports $build/finish
file mkdir $reports

# ==================================================================
# Fill
# ==================================================================

filler_placement $finish(fill_cells)
global_connect
check_placement -verbose

# ==================================================================
# Final checks
# ==================================================================

check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $reports/antenna.txt
detailed_route -check_only -output_drc $reports/drc.rpt

# ==================================================================
# Final database, DEF and netlists
# ==================================================================

save_stage finish
file copy -force $build/finish.odb $build/final.odb
file copy -force $build/finish.def $build/final.def

# Taps and fill carry no logic and stay out of the netlists
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER*} $build/final_power.v

# ==================================================================
# Parasitics and final timing
# ==================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_top_modes [list read_spef $build/final.spef]
report_top_stage finish

# ------------------------------------------------------------------
# patch_finish.tcl
# Window refilled, final checks and the final views
# ------------------------------------------------------------------

set corners {slow fast}
source flow/patch_library.tcl
source flow/settings/$level.tcl
source flow/settings/${level}_eco.tcl
source flow/modes.tcl

read_db $build/repair.odb
read_modes

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports $build/finish
file mkdir $reports

# ==================================================================
# Fill of the window
# ==================================================================

# Only the window has free sites, so the fill lands there alone; any
# fill outside it stops the stage
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
filler_placement $finish(fill_cells)
global_connect

lassign [lmap value $patch(window) { expr {round($value * $dbu)} }] window_x0 window_y0 window_x1 window_y1
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $window_x0 || [$box xMax] > $window_x1 ||
        [$box yMin] < $window_y0 || [$box yMax] > $window_y1} {
        error "fill [$inst getName] lies outside the window"
    }
    incr added
}
puts "Finish: $added fill cells in the window"

# ==================================================================
# Start cells unlocked
# ==================================================================

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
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

write_db $build/finish.odb
write_def $build/finish.def
file copy -force $build/finish.odb $build/final.odb
file copy -force $build/finish.def $build/final.def

write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER*} $build/final_power.v

# ==================================================================
# Parasitics and final timing
# ==================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage finish

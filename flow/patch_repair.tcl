# ------------------------------------------------------------------
# patch_repair.tcl
# Closure repairs of 1.1 on the patched layout
# ------------------------------------------------------------------

set corners {slow fast}
source flow/patch_library.tcl
source flow/settings/$level.tcl
source flow/settings/${level}_eco.tcl
source flow/modes.tcl

read_db $build/route.odb
read_modes

set block [ord::get_db_block]
set reports $build/repair
file mkdir $reports

# ==================================================================
# Extracted timing
# ==================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage repair/before_repair

# ==================================================================
# Start cells held
# ==================================================================

# The locked start cells are also kept from sizing and removal for the
# repairs, because a larger cell could not be legalized in place. Cells
# that 1.1 already holds keep their mark afterwards.
set held {}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}

# ==================================================================
# Repair
# ==================================================================

# The steps and margins of the 1.1 ECO stage. Hold repair mends only
# the ends that miss the margin. Its padding of ends that meet it
# narrowly would add buffers to start paths, which the ECO keeps.
set max_util [expr {$eco(max_util) * 100}]

global_route -start_incremental
repair_design -max_utilization $max_util
repair_timing -setup -setup_margin $eco(setup_margin) -max_utilization $max_util -skip_cell_moves
repair_timing -hold -hold_margin $eco(hold_margin) -max_utilization $max_util -skip_cell_moves -hold_missed_only
detailed_placement
check_placement -verbose
global_route -end_incremental

foreach inst $held {
    $inst setDoNotTouch 0
}

# ==================================================================
# Added and resized cells
# ==================================================================

# Cells the repairs add take the ECO's prefix, so that the frozen
# check can name them
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        $inst rename "$patch(prefix)$name"
        lappend added "$patch(prefix)$name $master"
    } elseif {[dict get $before $name] ne $master} {
        lappend resized "$name [dict get $before $name] -> $master"
    }
}
set report [open $reports/cells.txt w]
puts $report "added [llength $added], resized [llength $resized]"
puts $report "\nadded"
foreach line [lsort $added] { puts $report "  $line" }
puts $report "\nresized"
foreach line [lsort $resized] { puts $report "  $line" }
close $report
puts "Repair: [llength $added] cells added, [llength $resized] resized"

# ==================================================================
# Detailed route
# ==================================================================

detailed_route -output_drc $reports/drc.rpt \
    -bottom_routing_layer $detail_route(bottom_layer) \
    -top_routing_layer $detail_route(top_layer) \
    -verbose 1
check_antennas -report_file $reports/antenna.txt

# ==================================================================
# Save and report
# ==================================================================

write_db $build/repair.odb
write_def $build/repair.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage repair

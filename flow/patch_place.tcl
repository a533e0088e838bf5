# ------------------------------------------------------------------
# patch_place.tcl
# New cells placed inside the window, start cells locked
# ------------------------------------------------------------------

source flow/patch_library.tcl
source flow/settings/$level.tcl
source flow/settings/${level}_eco.tcl

read_db $build/netlist.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set reports $build/place
file mkdir $reports

set file [open $build/netlist/new_cells.txt]
set new_cells [lsearch -all -inline -not [split [read $file] \n] {}]
close $file

# ==================================================================
# Incremental global route
# ==================================================================

set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
dict for {layer adjustment} $global_route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ==================================================================
# Fill out of the window
# ==================================================================

lassign [lmap value $patch(window) { expr {round($value * $dbu)} }] window_x0 window_y0 window_x1 window_y1

set fill_removed 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $window_x0 && [$box xMax] <= $window_x1 &&
        [$box yMin] >= $window_y0 && [$box yMax] <= $window_y1} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}

# ==================================================================
# Start cells locked
# ==================================================================

# FIRM is a status that legalization, repair and routing treat as fixed.
# No start cell has it, so the finish stage can set every one of them
# back to PLACED.
set locked 0
foreach inst [$block getInsts] {
    if {[$inst getName] in $new_cells} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr locked
    }
}

# ==================================================================
# Legal placement of the new cells
# ==================================================================

set before [dict create]
foreach name $new_cells {
    dict set before $name [[$block findInst $name] getLocation]
}

detailed_placement
check_placement -verbose

global_route -end_incremental

# ==================================================================
# Reports
# ==================================================================

set outside {}
set moved 0.0
foreach name $new_cells {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$box xMin] < $window_x0 || [$box xMax] > $window_x1 ||
        [$box yMin] < $window_y0 || [$box yMax] > $window_y1} {
        lappend outside $name
    }
    lassign [dict get $before $name] x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {max($moved, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
}

set summary [open $reports/window.txt w]
puts $summary [format "window          %s um (x0 y0 x1 y1)" $patch(window)]
puts $summary [format "fill removed    %d cells" $fill_removed]
puts $summary [format "start cells     %d locked" $locked]
puts $summary [format "new cells       %d, %d outside the window" [llength $new_cells] [llength $outside]]
puts $summary [format "largest move    %.2f um from the first placement" $moved]
close $summary
puts [read [open $reports/window.txt]]

if {[llength $outside]} {
    error "new cells outside the window: [lrange $outside 0 9]"
}

write_db $build/place.odb
write_def $build/place.def

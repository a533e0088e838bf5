# ------------------------------------------------------------------
# floorplan.tcl
# Outline, rows, tap cells and pins
# ------------------------------------------------------------------

source flow/library.tcl

read_verilog $build/synth.v
link_design $level
read_sdc constraints/${level}_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Outline
# ==================================================================

# The outline is a set value. Cell area is counted as placed, with
# every flip-flop but the synchronizers at the size of its scan twin,
# and reported as the starting utilization.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
        set synchronizer 0
        foreach pattern $scan(synchronizers) {
            if {[string match $pattern [$inst getName]]} { set synchronizer 1 }
        }
        if {!$synchronizer} {
            set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
            set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $floorplan(site)]
    if {$site ne "NULL"} break
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

lassign $floorplan(die_size) die_width die_height
set margin      $floorplan(core_margin)
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set sites       [expr {$core_width / $site_width}]
set rows        [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error [format "core %.3f x %.3f um is not %.3f um sites by %.3f um rows" \
        $core_width $core_height $site_width $row_height]
}

puts [format "Cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $die_width $die_height \
    [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $floorplan(site) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)

# ==================================================================
# Tap cells
# ==================================================================

tapcell -distance $floorplan(tap_distance) \
    -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell)

# ==================================================================
# Pins by interface
# ==================================================================

# Expands bus patterns in index order
proc pin_names {patterns} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        if {[string first * $pattern] < 0} {
            lappend names $pattern
            continue
        }
        set glob [string map {[ \\[ ] \\]} $pattern]
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $glob $name] && [regexp {\[(\d+)\]$} $name -> index]} {
                lappend bits [list $index $name]
            }
        }
        foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
    }
    return $names
}

# Spreads the pins evenly along the edge, between the gaps at its ends
proc place_edge {names edge layer gap} {
    global die_width die_height
    set count [llength $names]
    set pitch [expr {($die_width - 2 * $gap) / $count}]
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    set x [expr {$gap + $pitch / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size {0.024 0.24} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

set south [pin_names $floorplan(south_pins)]
set north [pin_names $floorplan(north_pins)]
place_edge $south south $floorplan(pin_layer) $floorplan(pin_edge_gap)
place_edge $north north $floorplan(pin_layer) $floorplan(pin_edge_gap)

set placed [concat $south $north]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
        error "pin [$bterm getName] has no place in the floorplan settings"
    }
}

# ==================================================================
# Save
# ==================================================================

report_design_area
save_stage floorplan

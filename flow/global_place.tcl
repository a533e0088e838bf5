# ------------------------------------------------------------------
# global_place.tcl
# Lane register region and global placement
# ------------------------------------------------------------------

source flow/library.tcl
open_stage scan_swap

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Lane registers
# ==================================================================

# Cells from a port's source cell to the port, following its net back
# through buffers and inverters
proc port_chain {net} {
    set chain {}
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set chain [linsert $chain 0 $inst]
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else { continue }
        }]
        if {[llength $inputs] != 1 || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        set net [[lindex $inputs 0] getNet]
    }
    return $chain
}

set lane_cells {}
set chains [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set lane 0
    foreach pattern $global_place(lane_ports) {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { set lane 1 }
    }
    if {!$lane} continue
    set chain [port_chain [$bterm getNet]]
    set inst [lindex $chain 0]
    if {$inst eq "" || ![string match SDFH* [[$inst getMaster] getName]]} {
        error "lane port $name is not driven by a scan flip-flop"
    }

    dict set chains $name $chain
    lappend lane_cells $inst
}

# The clk_fwd path is every one-input cell between clk_ch and the pin.
# Repair must leave it as built, because it mirrors a command bit.
set net [[$block findBTerm $global_place(lane_clock)] getNet]
set clock_cells {}
while {[llength [$net getBTerms]] < 2 && [llength $clock_cells] < 8} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set inputs [lmap iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    if {[llength $inputs] != 1} break
    lappend clock_cells $driver
    set net [[lindex $inputs 0] getNet]
    if {[llength [$net getBTerms]] > 0} break
}
if {![llength $clock_cells]} {
    error "no cell drives $global_place(lane_clock)"
}
foreach inst $clock_cells {
    $inst setDoNotTouch 1
}
dict set chains $global_place(lane_clock) [lreverse $clock_cells]
set lane_cells [lsort -unique [concat $lane_cells $clock_cells]]

# Rows above the lowest one, centred on the command pins
set xs {}
foreach bterm [$block getBTerms] {
    foreach pattern [concat $global_place(lane_ports) $global_place(lane_clock)] {
        if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} {
            lappend xs [[$bterm getBBox] xCenter]
        }
    }
}
set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set half   [expr {int($global_place(lane_width) * $dbu / 2)}]
set core   [$block getCoreArea]
set row    [lindex [$block getRows] 0]
set height [[$row getSite] getHeight]
set low    [expr {[$core yMin] + $global_place(lane_row_base) * $height}]
set high   [expr {$low + $global_place(lane_rows) * $height}]
# Near the east end of the core the window is slid west, not cut short
set left   [expr {max([$core xMin], min(int($centre) - $half, [$core xMax] - 2 * $half))}]
set right  [expr {$left + 2 * $half}]

set region [odb::dbRegion_create $block lane_registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $left $low $right $high
set group [odb::dbGroup_create $region lane_registers]
foreach inst $lane_cells {
    $group addInst $inst
}
puts [format "Lane region: %d cells in %.2f x %.2f um" [llength $lane_cells] \
    [expr {($right - $left) / double($dbu)}] [expr {($high - $low) / double($dbu)}]]

# ==================================================================
# Global placement
# ==================================================================

global_placement -timing_driven -density $global_place(density)

# ==================================================================
# Lane cells at their pins
# ==================================================================

# The flip-flops and the inverters behind them take their final sizes,
# and the region grows by the rows that the inverters need. The placer
# saw the region of the flip-flops alone, so that the rest of the
# placement does not move with the lane.
set slot_high [expr {$low + $global_place(slot_rows) * $height}]
if {$slot_high > $high} {
    odb::dbBox_create $region $left $high $right $slot_high
}
dict for {name chain} $chains {
    if {$name eq $global_place(lane_clock)} continue
    replace_cell [[lindex $chain 0] getName] $global_place(lane_flop)
    foreach cell [lrange $chain 1 end] {
        if {[string match INV* [[$cell getMaster] getName]]} {
            replace_cell [$cell getName] $clock_tree(lane_inverter)
        }
        $group addInst $cell
    }
}

# Each lane pin gets its flip-flop and inverter (clk_fwd its three
# cells) side by side, centred on the pin, in rows taken in turn from
# west to east. The placer alone put some flip-flops 20 um from their
# pins, which spread the lane by 40 ps at the slow corner.
set site_width [[$row getSite] getWidth]
set grid_base  [$core xMin]
set first      [expr {$grid_base + (($left - $grid_base + $site_width - 1) / $site_width) * $site_width}]
set last       [expr {$grid_base + ((min($right, [$core xMax]) - $grid_base) / $site_width) * $site_width}]
set lane_pins {}
dict for {name chain} $chains {
    lappend lane_pins [list $name [[$block findBTerm $name] getBBox]]
}
set lane_pins [lsort -integer -command {apply {{a b} {
    expr {[[lindex $a 1] xCenter] - [[lindex $b 1] xCenter]}
}}} $lane_pins]

# Slots of each row, west to east, kept inside the region and apart
set slots [dict create]
set index 0
foreach entry $lane_pins {
    lassign $entry name box
    set chain [dict get $chains $name]
    set width 0
    foreach inst $chain { incr width [[$inst getMaster] getWidth] }
    set x [expr {[$box xCenter] - $width / 2}]
    set x [expr {$grid_base + (($x - $grid_base) / $site_width) * $site_width}]
    dict lappend slots [expr {$index % $global_place(slot_rows)}] [list $chain $x $width]
    incr index
}

dict for {lane_row entries} $slots {
    set y [expr {$low + $lane_row * $height}]
    set orient R0
    foreach candidate [$block getRows] {
        if {[lindex [$candidate getOrigin] 1] == $y} { set orient [$candidate getOrient] }
    }

    set placed {}
    set next $first
    foreach entry $entries {
        lassign $entry chain x width
        set x [expr {max($x, $next)}]
        lappend placed [list $chain $x $width]
        set next [expr {$x + $width}]
    }
    set limit $last
    set final {}
    foreach entry [lreverse $placed] {
        lassign $entry chain x width
        set x [expr {min($x, $limit - $width)}]
        if {$x < $first} { error "lane row $lane_row does not fit in the lane region" }
        lappend final [list $chain $x]
        set limit $x
    }

    foreach entry $final {
        lassign $entry chain x
        foreach inst $chain {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
    }
}

report_design_area
save_stage global_place

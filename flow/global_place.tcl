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

# Follows a net back through buffers and inverters to its source cell
proc source_cell {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else { continue }
        }]
        set master [[$inst getMaster] getName]
        if {[llength $inputs] == 1 && [regexp {^(BUF|INV)} $master]} {
            set net [[lindex $inputs 0] getNet]
            continue
        }
        return $inst
    }
    return ""
}

set lane_cells {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set lane 0
    foreach pattern $global_place(lane_ports) {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { set lane 1 }
    }
    if {!$lane} continue
    set inst [source_cell [$bterm getNet]]
    if {$inst eq "" || ![string match SDFH* [[$inst getMaster] getName]]} {
        error "lane port $name is not driven by a scan flip-flop"
    }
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
set lane_cells [lsort -unique [concat $lane_cells $clock_cells]]

# Two rows above the lowest one, centred on the command pins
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

report_design_area
save_stage global_place

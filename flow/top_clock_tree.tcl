# ------------------------------------------------------------------
# top_clock_tree.tcl
# Top clock trees, port budgets and timing repair
# ------------------------------------------------------------------

set corners {slow fast}
source flow/library.tcl
source flow/top_modes.tcl
open_stage detail_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# SRAM clock pins off the tree
# ==================================================================

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well before the registers. Their clock pins are taken off
# before the tree is built and joined to its register leaves after.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $clock_tree(macros)} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $clock_tree(macro_clock_pins)} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $macro_clocks] SRAM clock pins taken off"

# ==================================================================
# Trees
# ==================================================================

# The partitions' clock pins are sinks with the insertion delay of
# their timing view, so each clk_ch<i> tree reaches the slice
# registers as late as it reaches the partition's own registers.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_tree(buffers) -root_buf $clock_tree(root_buffer) \
    -max_skew $clock_tree(max_skew) -no_inverters

# ==================================================================
# SRAM clock pins onto the register leaves
# ==================================================================

# A leaf net is driven by a tree buffer and drives register clock pins.
# Walking up through buffers and inverters must reach the net that the
# SRAM pin was on, so that no gated or foreign leaf is taken.
proc leaf_root {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set leaves [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $leaves $name]} continue
    dict set leaves $name [list [leaf_root $net] [$inst getLocation]]
}

foreach entry $macro_clocks {
    lassign $entry iterm root
    set box [$iterm getBBox]
    set x   [$box xCenter]
    set y   [$box yCenter]
    set best ""
    dict for {leaf info} $leaves {
        lassign $info leaf_root location
        if {$leaf_root ne $root || $leaf eq $root} continue
        lassign $location leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect [$block findNet $best]
    puts [format "  %s/%s on %s, %.1f um from its first register" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $best [expr {$best_distance / double($dbu)}]]
}

detailed_placement

# ==================================================================
# Shift clock
# ==================================================================

# scan_clk drives the second input of every root multiplexer. Its tree
# is built with the multiplexers switched to it, where each input
# counts with the tree behind it, so that the roots arrive together in
# shift as the functional trees do. The buffers that repair put on it
# while it was a plain input are taken out first.
lassign $clock_tree(shift_clock) shift_name shift_period
set shift_net [[$block findBTerm $shift_name] getNet]
set input_buffer ""
foreach iterm [$shift_net getITerms] {
    if {[$iterm isInputSignal]} { set input_buffer [$iterm getInst] }
}
if {$input_buffer eq "" || ![string match BUF* [[$input_buffer getMaster] getName]]} {
    error "$shift_name has no input buffer"
}
set shift_net [[$input_buffer findITerm Y] getNet]

set repair_buffers {}
set nets [list $shift_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        lappend repair_buffers [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
    }
}
if {[llength $repair_buffers]} {
    remove_buffers {*}$repair_buffers
}
puts "Shift clock: [llength $repair_buffers] repair buffers taken off [$shift_net getName]"

set_case_analysis 1 [get_ports $clock_tree(shift_select)]
create_clock -name $shift_name -period $shift_period [get_ports $shift_name]
set_propagated_clock [get_clocks $shift_name]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$shift_net getName]] \
    -buf_list $clock_tree(buffers) -root_buf $clock_tree(root_buffer) \
    -max_skew $clock_tree(max_skew) -no_inverters
detailed_placement

# ==================================================================
# Repair at both corners and in both modes
# ==================================================================

# Port budgets now follow the tree: the SDC is read again with the
# registers' mean clock arrival as reference.
read_top_modes
estimate_parasitics -placement
report_top_stage clock_tree/before_repair

set max_util [expr {$clock_tree(max_util) * 100}]
repair_design -max_utilization $max_util
estimate_parasitics -placement
repair_timing -setup -setup_margin $clock_tree(setup_margin) -max_utilization $max_util
repair_timing -hold -hold_margin $clock_tree(hold_margin) -max_utilization $max_util
repair_timing -setup -setup_margin 0 -max_utilization $max_util

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ==================================================================
# Reports
# ==================================================================

report_top_stage clock_tree
report_clock_skew > $build/clock_tree/clock_skew.txt
save_stage clock_tree

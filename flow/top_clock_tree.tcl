# ------------------------------------------------------------------
# top_clock_tree.tcl
# Top clock trees, port budgets and timing repair
# ------------------------------------------------------------------

set corners {slow fast}
source flow/library.tcl
source flow/top_modes.tcl
open_stage detail_place
source tools/layout_settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# SRAM clock pins off the tree
# ==================================================================

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well before the registers. Each SRAM clock pin is taken off
# before the tree is built and joined to its register leaves after.
# Where the RTL gates the pin, its clock gate comes off with it.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $clock_tree(macros)} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $clock_tree(macro_clock_pins)} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set gate ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
                set gate [$other getInst]
            }
        }
        if {$gate eq ""} {
            lappend macro_clocks [list $iterm [$net getName] ""]
            $iterm disconnect
        } else {
            set gate_clock [$gate findITerm CLK]
            lappend macro_clocks [list $iterm [[$gate_clock getNet] getName] $gate]
            $gate_clock disconnect
        }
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
# SRAM clock drivers
# ==================================================================

# Each SRAM clock pin gets a buffer of its own beside the pin, so that
# no register leaf carries a 25 fF pin and its wire. The buffer taps
# the branch that clocks the earliest register launching into the
# SRAM, at the lowest net from which the SRAM is clocked at least
# clock_tree(macro_lead) before that register at the fast corner. The
# SRAMs' 50 ps hold, taken from a typical view, is then mostly met by
# the registers' own clock-to-output delay instead of a chain of hold
# buffers on every address and data pin.

# Nets from a register's clock pin up through buffers, inverters and
# clock gates to the tree's root
proc branch_nets {net} {
    set nets {}
    while {$net ne "NULL"} {
        lappend nets $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $nets
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set driver_master [[ord::get_db] findMaster $clock_tree(macro_driver)]
set gate_master   [[ord::get_db] findMaster $clock_tree(macro_gate)]
set halo [expr {round(($floorplan(macro_halo) + 0.5) * $dbu)}]
set drivers {}
set index 0
foreach entry $macro_clocks {
    lassign $entry iterm root gate
    set macro [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]

    # Registers that launch into the pin's side of the SRAM: every input
    # of a single-port SRAM, the w* or r* inputs of the register file.
    # The earliest of those on the pin's root sets the branch.
    set side [expr {$pin_name eq "clk" ? "" : [string index $pin_name 0]}]
    set data_pins {}
    foreach other [$macro getITerms] {
        set name [[$other getMTerm] getName]
        if {![$other isInputSignal] || $name eq $pin_name || [$other getNet] eq "NULL"} continue
        if {$side ne "" && [string index $name 0] ne $side} continue
        lappend data_pins [get_pins "[$macro getName]/$name"]
    }
    set earliest ""
    foreach clock_pin [get_fanin -to $data_pins -startpoints_only] {
        if {![string match */CLK [get_full_name $clock_pin]]} continue
        set register [$block findInst [get_full_name [get_cells -of_objects $clock_pin]]]
        set nets [branch_nets [[$register findITerm CLK] getNet]]
        if {[[lindex $nets end] getName] ne $root} continue
        set arrival [get_property $clock_pin arrival_min_rise]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
            set branch $nets
            set first $clock_pin
        }
    }
    if {$earliest eq "" || [llength $branch] < 4} {
        error "no register below the root of $root launches into [$macro getName]/$pin_name"
    }

    # Driver outside the halo on the pin's edge: the SRAM's clock gate,
    # sized up, or else a buffer of its own
    if {$gate eq ""} {
        set driver [odb::dbInst_create $block $driver_master macro_clock_driver_$index]
        set net [odb::dbNet_create $block macro_clock_$index]
        $net setSigType CLOCK
        [$driver findITerm Y] connect $net
        $iterm connect $net
        set input [$driver findITerm A]
    } else {
        set driver $gate
        $driver swapMaster $gate_master
        set input [$driver findITerm CLK]
    }
    set box [$iterm getBBox]
    set macro_box [$macro getBBox]
    if {[$box xCenter] < [$macro_box xCenter]} {
        set driver_x [expr {[$macro_box xMin] - $halo - [[$driver getMaster] getWidth]}]
    } else {
        set driver_x [expr {[$macro_box xMax] + $halo}]
    }
    $driver setLocation $driver_x [$box yCenter]
    $driver setPlacementStatus PLACED
    incr index

    lappend drivers [dict create driver $driver input $input pin [get_pins "[$macro getName]/$pin_name"] \
        nets [lrange $branch 1 end-2] earliest $earliest register [get_full_name $first] \
        name "[$macro getName]/$pin_name"]
}

# Drivers climb their branches together from the launching register's
# leaf, and each stops at the first net that clocks its SRAM early
# enough, or else keeps the earliest net that it passed. Drivers that
# stopped stay put while the others go on, so that their load is timed
# with them. Pin arrivals hold the earliest of the loaded corners,
# which is the fast one. The root buffer's nets are never tapped,
# because a long wire there slowed the whole tree, and the shift tree
# balanced to it.
set heights [tcl::mathfunc::max {*}[lmap entry $drivers { llength [dict get $entry nets] }]]
for {set height 0} {$height < $heights} {incr height} {
    foreach entry $drivers {
        if {[dict exists $entry tap]} continue
        [dict get $entry input] connect [lindex [dict get $entry nets] $height]
    }
    estimate_parasitics -placement
    set drivers [lmap entry $drivers {
        if {![dict exists $entry tap]} {
            set arrival [get_property [dict get $entry pin] arrival_min_rise]
            dict lappend entry arrivals $arrival
            set arrivals [dict get $entry arrivals]
            if {$arrival <= [dict get $entry earliest] - $clock_tree(macro_lead)} {
                dict set entry tap $height
            } elseif {$height == [llength [dict get $entry nets]] - 1} {
                set earliest_tap 0
                for {set index 1} {$index < [llength $arrivals]} {incr index} {
                    if {[lindex $arrivals $index] < [lindex $arrivals $earliest_tap]} {
                        set earliest_tap $index
                    }
                }
                dict set entry tap $earliest_tap
                [dict get $entry input] connect [lindex [dict get $entry nets] [dict get $entry tap]]
            }
        }
        set entry
    }]
}

foreach entry $drivers {
    set tap [dict get $entry tap]
    puts [format "  %s: %s at %.1f ps, SRAM at %s ps by height, tap %d on %s" [dict get $entry name] \
        [dict get $entry register] [dict get $entry earliest] \
        [join [lmap arrival [dict get $entry arrivals] { format %.1f $arrival }] " "] $tap \
        [[lindex [dict get $entry nets] $tap] getName]]
}
estimate_parasitics -placement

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

# The SRAM drivers come off their taps meanwhile. The tree builder
# would count them as sinks well ahead of the registers and deliver
# scan_clk late to the roots that carry them.
foreach entry $drivers {
    [dict get $entry input] disconnect
}

set_case_analysis 1 [get_ports $clock_tree(shift_select)]
create_clock -name $shift_name -period $shift_period [get_ports $shift_name]
set_propagated_clock [get_clocks $shift_name]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$shift_net getName]] \
    -buf_list $clock_tree(buffers) -root_buf $clock_tree(root_buffer) \
    -max_skew $clock_tree(max_skew) -no_inverters
detailed_placement

foreach entry $drivers {
    [dict get $entry input] connect [lindex [dict get $entry nets] [dict get $entry tap]]
}

# ==================================================================
# Setup repair at both corners and in both modes
# ==================================================================

# Port budgets now follow the tree: the SDC is read again with the
# registers' mean clock arrival as reference.
read_top_modes {estimate_parasitics -placement}
report_top_stage clock_tree/before_repair

set max_util [expr {$clock_tree(max_util) * 100}]
repair_design -max_utilization $max_util
estimate_parasitics -placement
# Hold is repaired once, at global route, on its wires
repair_timing -setup -setup_margin $clock_tree(setup_margin) -max_utilization $max_util

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ==================================================================
# Reports
# ==================================================================

report_top_stage clock_tree
report_clock_skew > $build/clock_tree/clock_skew.txt
save_stage clock_tree

# ------------------------------------------------------------------
# top_scan_order.tcl
# Top scan chains restitched by clock-tree leaf
# ------------------------------------------------------------------

set corners {slow fast}
source flow/library.tcl
source flow/top_modes.tcl
open_top_stage clock_tree {estimate_parasitics -placement}

set block [ord::get_db_block]
set db    [ord::get_db]
set reports $build/scan_order
file mkdir $reports

# ==================================================================
# Shift hold on the scan path
# ==================================================================

# Hold at the fast corner in shift into every scan input, and the
# difference between the clock arrivals at the launching and the
# capturing register of each scan input, flip-flop or lockup latch.
# The path's clock skew counts the shift constraints' hold uncertainty
# as well, which is added back.
proc scan_hold {label} {
    set uncertainty 8.0
    set paths [find_timing_paths -path_delay min -scenes shift_fast -to [get_pins */SI] \
        -group_path_count 1000000 -endpoint_path_count 1]
    set failing 0
    set total 0.0
    set worst ""
    set spread 0.0
    set pairs 0
    set lines {}
    foreach path $paths {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
            lappend lines [format "  %7.1f ps  %s to %s" $slack $start $end]
        }
        if {[get_ports -quiet $start] eq ""} {
            set skew [expr {[$path clk_skew] * 1e12 + $uncertainty}]
            set spread [expr {$spread + abs($skew)}]
            incr pairs
        }
    }
    set line [format "%-22s %5d of %d SI endpoints failing, TNS %8.1f ps, worst %6.1f ps, arrival difference %9.1f ps over %d neighbours" \
        $label $failing [llength $paths] $total $worst $spread $pairs]
    puts "Scan hold: $line"
    puts [join $lines \n]
    return $line
}

# ==================================================================
# Flip-flops by clock root and leaf
# ==================================================================

# Nets from the root port down to the flip-flop's clock pin. The walk
# goes back through clock gates, buffers and inverters, and through a
# root multiplexer by its functional input.
proc clock_path {net} {
    global scan
    set nets {}
    while {$net ne "NULL"} {
        set nets [linsert $nets 0 $net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $nets] }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match $scan(mux_cells) [$inst getName]]} {
                set next [[$inst findITerm $scan(mux_input)] getNet]
            } elseif {[string match ICG* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return {}
}

# Branches of each root's tree, with the flip-flops on each net
set flops    [dict create]
set children [dict create]
set leaves   [dict create]
set tops     [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [clock_path [[$inst findITerm CLK] getNet]] root nets
    if {$root eq ""} {
        error "no clock port found for [$inst getName]"
    }
    dict lappend flops $root $inst
    dict set tops $root [lindex $nets 0]
    for {set index 1} {$index < [llength $nets]} {incr index} {
        dict set children [lindex $nets [expr {$index - 1}]] [lindex $nets $index] 1
    }
    lassign [$inst getLocation] x y
    dict lappend leaves [lindex $nets end] [list $inst $x $y]
}

# ==================================================================
# Chain lengths
# ==================================================================

# A root that several chains share is dealt out so that every chain
# comes near the mean length, each chain taking what its own roots
# leave short of it.
set shares [dict create]
set own    [dict create]
dict for {chain roots} $scan(chains) {
    dict set own $chain 0
    foreach root $roots {
        dict lappend shares $root $chain
    }
}
foreach root [dict keys $flops] {
    if {![dict exists $shares $root]} {
        error "flip-flops on $root have no chain in the scan settings"
    }
}
set total 0
dict for {root chain_ids} $shares {
    if {![dict exists $flops $root]} {
        error "no scan flip-flops on $root, which the scan settings name"
    }
    set count [llength [dict get $flops $root]]
    incr total $count
    if {[llength $chain_ids] == 1} {
        dict incr own [lindex $chain_ids 0] $count
    }
}
set mean [expr {double($total) / [dict size $scan(chains)]}]
set portions [dict create]
dict for {root chain_ids} $shares {
    set count [llength [dict get $flops $root]]
    set wanted [lmap chain $chain_ids { expr {max(0.0, $mean - [dict get $own $chain])} }]
    set sum [tcl::mathop::+ 0.0 {*}$wanted]
    set given 0
    set placed 0.0
    foreach chain $chain_ids part $wanted {
        set placed [expr {$placed + $part}]
        set upto [expr {$sum > 0 ? round($placed * $count / $sum) : $count}]
        dict set portions $root,$chain [expr {$upto - $given}]
        set given $upto
    }
}

# ==================================================================
# Leaf order
# ==================================================================

proc distance {x y other_x other_y} {
    return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

# Mean location of the flip-flops below each net
proc centroid {net} {
    global children leaves centres
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    if {[dict exists $leaves $net]} {
        foreach cell [dict get $leaves $net] {
            lassign $cell inst x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {[dict exists $children $net]} {
        foreach child [dict keys [dict get $children $net]] {
            lassign [centroid $child] child_x child_y child_count
            set sum_x [expr {$sum_x + $child_x * $child_count}]
            set sum_y [expr {$sum_y + $child_y * $child_count}]
            incr count $child_count
        }
    }
    set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    dict set centres $net $centre
    return $centre
}

# Depth first through the tree from the root, so that the flip-flops
# of one leaf stay together and leaves of one branch follow each other.
# Each step goes to the nearest flip-flop of the leaf, or the nearest
# branch by its mean location, from where the chain stands.
proc leaf_order {net} {
    global children leaves centres position
    set order {}
    if {[dict exists $leaves $net]} {
        set cells [dict get $leaves $net]
        while {[llength $cells]} {
            lassign $position here_x here_y
            set best 0
            set best_distance ""
            set index 0
            foreach cell $cells {
                set gap [distance $here_x $here_y [lindex $cell 1] [lindex $cell 2]]
                if {$best_distance eq "" || $gap < $best_distance} {
                    set best $index
                    set best_distance $gap
                }
                incr index
            }
            lassign [lindex $cells $best] inst x y
            lappend order $inst
            set position [list $x $y]
            set cells [lreplace $cells $best $best]
        }
    }
    if {[dict exists $children $net]} {
        set branches [dict keys [dict get $children $net]]
        while {[llength $branches]} {
            lassign $position here_x here_y
            set best 0
            set best_distance ""
            set index 0
            foreach branch $branches {
                lassign [dict get $centres $branch] x y
                set gap [distance $here_x $here_y $x $y]
                if {$best_distance eq "" || $gap < $best_distance} {
                    set best $index
                    set best_distance $gap
                }
                incr index
            }
            lappend order {*}[leaf_order [lindex $branches $best]]
            set branches [lreplace $branches $best $best]
        }
    }
    return $order
}

# Each root's order starts at the north edge over its flip-flops and is
# then dealt out to its chains in their order.
set centres [dict create]
set segments [dict create]
set north [[$block getCoreArea] yMax]
dict for {root chain_ids} $shares {
    set top [dict get $tops $root]
    lassign [centroid $top] centre_x
    set position [list $centre_x $north]
    set order [leaf_order $top]
    set first 0
    foreach chain $chain_ids {
        set count [dict get $portions $root,$chain]
        dict set segments $chain,$root [lrange $order $first [expr {$first + $count - 1}]]
        incr first $count
    }
}

# ==================================================================
# Present chains without their hold buffers
# ==================================================================

estimate_parasitics -placement
set measures [list [scan_hold "clock tree stage"]]

# Buffers that carry nothing but a scan path, walking back from a scan
# input, lockup latch or scan output to the first net with other loads
proc scan_buffers {net} {
    set buffers {}
    while {$net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loads != 1 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return [list $net $buffers]
}

# The hold buffers were sized for the old neighbours, so they come out
# and the scan inputs go back to the flip-flops that feed them. Global
# route repairs hold again on the new order.
set sinks {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend sinks [$inst findITerm SI]
    } elseif {[string match scan_lockup_* [$inst getName]]} {
        lappend sinks [$inst findITerm D]
    }
}
set removed 0
foreach sink $sinks {
    lassign [scan_buffers [$sink getNet]] source buffers
    if {![llength $buffers]} continue
    $sink disconnect
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
    }
    $sink connect $source
}
foreach chain [dict keys $scan(chains)] {
    set port [$block findBTerm scan_out\[$chain\]]
    lassign [scan_buffers [$port getNet]] source buffers
    if {![llength $buffers]} continue
    $port disconnect
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
    }
    $port connect $source
}
puts "Scan order: $removed hold buffers taken off the scan paths"

estimate_parasitics -placement
lappend measures [scan_hold "old order, no buffers"]

# ==================================================================
# Stitch
# ==================================================================

foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# A lockup latch at a change of root holds the last bit of the old
# root for half a cycle of its clock. It takes that flip-flop's clock
# net and is put beside it.
set latch_master [$db findMaster $scan(lockup_latch)]
proc lockup_latch {chain index from_inst data_net} {
    global block latch_master
    set name "scan_lockup_${chain}_$index"
    set latch [odb::dbInst_create $block $latch_master $name]
    [$latch findITerm D] connect $data_net
    [$latch findITerm CLK] connect [[$from_inst findITerm CLK] getNet]
    lassign [$from_inst getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $net
    return [list $latch $net]
}

set report [open $build/scan_chains.txt w]
set listing [open $reports/chain_order.txt w]
set latches {}
dict for {chain roots} $scan(chains) {
    set order {}
    foreach root $roots {
        lappend order [dict get $segments $chain,$root]
    }

    # The chain ends on a flip-flop whose output reaches no other port
    set cells [lindex $order end]
    for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
        set net [[[lindex $cells $index] findITerm QN] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} break
    }
    lset order end [concat [lreplace $cells $index $index] [list [lindex $cells $index]]]

    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set last ""
    set count 0
    puts $report "chain $chain"
    foreach root $roots cells $order {
        if {$last ne ""} {
            lassign [lockup_latch $chain [llength $latches] $last $previous] latch previous
            lappend latches $latch
            puts $report "  lockup [$latch getName] on the clock of [$last getName]"
            puts $listing "$chain latch [$latch getName] [[[$latch findITerm CLK] getNet] getName]"
        }
        foreach inst $cells {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
            puts $listing "$chain $root [$inst getName] [[[$inst findITerm CLK] getNet] getName]"
        }
        set last [lindex $cells end]
        incr count [llength $cells]
        puts $report "  $root: [llength $cells] flip-flops, [[lindex $cells 0] getName] to [$last getName]"
    }

    set out_port [$block findBTerm scan_out\[$chain\]]
    $out_port disconnect
    $out_port connect $previous

    puts "Scan chain $chain: $count flip-flops on [join $roots {, }], [expr {[llength $roots] - 1}] lockup latches"
}

puts $report "\nlockup latches"
foreach latch $latches {
    puts $report "  [$latch getName]"
}
close $report
close $listing

global_connect
detailed_placement
check_placement -verbose

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement
lappend measures [scan_hold "leaf order"]
set file [open $reports/scan_hold.txt w]
puts $file [join $measures \n]
close $file

report_top_stage scan_order
save_stage scan_order

# ------------------------------------------------------------------
# top_scan_stitch.tcl
# Top scan chains by location with lockup latches
# ------------------------------------------------------------------

source flow/library.tcl
open_stage global_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Flip-flops by clock root
# ==================================================================

# The root of a flip-flop is the functional clock port behind its
# clock multiplexer. The walk goes back through clock gates, buffers
# and inverters, and through a multiplexer by its functional input.
proc clock_root {net} {
    global scan
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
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
    return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        error "no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $x $y]
}

# Every root must have a chain, and a root that several chains share
# is split between them by columns, west to east in chain order, so
# that every chain comes near the mean length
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

# ==================================================================
# Chain order
# ==================================================================

# Each segment, the flip-flops of one root in one chain, runs south
# through the west half of its area in bands and north again through
# the east half, so that it starts and ends on its north side.
proc band_order {cells band descending} {
    set keyed {}
    foreach cell $cells {
        lassign $cell inst x y
        set row [expr {int($y / $band)}]
        set across [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $across $inst]
    }
    set order [expr {$descending ? "-decreasing" : "-increasing"}]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer $order -index 0 $keyed]
    return [lmap entry $keyed { lindex $entry 2 }]
}

proc segment_order {cells band} {
    set cells [lsort -integer -index 1 $cells]
    set half [expr {[llength $cells] / 2}]
    return [concat [band_order [lrange $cells 0 [expr {$half - 1}]] $band 1] \
                   [band_order [lrange $cells $half end] $band 0]]
}

set band [expr {int($scan(band) * $dbu)}]
set segments [dict create]
dict for {root chain_ids} $shares {
    set cells [lsort -integer -index 1 [dict get $flops $root]]
    set count [llength $cells]
    set wanted [lmap chain $chain_ids { expr {max(0.0, $mean - [dict get $own $chain])} }]
    set sum [tcl::mathop::+ 0.0 {*}$wanted]
    set first 0
    set placed 0.0
    foreach chain $chain_ids part $wanted {
        set placed [expr {$placed + $part}]
        set upto [expr {$sum > 0 ? round($placed * $count / $sum) : $count}]
        dict set segments $chain,$root [segment_order [lrange $cells $first [expr {$upto - 1}]] $band]
        set first $upto
    }
}

# ==================================================================
# Stitch
# ==================================================================

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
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

    set previous [port_net scan_in\[$chain\]]
    set last ""
    set count 0
    puts $report "chain $chain"
    foreach root $roots cells $order {
        if {$last ne ""} {
            lassign [lockup_latch $chain [llength $latches] $last $previous] latch previous
            lappend latches $latch
            puts $report "  lockup [$latch getName] on the clock of [$last getName]"
        }
        foreach inst $cells {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
        set last [lindex $cells end]
        incr count [llength $cells]
        puts $report "  $root: [llength $cells] flip-flops, [[lindex $cells 0] getName] to [$last getName]"
    }

    # The scan output was tied low until now
    set out_port [$block findBTerm scan_out\[$chain\]]
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
        $out_port disconnect
        set iterms [$tied getITerms]
        if {[llength $iterms] == 1 && [llength [$tied getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex $iterms 0] getInst]
            odb::dbNet_destroy $tied
        }
    }
    $out_port connect $previous

    puts "Scan chain $chain: $count flip-flops on [join $roots {, }], [expr {[llength $roots] - 1}] lockup latches"
}

puts $report "\nlockup latches"
foreach latch $latches {
    puts $report "  [$latch getName]"
}
close $report

global_connect
save_stage scan_stitch

# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ------------------------------------------------------------------

source flow/library.tcl
open_stage global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Flip-flops by clock pin
# ==================================================================

# Follows a clock net back through clock gates, buffers and inverters
# to the port that feeds it
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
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

foreach root [dict keys $flops] {
    if {![dict exists $scan(chains) $root]} {
        error "flip-flops on $root have no chain in the scan settings"
    }
}

# ==================================================================
# Chain order
# ==================================================================

# The flip-flops of one clock pin are parted into columns, one a
# chain. Each chain runs south through the west half of its column in
# bands and north again through the east half, so that it starts and
# ends near the scan pins on the north edge.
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

set band [expr {int($scan(band) * $dbu)}]
set chains [dict create]
dict for {root chain_ids} $scan(chains) {
    if {![dict exists $flops $root]} continue
    set cells [lsort -integer -index 1 [dict get $flops $root]]
    set count [llength $cells]
    set parts [llength $chain_ids]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last  [expr {($part + 1) * $count / $parts - 1}]
        set column [lrange $cells $first $last]
        set half [expr {[llength $column] / 2}]
        set west [lrange $column 0 [expr {$half - 1}]]
        set east [lrange $column $half end]
        dict set chains [lindex $chain_ids $part] \
            [concat [band_order $west $band 1] [band_order $east $band 0]]
    }
}

# ==================================================================
# Stitch
# ==================================================================

proc output_net {inst} {
    set iterm [$inst findITerm QN]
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

set report [open $build/scan_chains.txt w]
dict for {chain cells} $chains {
    # A chain ends on a flip-flop whose output reaches no other port
    for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
        set net [[[lindex $cells $index] findITerm QN] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} break
    }
    set cells [concat [lreplace $cells $index $index] [list [lindex $cells $index]]]

    set previous [port_net scan_in\[$chain\]]
    foreach inst $cells {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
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

    puts $report "chain $chain: [llength $cells] flip-flops"
    foreach inst $cells { puts $report "  [$inst getName]" }
    puts "Scan chain $chain: [llength $cells] flip-flops"
}
close $report

save_stage scan_stitch

# ------------------------------------------------------------------
# top_clock_trial.tcl
# Trial clock tree on the placed top
# ------------------------------------------------------------------

source flow/library.tcl
source flow/top_reports.tcl
source scripts/clock_report.tcl
open_stage detail_place

set block [ord::get_db_block]

# ==================================================================
# SRAM clock pins off the tree
# ==================================================================

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well before the registers. Their clock pins are taken off
# before the tree is built and joined to its register leaves after.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $clock_trial(macros)} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $clock_trial(macro_clock_pins)} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Clock tree trial: [llength $macro_clocks] SRAM clock pins taken off"

# ==================================================================
# Tree
# ==================================================================

clock_tree_synthesis -buf_list $clock_trial(buffers) -root_buf $clock_trial(root_buffer) \
    -max_skew $clock_trial(max_skew)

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
        [[$iterm getMTerm] getName] $best [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

estimate_parasitics -placement

# ==================================================================
# Reports
# ==================================================================

set reports $build/clock_trial
file mkdir $reports

report_clock_latency > $reports/latency.txt
report_clock_skew    > $reports/skew.txt
report_clock_slack   $reports/clock_slack.txt

clock_report $clock_trial(clock) $clock_trial(insertion_limit) $clock_trial(skew_limit) \
    $reports/$clock_trial(clock).txt

save_stage clock_trial

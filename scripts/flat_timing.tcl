# ------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold per clock across the hierarchy
# ------------------------------------------------------------------

# LEVEL, MODE (func or shift) and CORNER (slow or fast) come from the
# environment, and REPORTS names the report folder. The top is read
# with every partition copy's own netlist and parasitics, so paths
# through the partition pins are timed end to end. One mode and one
# corner a session, as sign-off times them, because generated clocks
# mix the latencies of several loaded corners.

source scripts/read_routed.tcl

set level   [setting LEVEL mcs_top]
set mode    [setting MODE func]
set corner  [setting CORNER slow]
set reports [setting REPORTS build/checks]

# Negative slack of every failing endpoint, worst first, and the
# worst slack of all; slacks in ps. An endpoint counts once.
proc clock_slack {clock delay} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
                     -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} { error "unread slack on $clock" }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return [list "" 0.0 0] }

    set total 0.0
    set failing 0
    if {$worst < 0} {
        foreach end [find_timing_paths -path_delay $delay -to [get_clocks $clock] -slack_max 0 \
                         -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set total [expr {$total + [get_property $end slack]}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

proc shown {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Table of every clock's slacks, written to the report folder. Returns
# the worst setup and hold slack and the clocks that miss.
proc report_clocks {title file} {
    set lines [list [format "%-12s %10s %12s %8s %10s %12s %8s" \
        clock setup_ps setup_tns_ps failing hold_ps hold_tns_ps failing]]
    set worst_setup ""
    set worst_hold ""
    set failed_clocks {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        lassign [clock_slack $clock max] setup setup_total setup_failing
        lassign [clock_slack $clock min] hold hold_total hold_failing
        lappend lines [format "%-12s %10s %12.1f %8d %10s %12.1f %8d" $clock \
            [shown $setup] $setup_total $setup_failing [shown $hold] $hold_total $hold_failing]
        if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
        if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
        if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} { lappend failed_clocks $clock }
    }
    if {$worst_setup eq "" || $worst_hold eq ""} { error "no timed path" }
    puts [join $lines \n]

    set report [open $file w]
    puts $report $title
    puts $report ""
    puts $report [join $lines \n]
    puts $report ""
    puts $report "Worst paths: [file tail $file].setup and [file tail $file].hold"
    close $report
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $file.setup
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $file.hold
    return [list $worst_setup $worst_hold $failed_clocks]
}

# ==================================================================
# Run
# ==================================================================

if {[catch {
    set parasitics [read_level $level $corner]
    read_mode $level $mode
    read_parasitics $level $parasitics
    set missing [unannotated_loaded_drivers]
    if {[llength $missing]} {
        error "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
    }
    file mkdir $reports
    lassign [report_clocks "Flat timing of $level, mode $mode, $corner corner, extracted parasitics" \
                 $reports/flat_timing_${level}_${mode}_${corner}.txt] \
        worst_setup worst_hold failed_clocks
} message]} {
    puts "FAIL  flat_timing $level $mode $corner: $message"
    exit 1
}

set met [expr {![llength $failed_clocks]}]
puts [format "%s  flat_timing %s %s %s: setup WNS %.1f ps, hold WNS %.1f ps%s" \
    [expr {$met ? "PASS" : "FAIL"}] $level $mode $corner $worst_setup $worst_hold \
    [expr {$met ? "" : ", failing on [join $failed_clocks {, }]"}]]
exit [expr {$met ? 0 : 1}]

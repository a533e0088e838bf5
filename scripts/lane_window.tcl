# ------------------------------------------------------------------
# lane_window.tcl
# Command-lane window and clk_fwd placement of each copy
# ------------------------------------------------------------------

# LEVEL (mcs_chan or mcs_top) and CORNER (slow or fast) come from the
# environment, and REPORTS names the report folder. One corner a
# session, because pin arrivals hold the worst of all loaded corners.

source scripts/read_routed.tcl

set level   [setting LEVEL mcs_chan]
set corner  [setting CORNER slow]
set reports [setting REPORTS build/checks]

# The specification's window at the partition pins, in ps
set window_limit   50.0
set forward_target 833.0
set forward_limit  60.0

set lane_ports {}
for {set bit 0} {$bit < 48} {incr bit} { lappend lane_ports cmd_data\[$bit\] }
lappend lane_ports cmd_valid cmd_parity

# ==================================================================
# Arrivals
# ==================================================================

# Each arrival is the mean of its early and late figure, so that the
# 5% derates cancel, as in the clock-tree report. The lane's spread
# from the earliest early to the latest late arrival is reported too,
# and not judged.
proc arrival {pin transition} {
    set early [get_property $pin arrival_min_$transition]
    set late  [get_property $pin arrival_max_$transition]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
        error "no $transition arrival at [get_full_name $pin]"
    }
    return [list [expr {($early + $late) / 2.0}] $early $late]
}

# Alone, the partition's ports are its pins. In the flat top the pin
# of a copy is hierarchical and carries no arrival, so the output of
# the cell that drives it inside the partition stands in. That cell is
# the port buffer, placed at the pin.
proc lane_pin {instance port} {
    if {$instance eq ""} { return [get_ports $port] }
    set net [get_nets $instance/$port]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    error "no driver of $instance/$port"
}

# Window of a set of lane pins and the clk_fwd rise after its centre:
# spread, centre, clk_fwd arrival and offset
proc window {pins forward_pin} {
    set means {}
    foreach pin $pins {
        lappend means [lindex [arrival $pin rise] 0] [lindex [arrival $pin fall] 0]
    }
    set low    [tcl::mathfunc::min {*}$means]
    set high   [tcl::mathfunc::max {*}$means]
    set centre [expr {($high + $low) / 2.0}]
    set forward [lindex [arrival $forward_pin rise] 0]
    return [list [expr {$high - $low}] $centre $forward [expr {$forward - $centre}] $low $high]
}

proc measure {instance file} {
    global lane_ports window_limit forward_target forward_limit level corner
    set table {}
    set pins {}
    set earliest 1e30
    set latest -1e30
    foreach port $lane_ports {
        set pin [lane_pin $instance $port]
        lappend pins $pin
        lassign [arrival $pin rise] rise rise_early rise_late
        lassign [arrival $pin fall] fall fall_early fall_late
        set earliest [expr {min($earliest, $rise_early, $fall_early)}]
        set latest   [expr {max($latest, $rise_late, $fall_late)}]
        lappend table [format "%-16s %-44s %8.1f %8.1f" $port [get_full_name $pin] $rise $fall]
    }
    set forward_pin [lane_pin $instance clk_fwd]
    lassign [window $pins $forward_pin] spread centre forward offset low high

    set window_met  [expr {$spread <= $window_limit}]
    set forward_met [expr {abs($offset - $forward_target) <= $forward_limit}]
    set name [expr {$instance eq "" ? $level : $instance}]

    set report [open $file w]
    puts $report "Lane window of $name at the $corner corner"
    puts $report "Arrivals in ps after the clk_ch rise at the clock port, mean of early and late"
    puts $report ""
    puts $report [format "%-16s %-44s %8s %8s" port pin rise fall]
    puts $report [join $table \n]
    puts $report ""
    puts $report [format "%-22s %8.1f ps" "earliest bit" $low]
    puts $report [format "%-22s %8.1f ps" "latest bit" $high]
    puts $report [format "%-22s %8.1f ps  limit %.0f  %s" window $spread $window_limit \
        [expr {$window_met ? "met" : "missed"}]]
    puts $report [format "%-22s %8.1f ps" "window centre" $centre]
    puts $report [format "%-22s %8.1f ps  at %s" "clk_fwd rise" $forward [get_full_name $forward_pin]]
    puts $report [format "%-22s %8.1f ps  %.0f +/- %.0f  %s" "clk_fwd after centre" $offset \
        $forward_target $forward_limit [expr {$forward_met ? "met" : "missed"}]]
    puts $report ""
    puts $report "Not judged:"
    puts $report [format "%-22s %8.1f ps  early of the first bit to late of the last" \
        "window with 5% OCV" [expr {$latest - $earliest}]]

    # The same lane at the top's ports, behind the south strip
    if {[regexp {(\d+)$} $instance -> lane]} {
        set top_pins [get_ports [concat cmd${lane}_data\[*\] cmd${lane}_valid cmd${lane}_parity]]
        if {[llength $top_pins] != 50} { error "lane $lane has [llength $top_pins] command ports" }
        lassign [window $top_pins [get_ports clk_fwd$lane]] top_spread top_centre top_forward top_offset
        puts $report [format "%-22s %8.1f ps" "window at top ports" $top_spread]
        puts $report [format "%-22s %8.1f ps" "clk_fwd$lane after centre" $top_offset]
    }
    close $report

    return [list $name [expr {$window_met && $forward_met}] $spread $offset]
}

# ==================================================================
# Placements
# ==================================================================

if {[catch {
    set parasitics [read_level $level $corner]
    read_mode $level func
    read_parasitics $level $parasitics
    set missing [unannotated_loaded_drivers]
    if {[llength $missing]} {
        error "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
    }

    file mkdir $reports
    set instances [expr {$level eq "mcs_top" ? $partitions : [list ""]}]
    set results {}
    foreach instance $instances {
        set name [expr {$instance eq "" ? $level : $instance}]
        lappend results [measure $instance $reports/lane_window_${name}_${corner}.txt]
    }
} message]} {
    puts "FAIL  lane_window $level $corner: $message"
    exit 1
}

set failed 0
foreach result $results {
    lassign $result name met spread offset
    puts [format "%s  lane_window %s %s: window %.1f ps (limit %.0f), clk_fwd %.1f ps after centre (%.0f +/- %.0f)" \
        [expr {$met ? "PASS" : "FAIL"}] $name $corner $spread $window_limit $offset $forward_target $forward_limit]
    if {!$met} { incr failed }
}
exit [expr {$failed ? 1 : 0}]

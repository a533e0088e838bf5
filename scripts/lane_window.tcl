# ------------------------------------------------------------------
# lane_window.tcl
# Command-lane window and clk_fwd placement with OCV
# ------------------------------------------------------------------

# LEVEL (mcs_chan or mcs_top) and CORNER (slow or fast) come from the
# environment, and REPORTS names the report folder. One corner a
# session, because pin arrivals hold the worst of all loaded corners.
# At the top each lane is judged at the partition pins and, unless
# TOP_PINS is 0, again at the top's own ports (reports lane0 to lane7).

source scripts/read_routed.tcl

set level    [setting LEVEL mcs_chan]
set corner   [setting CORNER slow]
set reports  [setting REPORTS build/checks]
set top_pins [setting TOP_PINS 1]

# The specification's window at the partition pins and the back end's
# needs, in ps
set window_limit   50.0
set forward_target 833.0
set forward_limit  60.0
set period         1666.0
set route          30.0
set back_end_setup 150.0
set back_end_hold  150.0

# Derates of the functional constraints. Each unshared path must show
# at least these, so that constraints without them can't pass.
set early_derate 0.95
set late_derate  1.05

set lane_ports {}
for {set bit 0} {$bit < 48} {incr bit} { lappend lane_ports cmd_data\[$bit\] }
lappend lane_ports cmd_valid cmd_parity

# ==================================================================
# Pins and arrivals
# ==================================================================

# Early and late arrival of one transition at a pin, in ps
proc arrivals {pin transition} {
    set early [get_property $pin arrival_min_$transition]
    set late  [get_property $pin arrival_max_$transition]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
        error "no $transition arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Alone, the partition's ports are its pins. In the flat top the pin
# of a copy is hierarchical and carries no arrival, so the output of
# the cell that drives it inside the partition stands in. That cell is
# the port buffer, placed at the pin. A net may be given in place of
# the instance and port.
proc lane_pin {instance port {net ""}} {
    if {$net eq ""} {
        if {$instance eq ""} { return [get_ports $port] }
        set net [get_nets $instance/$port]
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    error "no driver of [get_full_name $net]"
}

# Clock pins that lead to a pin: the pin's own fan-in when it is
# clock-driven (clk_fwd), else the clock path of its launching
# register. The timer's fan-in stops at a register's clock pin, so the
# path is taken from the driver of that pin's net.
proc clock_path {pin} {
    set path {}
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
        if {[get_property $start is_port]} continue
        lappend path [get_full_name $start]
        set driver [lane_pin "" "" [get_nets -of_objects $start]]
        foreach node [get_fanin -to $driver -flat] {
            lappend path [get_full_name $node]
        }
    }
    if {![llength $path]} {
        foreach node [get_fanin -to $pin -flat] { lappend path [get_full_name $node] }
    }
    return [lsort -unique $path]
}

# Cells from a port of the top back to the partition pin that drives
# it, one net driver at a time. The timer's fan-in is not used here,
# because it also holds the top's own instance and, for clk_fwd, the
# clock path ahead of the partition.
proc cells_after_pin {port instance} {
    set cells {}
    set net [get_nets -of_objects $port]
    while {1} {
        set driver ""
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output"} { set driver $pin }
        }
        if {$driver eq ""} { error "no driver of [get_full_name $net]" }
        if {[get_property $driver is_hierarchical]} {
            if {![string match $instance/* [get_full_name $driver]]} {
                error "[get_full_name $port] is driven from [get_full_name $driver]"
            }
            return $cells
        }
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            error "[get_full_name $cell] on the path to [get_full_name $port] is not a buffer"
        }
        lappend cells [get_full_name $cell]
        set net [get_nets -of_objects $inputs]
    }
}

# ==================================================================
# Common clock path
# ==================================================================

# Each clock pin carries two arrivals, one from the clk_ch rise at the
# port and one from its fall half a period later. The rise is the
# earlier of the two, since insertion is far below half a period.
proc edge_arrivals {pin} {
    lassign [arrivals $pin rise] rise_early rise_late
    lassign [arrivals $pin fall] fall_early fall_late
    if {$rise_late < $fall_late} {
        return [list rise [list $rise_early $rise_late] fall [list $fall_early $fall_late]]
    }
    return [list rise [list $fall_early $fall_late] fall [list $rise_early $rise_late]]
}

# The clock path that every bit and clk_fwd share ends at the deepest
# pin common to all of their clock paths. It takes its nominal delay,
# the mean of its early and late arrival, for each edge, so the 5% OCV
# applies only to the part of each path that is not shared.
proc common_point {pins} {
    set common ""
    foreach pin $pins {
        set path [clock_path $pin]
        if {$common eq ""} {
            set common $path
        } else {
            set shared {}
            foreach node $common {
                if {$node in $path} { lappend shared $node }
            }
            set common $shared
        }
    }
    set deepest ""
    set deepest_arrival -1e30
    foreach name $common {
        set node [get_pins -quiet $name]
        if {$node eq ""} { set node [get_ports -quiet $name] }
        if {$node eq "" || [catch {edge_arrivals $node} edges]} continue
        set arrival [lindex [dict get $edges rise] 1]
        if {$arrival > $deepest_arrival} {
            set deepest $node
            set deepest_arrival $arrival
        }
    }
    if {$deepest eq ""} { error "the lane pins share no clock pin" }
    return $deepest
}

# Early and late arrival of one transition at a pin, with the shared
# part of its clock path taken at its nominal delay
proc shared_arrivals {pin transition common} {
    lassign [arrivals $pin $transition] early late
    set edges [edge_arrivals $common]
    set best ""
    foreach edge {rise fall} {
        lassign [dict get $edges $edge] common_early common_late
        set unshared [expr {$late - $common_late}]
        if {$unshared >= 0 && ($best eq "" || $unshared < [lindex $best 0])} {
            set nominal [expr {($common_early + $common_late) / 2.0}]
            set best [list $unshared $edge [expr {$nominal + $early - $common_early}] [expr {$nominal + $late - $common_late}]]
        }
    }
    if {$best eq ""} { error "no edge of [get_full_name $common] leads to [get_full_name $pin]" }

    # The unshared path must show at least the constraints' derates
    global early_derate late_derate
    lassign $best unshared_late edge
    lassign [dict get $edges $edge] common_early
    set unshared_early [expr {$early - $common_early}]
    if {$unshared_early * $late_derate > $unshared_late * $early_derate + 0.1} {
        error [format "paths to %s are %.1f ps early and %.1f ps late, less apart than the derates" \
            [get_full_name $pin] $unshared_early $unshared_late]
    }
    return [lrange $best 1 3]
}

# ==================================================================
# One lane
# ==================================================================

# A lane is judged at its pins, the bits' in the order of ports and
# clk_fwd's. Where the pins are the top's own, instance names the
# partition behind them, and the cells between are listed.
proc measure {name ports pins forward_pin file {instance ""}} {
    global corner window_limit forward_target forward_limit period route \
        back_end_setup back_end_hold early_derate late_derate

    set common [common_point [concat $pins [list $forward_pin]]]

    # Bits
    set table {}
    set earliest 1e30
    set latest -1e30
    foreach port $ports pin $pins {
        set row [format "%-16s %-44s" $port [get_full_name $pin]]
        foreach transition {rise fall} {
            lassign [shared_arrivals $pin $transition $common] edge early late
            if {$edge ne "rise"} { error "$port $transition is not launched by the clk_ch rise" }
            append row [format " %8.1f %8.1f" $early $late]
            set earliest [expr {min($earliest, $early)}]
            set latest   [expr {max($latest, $late)}]
        }
        lappend table $row
    }
    set window [expr {$latest - $earliest}]
    set centre [expr {($latest + $earliest) / 2.0}]

    # clk_fwd and the back end
    lassign [shared_arrivals $forward_pin rise $common] forward_edge forward_early forward_late
    if {$forward_edge ne "fall"} { error "clk_fwd rise is not made from the clk_ch fall" }
    set offset_early [expr {$forward_early - $centre}]
    set offset_late  [expr {$forward_late - $centre}]
    set setup_margin [expr {$forward_early - $latest - $route - $back_end_setup}]
    set hold_margin  [expr {$earliest + $period - $forward_late - $route - $back_end_hold}]

    set window_met  [expr {$window <= $window_limit}]
    set forward_met [expr {abs($offset_early - $forward_target) <= $forward_limit
                           && abs($offset_late - $forward_target) <= $forward_limit}]
    set margins_met [expr {$setup_margin >= 0 && $hold_margin >= 0}]
    set verdict [expr {$window_met && $forward_met && $margins_met}]

    set report [open $file w]
    puts $report "Lane window of $name at the $corner corner"
    puts $report ""
    puts $report "Arrivals in ps after the clk_ch edge at the clock port. The clock path up to"
    puts $report "[get_full_name $common] is shared by every bit and clk_fwd and is taken at"
    puts $report "its nominal delay, the mean of its early and late arrival. Past it, each"
    puts $report "arrival is the timer's early or late one, with derates of $early_derate and $late_derate."
    puts $report ""
    puts $report [format "%-16s %-44s %8s %8s %8s %8s" port pin rise_min rise_max fall_min fall_max]
    puts $report [join $table \n]
    puts $report ""
    puts $report [format "%-24s %8.1f ps" "earliest early arrival" $earliest]
    puts $report [format "%-24s %8.1f ps" "latest late arrival" $latest]
    puts $report [format "%-24s %8.1f ps  limit %.0f  %s" window $window $window_limit \
        [expr {$window_met ? "met" : "missed"}]]
    puts $report [format "%-24s %8.1f ps" "window centre" $centre]
    puts $report [format "%-24s %8.1f ps  early" "clk_fwd rise" $forward_early]
    puts $report [format "%-24s %8.1f ps  late, at %s" "" $forward_late [get_full_name $forward_pin]]
    puts $report [format "%-24s %8.1f ps  early" "clk_fwd after centre" $offset_early]
    puts $report [format "%-24s %8.1f ps  late, %.0f +/- %.0f  %s" "" $offset_late \
        $forward_target $forward_limit [expr {$forward_met ? "met" : "missed"}]]
    puts $report ""
    puts $report "Back end after a $route ps route, $back_end_setup ps setup and $back_end_hold ps hold:"
    puts $report [format "%-24s %8.1f ps  clk_fwd early less the latest bit" "setup margin" $setup_margin]
    puts $report [format "%-24s %8.1f ps  earliest bit of the next cycle less clk_fwd late" "hold margin" $hold_margin]

    # Cells between the partition and the top's pins
    if {$instance ne ""} {
        set counts {}
        set holds {}
        foreach pin $pins {
            set cells [cells_after_pin $pin $instance]
            lappend counts [llength $cells]
            lappend holds [llength [lsearch -all -glob $cells hold*]]
        }
        set forward_cells [cells_after_pin $forward_pin $instance]
        puts $report ""
        puts $report "Cells after the pins of $instance:"
        puts $report [format "%-24s %8d to %d, of which %d to %d hold buffers, %d in all" bits \
            [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] \
            [tcl::mathfunc::min {*}$holds] [tcl::mathfunc::max {*}$holds] [tcl::mathop::+ {*}$holds]]
        puts $report [format "%-24s %8d, of which %d hold buffers (%s)" clk_fwd \
            [llength $forward_cells] [llength [lsearch -all -glob $forward_cells hold*]] [join $forward_cells {, }]]
    }
    close $report

    set missed {}
    if {!$window_met}  { lappend missed window }
    if {!$forward_met} { lappend missed clk_fwd }
    if {!$margins_met} { lappend missed margins }
    return [list $name $verdict $window $offset_early $offset_late $setup_margin $hold_margin $missed]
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
    set results {}
    if {$level ne "mcs_top"} {
        set pins [lmap port $lane_ports { lane_pin "" $port }]
        lappend results [measure $level $lane_ports $pins [lane_pin "" clk_fwd] \
            $reports/lane_window_${level}_${corner}.txt]
    } else {
        foreach instance $partitions {
            set pins [lmap port $lane_ports { lane_pin $instance $port }]
            lappend results [measure $instance $lane_ports $pins [lane_pin $instance clk_fwd] \
                $reports/lane_window_${instance}_${corner}.txt]
            if {!$top_pins} continue

            # The same lane at the top's ports
            set lane [string index $instance end]
            set ports [lmap port $lane_ports { string map [list cmd_ cmd${lane}_] $port }]
            set pins [lmap port $ports { get_ports $port }]
            lappend results [measure lane$lane $ports $pins [get_ports clk_fwd$lane] \
                $reports/lane_window_lane${lane}_${corner}.txt $instance]
        }
    }
} message]} {
    puts "FAIL  lane_window $level $corner: $message"
    exit 1
}

set failed 0
foreach result $results {
    lassign $result name met window offset_early offset_late setup_margin hold_margin missed
    puts [format "%s  lane_window %s %s: window %.1f ps (limit %.0f), clk_fwd %.1f to %.1f ps after centre (%.0f +/- %.0f), setup %.1f ps, hold %.1f ps%s" \
        [expr {$met ? "PASS" : "FAIL"}] $name $corner $window $window_limit $offset_early $offset_late \
        $forward_target $forward_limit $setup_margin $hold_margin \
        [expr {$met ? "" : ", missed [join $missed {, }]"}]]
    if {!$met} { incr failed }
}
exit [expr {$failed ? 1 : 0}]

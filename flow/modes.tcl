# ------------------------------------------------------------------
# modes.tcl
# Both modes at every corner, and stage reports
# ------------------------------------------------------------------

# ==================================================================
# Modes behind the clock tree
# ==================================================================

# Reads the functional and the shift constraints into modes of their
# own, each timed at every corner, with port budgets taken from the
# built tree. The shift scenes must exist before their SDC is read, or
# at_mean_arrival finds no registers and the port delays fall back to
# the ideal clock.
proc read_modes {} {
    global level platform corners corner_process
    set ::clock_tree_built 1

    set_mode func
    read_sdc constraints/${level}_func.sdc

    set_mode shift
    foreach corner $corners {
        set process [dict get $corner_process $corner]
        set libraries {}
        foreach library [get_libs *] {
            if {[string match "*_${process}_*" [get_name $library]]} {
                lappend libraries [get_name $library]
            }
        }
        define_scene shift_$corner -mode shift -liberty $libraries
    }
    read_sdc constraints/${level}_shift.sdc

    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Opens a stage behind the clock tree in both modes
proc open_timed_stage {stage} {
    global build
    read_db $build/$stage.odb
    read_modes
}

# ==================================================================
# Stage reports
# ==================================================================

# Slack of every scene, cell count, area and utilization, written to
# build/LEVEL/STAGE/summary.txt and to the log
proc report_stage {stage} {
    global build
    set reports $build/$stage
    file mkdir $reports
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set lines [list [format "%-12s %10s %12s %10s %12s" scene setup_ps setup_tns_ps hold_ps hold_tns_ps]]
    foreach scene [sta::scenes] {
        if {![regexp {^(func|shift)} [sta::scene_mode_name $scene]]} continue
        lappend lines [format "%-12s %10.1f %12.1f %10.1f %12.1f" [$scene name] \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }

    set cells 0
    set area 0.0
    set counts [dict create LVT 0 RVT 0 SLVT 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [$master isBlock]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        switch -glob -- $name {
            *_ASAP7_75t_SL { dict incr counts SLVT }
            *_ASAP7_75t_L  { dict incr counts LVT }
            *_ASAP7_75t_R  { dict incr counts RVT }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    lappend lines "" [format "cells %d, cell area %.1f um2, utilization %.1f%%" \
        $cells $area [expr {100.0 * $area / $core_area}]]
    dict for {kind count} $counts {
        lappend lines [format "%-5s %6d  %5.1f%%" $kind $count [expr {100.0 * $count / $cells}]]
    }

    set summary [open $reports/summary.txt w]
    puts $summary [join $lines \n]
    close $summary
    puts [join $lines \n]

    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.txt
    foreach mode {func shift} {
        set scenes [lmap scene [sta::scenes] {
            if {[string match ${mode}* [sta::scene_mode_name $scene]]} { $scene name } else continue
        }]
        report_checks -path_delay max -scenes $scenes -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $reports/setup_$mode.txt
        report_checks -path_delay min -scenes $scenes -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $reports/hold_$mode.txt
    }
    report_clock_latency > $reports/clock_latency.txt
}

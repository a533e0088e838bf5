# ------------------------------------------------------------------
# top_modes.tcl
# Top modes at both corners and stage reports by clock
# ------------------------------------------------------------------

source flow/modes.tcl
source flow/top_reports.tcl

# ==================================================================
# Modes behind the clock tree
# ==================================================================

# Each mode is timed at one corner, in a scene of its own, because the
# port budgets count from the register nearest the mean clock arrival,
# which sign-off picks at one corner at a time. A mode timed at both
# corners takes one register for both, up to 22 ps off the fast
# corner's mean, and repairs input hold against the wrong reference.
# The scenes of the loaded corners go to a mode without constraints.
set top_modes {func_slow func_fast shift_slow shift_fast}

# Defines the scenes, sets the stage's parasitics by running the given
# command, and then reads each mode's constraints. While one mode's
# constraints are read, the clocks of the modes read before it are
# ideal, so that only its own corner sets its reference registers.
proc read_top_modes {parasitics} {
    global level platform corner_process top_modes
    set ::clock_tree_built 1

    set_mode layout
    foreach mode $top_modes {
        regexp {^(.*)_([^_]+)$} $mode -> constraints corner
        set process [dict get $corner_process $corner]
        set libraries [list fakeram_256x128 fakeregfile_128x64 mcs_chan_$corner]
        foreach library [get_libs *] {
            if {[string match "*_${process}_*" [get_name $library]]} {
                lappend libraries [get_name $library]
            }
        }
        set_mode $mode
        define_scene $mode -mode $mode -liberty [lsort -unique $libraries]
    }

    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    uplevel #0 $parasitics

    foreach mode $top_modes {
        regexp {^(.*)_([^_]+)$} $mode -> constraints corner
        set_mode $mode
        read_sdc constraints/${level}_$constraints.sdc
        unset_propagated_clock [all_clocks]
    }
    foreach mode $top_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func_slow
}

proc open_top_stage {stage parasitics} {
    global build
    read_db $build/$stage.odb
    source tools/layout_settings.tcl
    read_top_modes $parasitics
}

# ==================================================================
# Slack by clock and scene
# ==================================================================

# Worst and total negative slack of setup and hold by capturing clock
# in every scene, from the worst path into each endpoint
proc clock_slack_table {} {
    set lines [list [format "%-12s %-10s %10s %12s %8s %10s %12s %8s" \
        scene clock setup_ps setup_tns_ps failing hold_ps hold_tns_ps failing]]
    foreach scene [sta::scenes] {
        if {[sta::scene_mode_name $scene] eq "layout"} continue
        set name [$scene name]
        set table [dict create]
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes [list $name] \
                -group_path_count 1000000 -endpoint_path_count 1]
            foreach path $paths {
                set clock [get_property $path endpoint_clock]
                set clock_name [expr {$clock eq "" ? "none" : [get_name $clock]}]
                set slack [expr {[get_property $path slack]}]
                if {![dict exists $table $clock_name $check]} {
                    dict set table $clock_name $check [list $slack 0.0 0]
                }
                lassign [dict get $table $clock_name $check] worst total failing
                set worst [expr {min($worst, $slack)}]
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
                dict set table $clock_name $check [list $worst $total $failing]
            }
        }
        foreach clock_name [lsort -dictionary [dict keys $table]] {
            set row [format "%-12s %-10s" $name $clock_name]
            foreach check {setup hold} {
                if {[dict exists $table $clock_name $check]} {
                    lassign [dict get $table $clock_name $check] worst total failing
                    append row [format " %10.1f %12.1f %8d" $worst $total $failing]
                } else {
                    append row [format " %10s %12s %8s" - - -]
                }
            }
            lappend lines $row
        }
    }
    return [join $lines \n]
}

# The partition's stage report, then slack by clock in every scene
proc report_top_stage {stage} {
    global build
    report_stage $stage
    set table [clock_slack_table]
    set file [open $build/$stage/clock_slack.txt w]
    puts $file $table
    close $file
    puts $table
}

# ------------------------------------------------------------------
# top_modes.tcl
# Top modes at both corners and stage reports by clock
# ------------------------------------------------------------------

source flow/modes.tcl
source flow/top_reports.tcl

# ==================================================================
# Modes behind the clock tree
# ==================================================================

# As read_modes, but each shift scene also takes the SRAM views and the
# partition view of its corner, whose library names carry no process.
proc read_top_modes {} {
    global level platform corners corner_process
    set ::clock_tree_built 1

    set_mode func
    read_sdc constraints/${level}_func.sdc

    set_mode shift
    foreach corner $corners {
        set process [dict get $corner_process $corner]
        set libraries [list fakeram_256x128 fakeregfile_128x64 mcs_chan_$corner]
        foreach library [get_libs *] {
            if {[string match "*_${process}_*" [get_name $library]]} {
                lappend libraries [get_name $library]
            }
        }
        define_scene shift_$corner -mode shift -liberty [lsort -unique $libraries]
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

proc open_top_stage {stage} {
    global build
    read_db $build/$stage.odb
    read_top_modes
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

# ------------------------------------------------------------------
# top_reports.tcl
# Setup slack by capturing clock
# ------------------------------------------------------------------

# Worst and total negative setup slack of every capturing clock, from
# the worst path into each endpoint, written as a table to $file
proc report_clock_slack {file} {
    set worst   [dict create]
    set total   [dict create]
    set failing [dict create]
    set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
        set clock [get_property $path endpoint_clock]
        set name  [expr {$clock eq "" ? "none" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $name]} {
            dict set worst $name $slack
            dict set total $name 0.0
            dict set failing $name 0
        }
        dict set worst $name [expr {min([dict get $worst $name], $slack)}]
        if {$slack < 0} {
            dict set total $name [expr {[dict get $total $name] + $slack}]
            dict incr failing $name
        }
    }
    set table [open $file w]
    puts $table [format "%-10s %10s %12s %8s" clock wns_ps tns_ps failing]
    foreach name [lsort -dictionary [dict keys $worst]] {
        puts $table [format "%-10s %10.1f %12.1f %8d" $name [dict get $worst $name] \
            [dict get $total $name] [dict get $failing $name]]
    }
    close $table
    set table [open $file]
    puts [read $table]
    close $table
}

# ------------------------------------------------------------------
# top_tree_report.tcl
# Insertion delay and skew of every top clock
# ------------------------------------------------------------------

# One corner a session, because the register arrivals are read as
# pin properties, which hold the worst over all loaded corners. STAGE
# picks an earlier database, which is timed on estimated wires.
set corners [list $env(CORNER)]
source flow/library.tcl
source scripts/clock_report.tcl

set stage [expr {[info exists env(STAGE)] ? $env(STAGE) : "final"}]
read_db $build/$stage.odb
set clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
    read_spef $build/final.spef
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# The partition's own mean insertion of clk_ch at this corner
set internal ""
set partition_report [open [format $clock_tree(partition_report) $env(CORNER)]]
foreach line [split [read $partition_report] \n] {
    if {[lindex $line 0] eq "insertion_mean"} { set internal [lindex $line 1] }
}
close $partition_report
if {![string is double -strict $internal]} {
    error "no insertion_mean in the partition's clock report"
}

# The final layout's reports stand with the finish stage's
set folder  $build/[expr {$stage eq "final" ? "finish" : $stage}]
set reports $folder/clocks_$env(CORNER)
file mkdir $reports
set missed {}
foreach clock $clock_tree(clocks) {
    set balance [expr {[string match clk_ch* $clock] ? $internal : ""}]
    if {![clock_report $clock $clock_tree(insertion_limit) $clock_tree(skew_limit) \
            $reports/$clock.txt $balance]} {
        lappend missed $clock
    }
}

# One table of every clock for the stage
set table [open $folder/clocks_$env(CORNER).txt w]
puts $table [format "%-10s %9s %9s %9s %9s %9s %9s  %s" clock registers mean_ps max_ps \
    from_pin_ps skew_ps balance_ps result]
foreach clock $clock_tree(clocks) {
    set values [dict create balance - insertion_from_pin -]
    set file [open $reports/$clock.txt]
    foreach line [split [read $file] \n] {
        dict set values [lindex $line 0] [lindex $line 1]
    }
    close $file
    puts $table [format "%-10s %9s %9s %9s %9s %9s %9s  %s" $clock [dict get $values registers] \
        [dict get $values insertion_mean] [dict get $values insertion_max] \
        [dict get $values insertion_from_pin] [dict get $values skew] \
        [dict get $values balance] [dict get $values result]]
}
close $table

if {[llength $missed]} {
    puts "Tree limits missed at the $env(CORNER) corner: [join $missed {, }]"
}

# ------------------------------------------------------------------
# top_clock_slew.tcl
# Worst clock pin slew of every top clock
# ------------------------------------------------------------------

# One corner a session, as for the tree report, because pin slews hold
# the worst over all loaded corners.
set corners [list $env(CORNER)]
source flow/library.tcl

read_db $build/final.odb
set clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Register and SRAM clock pins, and partition clock pins, by clock
set table [open $build/finish/clock_slew_$env(CORNER).txt w]
puts $table [format "%-10s %6s %9s  %s" clock pins worst_ps pin]
foreach clock $clock_tree(clocks) {
    set worst 0.0
    set worst_pin -
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $worst} continue
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    puts $table [format "%-10s %6d %9.1f  %s" $clock [llength $pins] $worst $worst_pin]
}
close $table

set table [open $build/finish/clock_slew_$env(CORNER).txt]
puts [read $table]
close $table

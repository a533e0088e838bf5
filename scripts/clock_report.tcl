# ------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay and skew at register clock pins
# ------------------------------------------------------------------

# Latency of a pin is the mean of its early and late arrival of the
# clock's rising edge, measured from the clock port, so that the
# timing derates cancel. Flip-flops are the registers. Clock pins of
# the kit's SRAMs (fake*) and of hardened partitions are listed apart,
# and clock gates are left out.
proc clock_latencies {clock} {
    set block [ord::get_db_block]
    set found [dict create registers {} macros {} partitions {}]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set master [$inst getMaster]
        # A macro lists every clock pin under every clock
        if {[$master isBlock] && $clock ni [lmap reached [get_property $pin clocks] { get_name $reached }]} {
            continue
        }
        if {![$master isBlock]} {
            set kind registers
        } elseif {[string match fake* [$master getName]]} {
            set kind macros
        } else {
            set kind partitions
        }
        dict lappend found $kind [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
    return $found
}

proc latency_summary {latencies} {
    set sorted [lsort -real -index 1 $latencies]
    set sum 0.0
    foreach entry $latencies { set sum [expr {$sum + [lindex $entry 1]}] }
    return [list [expr {$sum / [llength $latencies]}] [lindex $sorted 0] [lindex $sorted end]]
}

# Writes insertion (mean and max latency) and skew (max less min) of
# a clock against the limits, and returns 1 if both are met. Where the
# clock also reaches a partition pin, internal is the partition's own
# mean insertion. The partition's registers then count as one more
# register at the pin's arrival plus internal, insertion is measured
# from that pin, and the balance is the top registers' mean latency
# less the partition registers'.
proc clock_report {clock insertion_limit skew_limit file {internal ""}} {
    set found [clock_latencies $clock]
    set registers [dict get $found registers]
    if {![llength $registers]} { error "no register clock pins on $clock" }
    lassign [latency_summary $registers] mean low high
    set max  [lindex $high 1]
    set skew [expr {$max - [lindex $low 1]}]
    set partitions [dict get $found partitions]
    if {[llength $partitions] && $internal ne ""} {
        lassign [latency_summary $partitions] pin_mean pin_low pin_high
        set inside [expr {$pin_mean + $internal}]
        set skew [expr {max($max, $inside) - min([lindex $low 1], $inside)}]
        set from_pin [expr {max($max, $inside) - $pin_mean}]
        set met [expr {$from_pin <= $insertion_limit && $skew <= $skew_limit}]
    } else {
        set met [expr {$max <= $insertion_limit && $skew <= $skew_limit}]
    }

    set report [open $file w]
    puts $report [format "%-18s %s" clock $clock]
    puts $report [format "%-18s %d" registers [llength $registers]]
    puts $report [format "%-18s %8.1f ps" insertion_mean $mean]
    puts $report [format "%-18s %8.1f ps  limit %.0f" insertion_max $max $insertion_limit]
    puts $report [format "%-18s %8.1f ps  limit %.0f" skew $skew $skew_limit]
    puts $report [format "%-18s %8.1f ps  %s" earliest [lindex $low 1] [lindex $low 0]]
    puts $report [format "%-18s %8.1f ps  %s" latest $max [lindex $high 0]]
    set macros [dict get $found macros]
    if {[llength $macros]} {
        lassign [latency_summary $macros] macro_mean macro_low macro_high
        puts $report [format "%-18s %d, %.1f to %.1f ps" macro_pins [llength $macros] \
            [lindex $macro_low 1] [lindex $macro_high 1]]
    }
    if {[llength $partitions]} {
        lassign [latency_summary $partitions] pin_mean pin_low pin_high
        puts $report [format "%-18s %d, %.1f to %.1f ps" partition_pins [llength $partitions] \
            [lindex $pin_low 1] [lindex $pin_high 1]]
        if {$internal ne ""} {
            puts $report [format "%-18s %8.1f ps  pin %.1f + internal %.1f" partition_registers \
                $inside $pin_mean $internal]
            puts $report [format "%-18s %8.1f ps  from the partition pin, limit %.0f" insertion_from_pin \
                $from_pin $insertion_limit]
            puts $report [format "%-18s %8.1f ps  top registers' mean less partition registers" \
                balance [expr {$mean - $inside}]]
        }
    }
    puts $report [format "%-18s %s" result [expr {$met ? "met" : "missed"}]]
    close $report

    set report [open $file]
    puts [read $report]
    close $report
    return $met
}

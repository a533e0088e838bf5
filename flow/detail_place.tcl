# ------------------------------------------------------------------
# detail_place.tcl
# Port buffers, repair and detailed placement
# ------------------------------------------------------------------

source flow/library.tcl
open_stage scan_stitch

# ==================================================================
# Repair at the slow corner
# ==================================================================

estimate_parasitics -placement

# Output buffers are the cell that drives clk_fwd, so that every lane
# bit mirrors the forwarded clock. Repair leaves those of the lane and
# the inverters ahead of them, which sit beside their flip-flops.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $detail_place(output_buffer)
foreach port [get_ports $detail_place(fixed_buffers)] {
    set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set buffer [$iterm getInst]
        $buffer setDoNotTouch 1
        foreach input [[[$buffer findITerm A] getNet] getITerms] {
            if {[$input isOutputSignal]} { [$input getInst] setDoNotTouch 1 }
        }
    }
}

repair_design -max_utilization [expr {$detail_place(max_util) * 100}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $detail_place(setup_margin) \
    -max_utilization [expr {$detail_place(max_util) * 100}]

# ==================================================================
# Legal placement
# ==================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ==================================================================
# Reports
# ==================================================================

set reports $build/detail_place
file mkdir $reports

report_design_area
report_design_area > $reports/area.txt
report_worst_slack -max > $reports/worst_slack.txt
report_tns > $reports/tns.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.txt

# Setup slack by capturing clock, from the endpoints' worst slack
set endpoints [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set endpoints $name [all_registers -clock $name -data_pins]
}
dict for {clock patterns} $detail_place(port_clocks) {
    foreach port [get_ports $patterns] {
        dict lappend endpoints $clock $port
    }
}
set summary [open $reports/clock_slack.txt w]
puts $summary [format "%-10s %10s %12s %8s" clock wns_ps tns_ps failing]
dict for {clock pins} $endpoints {
    set worst 1e30
    set total 0.0
    set failing 0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e20} continue
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $summary [format "%-10s %10.1f %12.1f %8d" $clock $worst $total $failing]
}
close $summary
puts [read [open $reports/clock_slack.txt]]

# Threshold mix of the standard cells, taps left out
set counts [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
    }
}
set total 0
foreach count [dict values $counts] { incr total $count }
set summary [open $reports/threshold.txt w]
dict for {kind count} $counts {
    puts $summary [format "%-6s %7d  %5.1f%%" $kind $count [expr {100.0 * $count / $total}]]
}
puts $summary [format "%-6s %7d" total $total]
close $summary
puts [read [open $reports/threshold.txt]]

save_stage detail_place

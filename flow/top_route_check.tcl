# ------------------------------------------------------------------
# top_route_check.tcl
# Global route and static drop estimate of the placed top
# ------------------------------------------------------------------

source flow/library.tcl
source flow/top_reports.tcl
open_stage detail_place

set block   [ord::get_db_block]
set reports $build/route_check
file mkdir $reports

# ==================================================================
# Global route
# ==================================================================

# Congestion is reported, not repaired, and the layout is not saved
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_clock_slack $reports/clock_slack.txt
report_wire_length -summary -global_route > $reports/wire_length.txt

set clean [check_routability -report_file $reports/crowded.rpt]
set summary [open $reports/routability.txt w]
puts $summary "routes clean: [expr {$clean ? "yes" : "no"}]"
close $summary

# ==================================================================
# Static drop
# ==================================================================

# SRAMs at their planned power. Each partition takes the power that
# its placed view gives with default activity, so the figure is an
# estimate until the partition has its own routed figure.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $route_check(macro_power) $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $route_check(macro_power) $master]
    }
}

set power_file [open $route_check(partition_power)]
set partition_power ""
foreach line [split [read $power_file] \n] {
    if {[lindex $line 0] eq "Total"} { set partition_power [lindex $line 4] }
}
close $power_file
if {![string is double -strict $partition_power]} {
    error "no total power in $route_check(partition_power)"
}
foreach name $floorplan(partitions) {
    set_pdnsim_inst_power -inst $name -power $partition_power
}

report_power > $reports/power.txt

# Fed at the M7 straps, which stand for the block pins
set supply $route_check(supply)
set summary [open $reports/ir_drop.txt w]
puts $summary [format "%-5s %9s %8s %8s  %s" net drop_mv drop_pct limit worst_pin]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/$net.voltage.csv
    set csv [open $reports/$net.voltage.csv]
    gets $csv
    set worst 0.0
    set where ""
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst/$pin"
        }
    }
    close $csv
    set percent [expr {100.0 * $worst / $supply}]
    puts $summary [format "%-5s %9.2f %8.2f %8.1f  %s" $net [expr {1000 * $worst}] $percent \
        $grid(ir_limit_pct) $where]
}
puts $summary "partition power $partition_power W each, SRAMs as planned, slow corner"
close $summary

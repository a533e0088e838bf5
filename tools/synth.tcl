# ------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis script for both levels
# ------------------------------------------------------------------

# gatesyn tools/synth.tcl -top T -out DIR -sdc FILE [-threads N]
#     [-parameter NAME=VALUE] [-blackbox MODULE] -- SOURCES

set options [dict create -threads 8 -parameter {} -blackbox {}]
while {[llength $argv] && [lindex $argv 0] ne "--"} {
    set argv [lassign $argv name value]
    if {$name in {-parameter -blackbox}} {
        dict lappend options $name $value
    } else {
        dict set options $name $value
    }
}
set sources [lrange $argv 1 end]
set top     [dict get $options -top]
set out_dir [dict get $options -out]

set_thread_count [dict get $options -threads]

# ==================================================================
# Libraries
# ==================================================================

# Slow corner, with LVT, RVT and SLVT mixed. RVT comes first, so that
# its units and its tie and port buffer cells are the defaults.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# SRAMs last, typical corner only, for the top and its units
if {$top ne "mcs_chan"} {
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeregfile_128x64.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# ==================================================================
# Cells
# ==================================================================

# Flip-flops are swapped for SDFH after the floorplan, so only DFFHQN
# may be mapped: DFFHQx4, the asynchronous set-reset flop and the
# latches have no scan twin. Scan cells and clock gates stay out of
# mapping; the clock gates that the RTL instantiates are kept.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQx4* DFFASRH* DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ==================================================================
# Design
# ==================================================================

# Registers keep their names and polarity, as the equivalence check
# and the scan swap pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set read_options [list -top $top]
foreach parameter [dict get $options -parameter] {
    lappend read_options -parameter $parameter
}
foreach module [dict get $options -blackbox] {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Always-enabled clock gates would go without this
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ==================================================================
# Synthesis
# ==================================================================

# The stages guide the equivalence check and leave the netlist as it is
file delete -force $out_dir/stages
synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/synth.v

report_results             > $out_dir/synth_results.txt
report_cell_usage -flat    > $out_dir/synth_cells.txt
report_estimate            > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

# Threshold mix, counted over the standard cells
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        default        { dict incr counts other }
    }
}
set total 0
foreach count [dict values $counts] { incr total $count }
set report [open $out_dir/synth_threshold.txt w]
dict for {kind count} $counts {
    puts $report [format "%-6s %7d  %5.1f%%" $kind $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %7d" total $total]
close $report

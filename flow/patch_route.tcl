# ------------------------------------------------------------------
# patch_route.tcl
# Incremental routing of the nets the patch touched
# ------------------------------------------------------------------

set corners {slow fast}
source flow/patch_library.tcl
source flow/settings/$level.tcl
source flow/settings/${level}_eco.tcl
source flow/modes.tcl

read_db $build/place.odb
read_modes

set block [ord::get_db_block]
set reports $build/route
file mkdir $reports

# ==================================================================
# Touched nets
# ==================================================================

set file [open $build/netlist/touched_nets.txt]
set names [lsearch -all -inline -not [split [read $file] \n] {}]
close $file

# New and changed nets lose their wires, so that the router takes the
# new guides. Clock leaves keep theirs and gain only the new sinks.
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
dict for {layer adjustment} $global_route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set cleared 0
set kept 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "touched net $name is not in the layout"
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "touched net $name has no global route"
    }
    if {$patch(keep_clock_wires) && [$net getSigType] eq "CLOCK"} {
        incr kept
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
global_route -end_incremental
puts "Route: [llength $names] touched nets, $cleared cleared, $kept clock nets kept"

# ==================================================================
# Detailed route
# ==================================================================

estimate_parasitics -global_routing
detailed_route -output_drc $reports/drc.rpt \
    -bottom_routing_layer $detail_route(bottom_layer) \
    -top_routing_layer $detail_route(top_layer) \
    -verbose 1

# ==================================================================
# Checks and reports
# ==================================================================

check_antennas -report_file $reports/antenna.txt
set faults [check_wiring]
if {$faults} {
    error "$faults wiring faults after routing"
}

# Saved ahead of extraction, as in the 1.1 routing stage
write_db $build/route.odb
write_def $build/route.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage route

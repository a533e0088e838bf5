# ------------------------------------------------------------------
# handoff_manifest.tcl
# Manifest of the hand-off views, one line a file
# ------------------------------------------------------------------

# Arguments: hand-off folder, then the commit and run of the routed
# layouts and those of the hand-off views. A view that is missing fails
# the manifest.

lassign $argv handoff layout_commit layout_run handoff_commit handoff_run

set processes {SS slow TT typical FF fast}
set sram_note "estimate, SRAM arcs from typical-only Liberty"

# ==================================================================
# Views
# ==================================================================

# Each entry: file, view, corner, mode, commit, run, note
set views {}
foreach level {mcs_chan mcs_top} {
    set folder $handoff/$level
    set sram [expr {$level eq "mcs_top"}]

    lappend views [list $folder/$level.gds "GDS with fill" all - $layout_commit $layout_run \
        [expr {$sram ? "SRAM cells empty" : "-"}]]
    lappend views [list $folder/$level.v "netlist with scan" all - $layout_commit $layout_run "no taps or fill"]
    lappend views [list $folder/${level}_power.v "netlist with supply pins" all - $layout_commit $layout_run "no taps or fill"]
    lappend views [list $folder/$level.lef "LEF abstract" all - $handoff_commit $handoff_run "-"]
    foreach {process corner} $processes {
        lappend views [list $folder/${level}_$process.lib "Liberty" $process func $handoff_commit $handoff_run \
            [expr {$sram ? $sram_note : "-"}]]
        lappend views [list $folder/${level}_$process.spef "SPEF" $process - $handoff_commit $handoff_run \
            "one rule set for every corner"]
        foreach mode {func shift} {
            lappend views [list $folder/${level}_${mode}_$process.sdc "SDC at the pins" $process $mode \
                $handoff_commit $handoff_run "-"]
        }
    }
}

# ==================================================================
# Manifest
# ==================================================================

set missing {}
set rows {}
foreach view $views {
    lassign $view file kind corner mode commit run note
    if {![file isfile $file]} {
        lappend missing $file
        continue
    }
    set digest [string range [lindex [exec sha256sum $file] 0] 0 15]
    lappend rows [format "%-22s %-25s %-6s %-5s %-17s %-5s %-16s %s" \
        [file tail $file] $kind $corner $mode $commit $run $digest $note]
}
if {[llength $missing]} {
    puts "FAIL  handoff_manifest: [llength $missing] views missing, first [lindex $missing 0]"
    exit 1
}

set manifest [open $handoff/manifest.txt w]
puts $manifest "Velan-MCS hand-off views"
puts $manifest ""
puts $manifest [format "%-22s %-25s %-6s %-5s %-17s %-5s %-16s %s" \
    file view corner mode commit run sha256 note]
puts $manifest [join $rows \n]
close $manifest
puts "PASS  handoff_manifest: [llength $rows] views listed in $handoff/manifest.txt"

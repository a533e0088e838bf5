# ------------------------------------------------------------------
# utilization.tcl
# Core utilization of one level's layout
# ------------------------------------------------------------------

# LEVEL, STAGE (start or final) and DEF come from the environment, and
# CHAN_LEF can replace the partition's abstract that the top reads.
# The start is the layout that enters global placement. Only the
# partition's start is judged. The final figures and the top's start
# are reported, because the specification gives no figure for them.

set level $env(LEVEL)
set stage $env(STAGE)
set def_file $env(DEF)

# The specification's start figure, and half a point for its rounding
set start_target     58.0
set start_tolerance 0.5

# ==================================================================
# Measure
# ==================================================================

# Standard-cell area over the core area that macros and partitions
# leave free. Tap and fill cells are left out, as in the flow's stage
# reports.
proc utilization {def_file} {
    global env level
    if {![file isfile $def_file]} { error "missing file $def_file" }
    set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {$level eq "mcs_top"} {
        read_lef $lef_dir/fakeram_256x128.lef
        read_lef $lef_dir/fakeregfile_128x64.lef
        read_lef [expr {[info exists env(CHAN_LEF)] ? $env(CHAN_LEF) : "build/mcs_chan/views/mcs_chan.lef"}]
    }
    read_def $def_file

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set cell_area 0.0
    set blocked 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set blocked [expr {$blocked + $area}]
        } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]
                  && ![string match DECAP* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    if {$cells == 0} { error "no standard cells in $def_file" }
    set free [expr {$core_area - $blocked}]
    return [list [expr {100.0 * $cell_area / $free}] $cells $cell_area $free]
}

# ==================================================================
# Judge
# ==================================================================

if {[catch {
    lassign [utilization $def_file] measured cells cell_area free
} message]} {
    puts "FAIL  utilization $level $stage: $message"
    exit 1
}

set figures [format "%.1f%%, %d cells, %.1f um2 of %.1f um2 free core, %s" \
    $measured $cells $cell_area $free $def_file]
if {$level eq "mcs_chan" && $stage eq "start"} {
    set met [expr {abs($measured - $start_target) <= $start_tolerance}]
    puts [format "%s  utilization %s %s: %s (start %.0f%% +/- %.1f)" \
        [expr {$met ? "PASS" : "FAIL"}] $level $stage $figures $start_target $start_tolerance]
    exit [expr {$met ? 0 : 1}]
}
puts "PASS  utilization $level $stage: $figures, reported only"
exit 0

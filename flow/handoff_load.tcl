# ------------------------------------------------------------------
# handoff_load.tcl
# Hand-off views loaded as chip integration would
# ------------------------------------------------------------------

# LEVEL, CORNER (slow, typical or fast), MODE (func or shift), CHECK
# and HANDOFF (the hand-off folder of both levels) come from the
# environment. CHECK is "model", the block's abstract and timing model
# under a wrapper with the pin constraints, or "netlist", the level's
# netlist with its parasitics and pin constraints on the views of what
# it instantiates. Each session writes a record of what it read.
# LAYOUT_DEF can name another routed DEF for the outline.

set level   $env(LEVEL)
set corner  $env(CORNER)
set mode    $env(MODE)
set check   $env(CHECK)
set handoff $env(HANDOFF)
set process [dict get {slow SS typical TT fast FF} $corner]
set views   $handoff/$level
set record_file $handoff/load/${level}_${check}_${mode}_$process.txt
file mkdir [file dirname $record_file]

set platform $env(FLOW_HOME)/platforms/asap7
set read_files {}
set findings {}

proc read_view {command path} {
    global read_files
    if {![file isfile $path]} { error "missing view $path" }
    $command $path
    lappend read_files [format "%-14s %12d  %s" $command [file size $path] $path]
}

# Fails the load with the message and its detail, or records it
proc expect {condition message {detail ""}} {
    global findings
    if {![uplevel 1 [list expr $condition]]} { error [string trim "$message $detail"] }
    lappend findings "ok: $message"
}

if {[catch {

# ==================================================================
# Physical views
# ==================================================================

read_view read_lef $platform/lef/asap7_tech_1x_201209.lef
if {$check eq "netlist"} {
    foreach vt {R L SL} {
        read_view read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {$level eq "mcs_top"} {
        read_view read_lef $platform/lef/fakeram_256x128.lef
        read_view read_lef build/mcs_top/fakeregfile_128x64.lef
        read_view read_lef $handoff/mcs_chan/mcs_chan.lef
    }
} else {
    read_view read_lef $views/$level.lef
}

# ==================================================================
# Timing views
# ==================================================================

# The kit's cells also give the constraints their driving cells
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_view read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_view read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_view read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_view read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_view read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
if {$check eq "model"} {
    read_view read_liberty $views/${level}_$process.lib
} elseif {$level eq "mcs_top"} {
    read_view read_liberty $lib_dir/fakeram_256x128.lib
    read_view read_liberty $lib_dir/fakeregfile_128x64.lib
    read_view read_liberty $handoff/mcs_chan/mcs_chan_$process.lib
}

# ==================================================================
# Abstract against timing model
# ==================================================================

if {$check eq "model"} {
    set master [[ord::get_db] findMaster $level]
    expect {$master ne "NULL"} "the abstract holds macro $level"
    set width  [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]

    # Outline from the routed layout's DEF
    set die_width ""
    set def [open [expr {[info exists env(LAYOUT_DEF)] ? $env(LAYOUT_DEF) : "build/$level/final.def"}]]
    while {[gets $def line] >= 0} {
        if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_width die_height]} break
    }
    close $def
    expect {$die_width ne ""} "the routed layout gives its outline"
    expect {abs($width * 1000 - $die_width) < 1 && abs($height * 1000 - $die_height) < 1} \
        "the abstract is $width x $height um, the layout's outline"

    set lef_pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set signal [$mterm getSigType]
        if {$signal eq "POWER" || $signal eq "GROUND"} {
            lappend supplies [$mterm getName]
            continue
        }
        set direction [string tolower [$mterm getIoType]]
        dict set lef_pins [$mterm getName] $direction
    }
    expect {[lsort $supplies] eq {VDD VSS}} "the abstract has supply pins VDD and VSS"
    set obstructions {}
    foreach box [$master getObstructions] {
        lappend obstructions [[$box getTechLayer] getName]
    }
    expect {[llength [lsort -unique $obstructions]] > 0} \
        "the abstract blocks layers [join [lsort -unique $obstructions] {, }]"

    set lib_pins {}
    foreach pin [get_lib_pins */$level/*] {
        dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
    set only_lef {}
    set turned {}
    foreach name [dict keys $lef_pins] {
        if {![dict exists $lib_pins $name]} {
            lappend only_lef $name
        } elseif {[dict get $lef_pins $name] ne [dict get $lib_pins $name]} {
            lappend turned $name
        }
    }
    set only_lib {}
    foreach name [dict keys $lib_pins] {
        if {![dict exists $lef_pins $name]} { lappend only_lib $name }
    }
    expect {![llength $only_lef] && ![llength $only_lib]} \
        "abstract and timing model have the same [dict size $lef_pins] pins" \
        "(abstract only: [lrange $only_lef 0 3], model only: [lrange $only_lib 0 3])"
    expect {![llength $turned]} "every pin has one direction in both views" "(not so: [lrange $turned 0 3])"

    # Wrapper that places the block as the chip would, ports by name
    set buses {}
    foreach name [dict keys $lef_pins] {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            dict set buses $name {}
        }
    }
    set wrapper_file $handoff/load/${level}_wrapper.v
    set wrapper [open $wrapper_file w]
    puts $wrapper "module ${level}_placed ([join [dict keys $buses] {, }]);"
    foreach base [dict keys $buses] {
        set bits [dict get $buses $base]
        if {[llength $bits]} {
            set direction [dict get $lef_pins "$base\[[lindex $bits 0]\]"]
            set high [tcl::mathfunc::max {*}$bits]
            set low  [tcl::mathfunc::min {*}$bits]
            puts $wrapper "  $direction \[$high:$low\] $base;"
        } else {
            puts $wrapper "  [dict get $lef_pins $base] $base;"
        }
    }
    set connections [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }]
    puts $wrapper "  $level u_block ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_view read_verilog $wrapper_file
    link_design ${level}_placed
} else {
    read_view read_verilog $views/$level.v
    link_design $level
}

# ==================================================================
# Constraints and parasitics
# ==================================================================

read_view read_sdc $views/${level}_${mode}_$process.sdc
set clocks [lmap clock [all_clocks] { get_name $clock }]
expect {[llength $clocks] > 0} "[llength $clocks] clocks: [join [lrange $clocks 0 5] {, }]"

if {$check eq "netlist"} {
    read_view read_spef $views/${level}_$process.spef
    source scripts/read_routed.tcl
    set missing [unannotated_loaded_drivers]
    expect {![llength $missing]} "every loaded net has parasitics" "(not: [lrange $missing 0 2])"
}

# ==================================================================
# Timing
# ==================================================================

# Worst slack over every path group
proc worst_slack {delay} {
    set worst 1e30
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    return $worst
}
set setup [worst_slack max]
set hold  [worst_slack min]
expect {abs($setup) < 1e6 && abs($hold) < 1e6} \
    [format "timed: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
report_checks -path_delay min_max -format end -group_path_count 5 > [file rootname $record_file].checks

} message]} {
    set verdict "FAIL  handoff_load $level $check $mode $process: $message"
} else {
    set verdict "PASS  handoff_load $level $check $mode $process: [llength $read_files] files read"
}

# ==================================================================
# Record
# ==================================================================

set record [open $record_file w]
puts $record "Load of the $level hand-off views ($check, $mode, $process)"
puts $record ""
puts $record "Read:"
puts $record [join $read_files \n]
puts $record ""
puts $record "Not read in this session:"
foreach path [lsort [glob -nocomplain -type f $views/*]] {
    if {[string first $path [join $read_files \n]] < 0} {
        puts $record "  $path"
    }
}
puts $record ""
puts $record "Found:"
puts $record [join $findings \n]
puts $record ""
puts $record $verdict
close $record
puts $verdict
exit [expr {[string match PASS* $verdict] ? 0 : 1}]

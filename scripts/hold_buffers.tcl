# ------------------------------------------------------------------
# hold_buffers.tcl
# Top hold buffers by chain end and binding scene
# ------------------------------------------------------------------

# Reads STAGE (default finish) of the top with the flow's four scenes
# and writes REPORTS/hold_buffers.txt. A hold buffer is a cell whose
# name starts with "hold". A chain is a tree of hold buffers behind one
# driver that is not a hold buffer; it is classed by the pins that it
# ends on, and by the scene in which those pins have the least hold
# slack, which is the scene that the repair served.

set corners {slow fast}
source flow/library.tcl
source flow/top_modes.tcl

set stage   [expr {[info exists env(STAGE)] ? $env(STAGE) : "finish"}]
set reports [expr {[info exists env(REPORTS)] ? $env(REPORTS) : "$build/hold_buffers"}]
file mkdir $reports

if {$stage in {detail_route eco finish}} {
    open_top_stage $stage {extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing}
} elseif {$stage eq "global_route"} {
    open_top_stage $stage {estimate_parasitics -global_routing}
} else {
    open_top_stage $stage {estimate_parasitics -placement}
}

set block [ord::get_db_block]

# ==================================================================
# Chains
# ==================================================================

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Pin class of a load that is not a hold buffer
proc sink_class {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {$master eq "mcs_chan"} { return partition_pin }
    if {[string match fake* $master]} { return sram_pin }
    if {[string match SDF* $master]} {
        return [expr {$pin eq "SI" ? "scan_input" : "register_data"}]
    }
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        return register_data
    }
    if {[string match ICG* $master]} { return clock_gate_enable }
    return logic
}

set heads {}
set buffers 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr buffers
    set net [input_net $inst]
    set driver_hold 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} { set driver_hold 1 }
        }
    }
    if {!$driver_hold} { lappend heads $inst }
}

# ==================================================================
# Class and scene of every chain
# ==================================================================

set scenes {func_fast func_slow shift_fast shift_slow}
set by_class [dict create]
set by_scene [dict create]
set lengths  [dict create]
set detail [open $reports/hold_chains.txt w]
puts $detail [format "%-28s %-20s %6s %6s %-12s %9s  %s" head class buffers depth scene slack_ps sink]

foreach head $heads {
    set members 0
    set depth 0
    set sinks {}
    set front [list [list $head 1]]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry inst level
        incr members
        set depth [expr {max($depth, $level)}]
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_hold [$iterm getInst]]} {
                lappend front [list [$iterm getInst] [expr {$level + 1}]]
            } else {
                lappend sinks [list [sink_class $iterm] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        foreach bterm [$net getBTerms] {
            set name [$bterm getName]
            if {[regexp {^(cmd|clk_fwd)} $name]} {
                lappend sinks [list command_output $name]
            } else {
                lappend sinks [list other_output $name]
            }
        }
    }

    # The chain's class is that of its first sink of the most telling
    # kind: ports and partition pins ahead of registers and logic
    set class none
    set sink ""
    foreach kind {command_output other_output partition_pin sram_pin scan_input register_data clock_gate_enable logic} {
        foreach entry $sinks {
            if {[lindex $entry 0] eq $kind} {
                set class $kind
                set sink [lindex $entry 1]
                break
            }
        }
        if {$class ne "none"} break
    }

    set worst_scene -
    set worst_slack 1e9
    if {$sink ne ""} {
        set object [expr {[string match *_output $class] ? [get_ports $sink] : [get_pins $sink]}]
        foreach scene $scenes {
            set paths [find_timing_paths -to $object -path_delay min -scenes [list $scene] \
                -group_path_count 1 -endpoint_path_count 1]
            foreach path $paths {
                set slack [get_property $path slack]
                if {$slack < $worst_slack} {
                    set worst_slack $slack
                    set worst_scene $scene
                }
            }
        }
    }

    dict incr by_class $class $members
    dict incr by_scene "$class $worst_scene" $members
    dict lappend lengths $class $members
    puts $detail [format "%-28s %-20s %6d %6d %-12s %9.1f  %s" [$head getName] $class $members $depth \
        $worst_scene [expr {$worst_slack == 1e9 ? 0 : $worst_slack}] $sink]
}
close $detail

# ==================================================================
# Summary
# ==================================================================

set out [open $reports/hold_buffers.txt w]
puts $out "stage $stage: $buffers hold buffers in [llength $heads] chains"
puts $out ""
puts $out [format "%-20s %8s %8s %8s %8s" class buffers chains longest mean]
dict for {class count} $by_class {
    set chain_lengths [dict get $lengths $class]
    set chains [llength $chain_lengths]
    puts $out [format "%-20s %8d %8d %8d %8.1f" $class $count $chains \
        [tcl::mathfunc::max {*}$chain_lengths] [expr {double($count) / $chains}]]
}
puts $out ""
puts $out [format "%-20s %-12s %8s" class scene buffers]
foreach key [lsort [dict keys $by_scene]] {
    lassign $key class scene
    puts $out [format "%-20s %-12s %8d" $class $scene [dict get $by_scene $key]]
}
close $out
puts [exec cat $reports/hold_buffers.txt]

# ------------------------------------------------------------------
# read_routed.tcl
# Routed netlists and parasitics read for timing checks
# ------------------------------------------------------------------

# Shared by the lane-window and flat-timing scripts. Paths can be
# replaced from the environment (TOP_NETLIST, TOP_SPEF, CHAN_NETLIST,
# CHAN_SPEF, CHECK_SDC), which the bad-input cases use.

set partitions {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7}

proc setting {name default} {
    global env
    if {[info exists env($name)] && $env($name) ne ""} { return $env($name) }
    return $default
}

proc require_file {path} {
    if {![file isfile $path]} { error "missing file $path" }
    return $path
}

# ==================================================================
# Timing views of one corner
# ==================================================================

proc read_corner_libraries {corner with_macros} {
    global env
    set process [dict get {slow SS fast FF typical TT} $corner]
    set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        read_liberty [require_file $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz]
        read_liberty [require_file $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz]
        read_liberty [require_file $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz]
        read_liberty [require_file $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz]
        read_liberty [require_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib]
    }
    # The SRAMs have a typical view only, used at every corner
    if {$with_macros} {
        read_liberty [require_file $lib_dir/fakeram_256x128.lib]
        read_liberty [require_file $lib_dir/fakeregfile_128x64.lib]
    }
}

# ==================================================================
# Netlists and parasitics
# ==================================================================

# The partition is read as its own routed netlist in every placement,
# so the top is timed flat, and each copy gets the partition's SPEF
# under its instance path.
proc read_level {level corner} {
    set chan_netlist [require_file [setting CHAN_NETLIST build/mcs_chan/final.v]]
    set chan_spef    [require_file [setting CHAN_SPEF build/mcs_chan/final.spef]]
    if {$level eq "mcs_top"} {
        set top_netlist [require_file [setting TOP_NETLIST build/mcs_top/final.v]]
        set top_spef    [require_file [setting TOP_SPEF build/mcs_top/final.spef]]
    }

    read_corner_libraries $corner [expr {$level eq "mcs_top"}]
    read_verilog $chan_netlist
    if {$level eq "mcs_top"} {
        read_verilog $top_netlist
    }
    link_design $level
    return [expr {$level eq "mcs_top" ? [list $top_spef $chan_spef] : [list $chan_spef]}]
}

proc read_parasitics {level files} {
    global partitions
    if {$level eq "mcs_top"} {
        lassign $files top_spef chan_spef
        read_spef $top_spef
        foreach instance $partitions {
            read_spef -path $instance $chan_spef
        }
    } else {
        read_spef [lindex $files 0]
    }
}

# Constraints of one mode as the flow reads them after the tree
proc read_mode {level mode} {
    set ::clock_tree_built 1
    read_sdc [require_file [setting CHECK_SDC constraints/${level}_${mode}.sdc]]
    set_propagated_clock [all_clocks]
}

# Drivers that carry no parasitics although their net has a load.
# Spare outputs, such as an adder's unused carry, have no wire.
proc unannotated_loaded_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_pins -quiet $name]
        if {$driver eq ""} { set driver [get_ports $name] }
        set net [get_nets -of_objects $driver]
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        if {$loads > 0} { lappend missing $name }
    }
    return $missing
}

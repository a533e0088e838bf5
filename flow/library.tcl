# ------------------------------------------------------------------
# library.tcl
# Kit views and the level's settings for every stage
# ------------------------------------------------------------------

set level      $env(LEVEL)
set build      build/$level
set platform   $env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef

# ==================================================================
# Physical views
# ==================================================================

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "mcs_top"} {
    read_lef $lef_dir/fakeram_256x128.lef
    # Run-time copy whose supply bars clear the pins (flow/top_regfile_lef.py)
    read_lef build/mcs_top/fakeregfile_128x64.lef
    read_lef build/mcs_chan/views/mcs_chan.lef
}

# ==================================================================
# Timing views by corner
# ==================================================================

# A stage may set corners before it sources this file; the default
# is the slow corner alone
if {![info exists corners]} {
    set corners {slow}
}
set corner_process {slow SS fast FF typical TT}

if {[llength $corners] > 1} {
    define_corners {*}$corners
}

foreach corner $corners {
    set process [dict get $corner_process $corner]
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    if {$level eq "mcs_top"} {
        read_liberty {*}$scene $lib_dir/fakeram_256x128.lib
        read_liberty {*}$scene $lib_dir/fakeregfile_128x64.lib
        read_liberty {*}$scene build/mcs_chan/views/mcs_chan_${corner}.lib
    }
}

source flow/settings/$level.tcl

# ==================================================================
# Stage helpers
# ==================================================================

# Opens the previous stage's database with the functional constraints
proc open_stage {stage} {
    global build level platform
    read_db $build/$stage.odb
    read_sdc constraints/${level}_func.sdc
    source $platform/setRC.tcl
    # The kit's clock wire is too resistive; the tree is routed on M5.
    set_wire_rc -clock -layer M5
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# ------------------------------------------------------------------
# patch_library.tcl
# Kit and partition views for the ECO's own stages
# ------------------------------------------------------------------

# The ECO reads the release 1.1 layout of its level from the start
# folder and writes only to the level's ECO folder, or to the folder
# in ECO_DIR (the partition's run with the empty patch). The top binds
# the ECO partition's views, which keep the cell name mcs_chan.
set level      $env(LEVEL)
set start      build/$level
set build      build/${level}_eco
if {[info exists env(ECO_DIR)]} {
    set build $env(ECO_DIR)
}
set partition  build/mcs_chan_eco/views
if {[info exists env(PARTITION_VIEWS)]} {
    set partition $env(PARTITION_VIEWS)
}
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
    read_lef build/mcs_top/fakeregfile_128x64.lef
    read_lef $partition/mcs_chan.lef
}

# ==================================================================
# Timing views by corner
# ==================================================================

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
        read_liberty {*}$scene $partition/mcs_chan_${corner}.lib
    }
}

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
    read_lef $lef_dir/fakeregfile_128x64.lef
    read_lef build/mcs_chan/mcs_chan.lef
}

# ==================================================================
# Timing views, slow corner
# ==================================================================

foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {$level eq "mcs_top"} {
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeregfile_128x64.lib
    read_liberty build/mcs_chan/mcs_chan_ss.lib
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

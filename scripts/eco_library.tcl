# ------------------------------------------------------------------
# eco_library.tcl
# Kit and partition views for sessions on the ECO layouts
# ------------------------------------------------------------------

# Sets up what flow/library.tcl sets up for a report session, with the
# level's folder and the partition's views taken from the environment:
# LEVEL (mcs_chan or mcs_top, the cell name), LEVEL_DIR (the level's
# layout folder) and CHAN_DIR (the partition folder whose views the
# top reads). Stage helpers are left out, so that no stage can run on
# an ECO folder through this file.

set level      $env(LEVEL)
set build      $env(LEVEL_DIR)
set chan_dir   [expr {[info exists env(CHAN_DIR)] ? $env(CHAN_DIR) : "build/mcs_chan"}]
set platform   $env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef

foreach path [list $build $chan_dir/views] {
    if {![file isdirectory $path]} { error "missing folder $path" }
}

# ==================================================================
# Physical views
# ==================================================================

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "mcs_top"} {
    read_lef $lef_dir/fakeram_256x128.lef
    # The 1.1 top's run-time copy, which the ECO top keeps
    read_lef build/mcs_top/fakeregfile_128x64.lef
    read_lef $chan_dir/views/mcs_chan.lef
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
        read_liberty {*}$scene $chan_dir/views/mcs_chan_${corner}.lib
    }
}

source flow/settings/$level.tcl

# The top's tree report balances to this partition's own insertion
if {$level eq "mcs_top"} {
    set clock_tree(partition_report) $chan_dir/finish/clock_clk_ch_%s.txt
}

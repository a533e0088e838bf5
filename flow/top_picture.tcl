# ------------------------------------------------------------------
# top_picture.tcl
# Layout picture of a top stage from its DEF
# ------------------------------------------------------------------

set platform $env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef build/mcs_top/fakeregfile_128x64.lef
read_lef build/mcs_chan/views/mcs_chan.lef

read_def $env(PICTURE_DEF)

# Supply wiring, pins and fill are taken out of this session's copy of
# the layout, because they would cover the cells and signal wires
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

save_image -width $env(PICTURE_WIDTH) $env(PICTURE_PNG)

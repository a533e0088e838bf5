# ------------------------------------------------------------------
# picture.tcl
# Layout picture of the final partition
# ------------------------------------------------------------------

set level    $env(LEVEL)
set platform $env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def build/$level/final.def

# Supply straps and fill are taken out of this session's copy, so that
# the cells and signal wires show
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

save_image -width 1600 build/$level/final.png

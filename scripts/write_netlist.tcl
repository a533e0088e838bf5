# ------------------------------------------------------------------
# write_netlist.tcl
# Netlist of a layout stage for the equivalence check
# ------------------------------------------------------------------

# LEVEL, STAGE and NETLIST come from the environment. The scan outputs
# are taken off, because the RTL ties them low and the check compares
# the functional mode alone.

read_db build/$env(LEVEL)/$env(STAGE).odb

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $env(NETLIST)

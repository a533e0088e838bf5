# ------------------------------------------------------------------
# mcs_top_func_flat.sdc
# Functional constraints for flat timing of the hierarchy
# ------------------------------------------------------------------

source constraints/mcs_top_func.sdc

# ==================================================================
# Crossings inside the partitions
# ==================================================================

# Flat timing reads every partition's own cells, so the copies of
# configuration and counters between each clk_ch<i> and clk_ring are
# seen here. They carry the bound of the partition's own constraints.
foreach i $lanes {
    bound_crossing clk_ring clk_ch$i 1666
    bound_crossing clk_ch$i clk_ring 1666
}

# ------------------------------------------------------------------
# mcs_top_rtl.toml
# Partition by its RTL ports alone, for early runs
# ------------------------------------------------------------------

[[macro]]
name = "mcs_chan"

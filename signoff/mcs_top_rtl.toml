# ------------------------------------------------------------------
# mcs_top_rtl.toml
# Partition by its RTL ports alone, for early runs
# ------------------------------------------------------------------

[[macro]]
name = "mcs_chan"

# The kit's model of this register file has the wrong ports
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

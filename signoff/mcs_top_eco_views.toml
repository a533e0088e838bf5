# ------------------------------------------------------------------
# mcs_top_eco_views.toml
# Built views of the ECO partition for the top
# ------------------------------------------------------------------

[[macro]]
name = "mcs_chan"
lef  = "build/mcs_chan_eco/views/mcs_chan.lef"
gds  = "build/mcs_chan_eco/final.gds"
lib  = { slow = "build/mcs_chan_eco/views/mcs_chan_slow.lib", typical = "build/mcs_chan_eco/views/mcs_chan_typical.lib", fast = "build/mcs_chan_eco/views/mcs_chan_fast.lib" }

# The kit's model of this register file has the wrong ports, and the
# layout reads a copy of its LEF with the supply bars set back from the
# pins, which the router could not otherwise reach
[[macro]]
name  = "fakeregfile_128x64"
lef   = "build/mcs_top/fakeregfile_128x64.lef"
model = ["tb/macros/fakeregfile_128x64.sv"]

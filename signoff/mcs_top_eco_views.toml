# ------------------------------------------------------------------
# mcs_top_eco_views.toml
# Built views of the release partition for the top
# ------------------------------------------------------------------

[[macro]]
name = "mcs_chan"
lef  = "build/release_1_3/mcs_chan/views/mcs_chan.lef"
gds  = "build/release_1_3/mcs_chan/final.gds"
lib  = { slow = "build/release_1_3/mcs_chan/views/mcs_chan_slow.lib", typical = "build/release_1_3/mcs_chan/views/mcs_chan_typical.lib", fast = "build/release_1_3/mcs_chan/views/mcs_chan_fast.lib" }

# The kit's model of this register file has the wrong ports, and the
# layout reads a copy of its LEF with the supply bars set back from the
# pins, which the router could not otherwise reach
[[macro]]
name  = "fakeregfile_128x64"
lef   = "build/release_1_3/mcs_top/fakeregfile_128x64.lef"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------
# mcs_top_views.toml
# Built views of the partition for the top
# ------------------------------------------------------------------

[[macro]]
name = "mcs_chan"
lef  = "build/mcs_chan/views/mcs_chan.lef"
gds  = "build/mcs_chan/final.gds"
lib  = { slow = "build/mcs_chan/views/mcs_chan_slow.lib", typical = "build/mcs_chan/views/mcs_chan_typical.lib", fast = "build/mcs_chan/views/mcs_chan_fast.lib" }

# ------------------------------------------------------------------
# mcs_top_units.sdc
# Clocks for synthesizing the top's units one at a time
# ------------------------------------------------------------------

# A unit has some of these clock ports and never all of them, so each
# clock is made only where its port exists.
foreach {port period} {clk_core 1176 clk 1176 clk_chan 1666 clk_ring 10000} {
    if {[llength [get_ports -quiet $port]]} {
        create_clock -name $port -period $period [get_ports $port]
    }
}

# ------------------------------------------------------------------
# mcs_chan_eco.tcl
# Settings of the partition ECO by stage
# ------------------------------------------------------------------

# Sourced after flow/settings/mcs_chan.tcl, whose cells, scan rules,
# layers and closure margins the ECO keeps.

# ==================================================================
# Netlist patch
# ==================================================================

# Prefix of the copied gates, their nets and the cells that the
# ECO's repairs add, so that the frozen check can name them
set patch(prefix)        eco_

# ==================================================================
# Placement window
# ==================================================================

# Box in um, x0 y0 x1 y1, around the ring node, the count copies and
# the credit counter at the north edge. Fill is removed only inside it,
# so it holds every new cell. The command flip-flops lie at the south
# edge, 113 um away.
set patch(window)        {4.05 115.02 30.0 124.74}

# ==================================================================
# Routing
# ==================================================================

# Wires of the nets that the patch touched are removed and routed anew,
# but for clock nets, whose sound wires the router keeps and extends
# to the new sinks.
set patch(keep_clock_wires) 1

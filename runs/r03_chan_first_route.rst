.. ------------------------------------------------------------------
.. r03_chan_first_route.rst
.. Partition from placement to GDS and views
.. ------------------------------------------------------------------

===================================
R03: first routed partition
===================================

The partition was rebuilt from synthesis with 32 entries and taken
through the clock tree, routing, the ECO stage, fill, GDS and views.

At 32 entries the core became narrower and the lane region was cut to
34.5 um at the core's east edge, so legalization stopped with
DPL-0036 on a lane flip-flop. The region now slides west and keeps its
full 38 um.

Before repair in shift mode, hold missed by up to 88 ps, because the
``clk_ring`` to ``clk_ch`` paths become one clock under ``scan_clk``.
Repair now covers both modes at both corners, with margins of 20 ps
for setup and 12 ps for hold.

The lane window was measured with a trial script at the slow corner.
The command bits spread over 51 ps and the ``clk_fwd`` rise came 747 ps
after the window's centre, which misses both targets. Each command
bit's output inverter became INVx3 and the delay cell in the
``clk_fwd`` path HB4xp67, which gave the figures below.

==========  ===========  ====================  ==========
Corner      Window (ps)  clk_fwd after centre  Target
==========  ===========  ====================  ==========
slow        33           810 ps                50 ps, 833 +/- 60 ps
fast        15           826 ps                50 ps, 833 +/- 60 ps
==========  ===========  ====================  ==========

The slack by stage is given below, in ps.

==================  ==========  =========  =========  ======
Stage               Setup SS    Hold SS    Hold FF    Cells
==================  ==========  =========  =========  ======
clock tree          +86.6       +30.9      +12.0      25,124
global route        +65.1       +31.9      +12.2      25,540
detailed route      +74.9       +32.1      +11.7      25,540
ECO (329 buffers)   +74.7       +32.1      +12.6      25,869
==================  ==========  =========  =========  ======

Global routing ended with no overflow, and detailed routing with no
violation. The ``clk_ch`` tree measured 209.6 ps of insertion and 15.1
ps of skew at the slow corner, 126.7 ps and 14.4 ps at the fast
corner. Utilization is 62.8%, with 3.7% LVT and 0.2% SLVT cells.

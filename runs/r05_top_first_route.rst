.. ------------------------------------------------------------------
.. r05_top_first_route.rst
.. First routed top level
.. ------------------------------------------------------------------

===========================
R05: first routed top level
===========================

The top was taken from placement through scan stitching, the clock
trees, routing, the ECO stage, fill and the GDS merge, on the top RTL
of commit c0ef576 and the partition's views of R03.

Four problems decided the shape of the top's back end.

- Placement repair had buffered ``scan_clk`` like a data net, so its
  roots differed by about 1 ns in shift mode. Shift hold missed by
  1,059 ps and hold repair stopped at 9,929 buffers. ``scan_clk`` now
  gets its own tree, built with the multiplexers switched to it.
- The router found no access to the SRAM pins (DRT-0073), because the
  macros lay off the 0.048 um M4 track grid. They are now snapped to
  it.
- The register file's LEF puts its M4 supply bars 0.024 um from its
  pins, which left 1,287 router violations at those pins whatever halo
  was tried. The layout reads a run-time copy of the LEF with the bars
  starting 0.100 um from the pins, which gave no violation.
- Hold repair inserted about 14,850 buffers, most of them in chains
  into the SRAM write pins, whose Liberty asks for 50 ps of hold.
  Clocking the SRAMs two tree levels earlier made hold worse (-236 ps
  before repair) and was dropped.

The timing after each stage is given below, in ps.

==================  =============  ========  ========  =================
Stage               clk_core SS    Hold SS   Hold FF   Shift hold SS/FF
==================  =============  ========  ========  =================
clock tree          +8.6           +24       +10       +24 / +10
global route        +8.3           +27       +8.9      +11 / +8.9
detailed route      +2.2           +13.7     +9.4      -23.9 / +0.9
ECO, finish         +10.0          +13.7     +10.6     -23.9 / +0.9
==================  =============  ========  ========  =================

One path missed setup by 2.2 ns at every stage. It was the scan hop from
a ``clk_ch4`` flip-flop to a ``clk_ch5`` one through a lockup latch,
which the constraints related to no clock. The same miss stopped hold
repair on the ``scan_in[2]`` and ``scan_in[3]`` paths in shift mode. The
fix was in the constraints. The top's scan ports now take the clocks of
the flip-flops that the stitch puts at each chain's ends, and each hop
between two roots is bounded like a crossing.

Global routing left 3 tracks of overflow on 3 gcell edges that still
had free tracks, and detailed routing ended with no violation.

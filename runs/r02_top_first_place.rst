.. ------------------------------------------------------------------
.. r02_top_first_place.rst
.. First top placement and a trial clk_core tree
.. ------------------------------------------------------------------

========================================================
R02: first placement of the top and trial clk_core tree
========================================================

The top was synthesized with the partition as a black box and placed
around the partition's abstract from its placed database. A trial
``clk_core`` tree was built off the main path to test the floorplan's
clock reach (DR-6).

The floorplan came to a die of 597.9 x 249.2 um (2.399:1), channels of
11.66 um, an intake area of 80.35 um, a south strip of 15.12 um and a
slice band of 98.0 um. The top's own cells cover 9.3% of its rows.

Synthesis gave 34,099 cells of the top's own, with 8,942 registers,
against the plan's 12,000. Most of them sit in the eight slices (about
3,900 cells each). The figure is listed as open in the README.

Placed timing with ideal clocks at the slow corner is given below.

=========  ========  ==================================================
Clock      WNS (ps)  Worst path
=========  ========  ==================================================
clk_core   -2.7      slice 7 to slice 4, one endpoint
clk_ch0    -39.7     ``scan_en`` into partition 0
clk_ch3    -36.1     ``scan_en`` into partition 3
=========  ========  ==================================================

The ``scan_en`` misses come from the partition view's 900 ps setup on
``scan_en`` against the top's 1,176 ps bound. They are a budget
question between the levels, not a path to fix in the RTL.

The trial tree, built from SLVT buffers with the SRAM clock pins taken
off and hung on the nearest register leaf afterwards, gave the figures
below at the slow corner.

===========================  =============  ======
Figure                       Measured       Target
===========================  =============  ======
clk_core insertion, mean     295.9 ps       none
clk_core insertion, maximum  320.2 ps       350 ps
clk_core skew                28.9 ps        80 ps
SRAM clock pins              327 to 348 ps  none
===========================  =============  ======

An earlier trial with RVT buffers reached 610 ps of insertion, so the
tree is built from SLVT cells. The floorplan's clock reach holds.

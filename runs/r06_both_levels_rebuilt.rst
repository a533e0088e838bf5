.. ------------------------------------------------------------------
.. r06_both_levels_rebuilt.rst
.. Both levels rebuilt on the fixed RTL and constraints
.. ------------------------------------------------------------------

===============================================
R06: both levels rebuilt from RTL to GDS
===============================================

Both levels were rebuilt with ``make chan top`` at commit 93903a9,
which carries the RTL fixes found by the bench (hold count, sync word,
ring framing, charge queue and scrub rules) and the top's new scan
constraints. The partition took 4 minutes and the top 9 minutes at 8
threads.

The scan constraints of R05 cleared the top's setup miss and its shift
hold misses. The final figures from the flow's own timing after
extraction are given below.

==========  ========  ========  ========  =========  =========  ======
Level       Setup SS  Hold SS   Hold FF   Shift SS   Shift FF   Cells
==========  ========  ========  ========  =========  =========  ======
mcs_chan    +74.9     +37.1     +12.5     +37.1      +12.5      26,177
mcs_top     +40.3     +36.0     +11.9     +36.0      +11.9      59,740
==========  ========  ========  ========  =========  =========  ======

The shift columns give hold slack, and shift setup had over 600 ps. The
partition uses 5.5% LVT and 0.8% SLVT cells, the top 9.4% LVT and 6.3%
SLVT. Both levels routed with no router violation.

The project's clock report gave the clock trees below at the slow
corner.

==========  ============  ===========  ========  =================
Clock       Insertion     Maximum      Skew      Target
==========  ============  ===========  ========  =================
clk_ch      201.0 mean    210.5        17.6      350 and 80, from
            (partition)                          the partition pin
clk_core    272.3 mean    302.3        47.4      350 and 80
clk_ring    291.6 mean    292.9        2.9       none
==========  ============  ===========  ========  =================

At the fast corner ``clk_ch`` measured 118.9 ps mean, 128.7 ps maximum
and 16.5 ps of skew, and ``clk_core`` 172.0 ps, 197.1 ps and 36.2 ps.
The slices' ``clk_ch<i>`` registers sit 14 to 59 ps before the
partition's at the slow corner, and within 33 ps at the fast one.

The project's lane-window check passed on all eight placements. The
window was 24.9 to 25.6 ps with ``clk_fwd`` 823 to 832 ps after its
centre at the slow corner, and 10.5 to 10.7 ps with 830 to 836 ps at
the fast corner.

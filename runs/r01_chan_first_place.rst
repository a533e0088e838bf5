.. ------------------------------------------------------------------
.. r01_chan_first_place.rst
.. First synthesis and placement of the partition
.. ------------------------------------------------------------------

=====================================
R01: first placement of the partition
=====================================

The partition was synthesized from its first complete RTL with 48
batch-table entries and placed at 58% utilization. The run was made to
size the partition and to find long paths before the clock tree.

Synthesis at the slow corner gave more cells than the plan allows for.
A quick count at three depths, with the same libraries, gave the
figures below.

===========  =======  =========
Depth        Cells    Registers
===========  =======  =========
32           25,520   5,564
48           31,916   6,948
64           38,092   8,245
===========  =======  =========

The table and its per-bank search take most of the cells, so the depth
moves the size directly. The plan asks for the depth within 32 to 64
that comes nearest 24,000 cells, which is 32. ``BATCH_DEPTH`` was set
to 32 in the RTL's default, and synthesis no longer overrides it.

Placement at 48 entries met timing with ideal clocks, as below.

=======  =========  =====  =============================================
Clock    WNS (ps)   TNS    Worst path
=======  =========  =====  =============================================
clk_ch   +117.0     0      ``u_vtime.position[1]`` to ``bound_finish[7]``
clk_fwd  +372.9     0      ``u_lane.cmd_valid`` to ``cmd_valid``
=======  =========  =====  =============================================

The 50 command flip-flops and the ``clk_fwd`` cells sat in their fenced
two-row region at the lane pins. No RTL change for timing was needed.

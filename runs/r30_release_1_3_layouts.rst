.. ------------------------------------------------------------------
.. r30_release_1_3_layouts.rst
.. Release 1.3 laid out again in the release tree
.. ------------------------------------------------------------------

=================================================
R30: release 1.3 laid out again by the 1.1 flow
=================================================

1. Why a new run
================

The four mends of release 1.3 took the partition's synthesis from
22,739 to 24,730 cells, about 1,260 of them in the least-pending tree
of the VT module. The ECO flow of release 1.2 copies changed cones into
the placed 1.1 database with every start cell locked, within a window
at the north edge, and a change of that size spreads over the scan,
the table and the VT logic. Both levels were therefore laid out again
by the 1.1 flow, with its settings and floorplans, in a release tree
(``build/release_1_3``) that holds the patched sources in place of
``rtl``, ``tb`` and ``model``. The top's own change, a reset
synchronizer and eight rewired resets, needs its layout again as well.

2. Trial on the 1.2 sources
===========================

The release tree first ran on the sources of release 1.2, to see the
flow and the new partition's timing before the mends came in. Release
1.1 was rebuilt beside it with R21's digests (20 of 20).

==========================  ===========  ===========  ==================
Figure                      1.1 (R20)    1.2 sources  1.3 sources
==========================  ===========  ===========  ==================
Partition setup, func SS    +62.2 ps     +66.0 ps     +38.4 ps
Partition hold, FF          +12.7 ps     +13.1 ps     +12.9 ps, shift +12.0
Partition cells, placed     26,315       26,262       29,001
Partition utilization       --           63.5%        68.1%
Partition LEF               --           1.1's        1.1's
Top setup, func SS          +71.8 ps     +89.8 ps     +91.0 ps
Top hold, func FF           +9.2 ps      +11.4 ps     +11.3 ps
Top placed cells            44,278       43,796       43,442
Top cell area               6,907.0 um2  6,888.4 um2  6,892.2 um2
==========================  ===========  ===========  ==================

Both levels closed on the first run, with no overflow after repair and
no router violation. The partition's LEF, written by the 1.1 views
script, equals release 1.1's byte for byte (``make eco-lef``), so the
top's floorplan and the partition pins hold.

.. code-block:: text

   PASS  lef_equal: build/release_1_3/mcs_chan/views/mcs_chan.lef equals build/mcs_chan/views/mcs_chan.lef, 35892 bytes
   [INFO DRT-0199]   Number of violations = 0.

The partition's worst setup path at SS is a clock-domain copy of
``hold_cycles`` under its maximum delay. The new VT path that synthesis
put near the period closes with margin after placement.

3. Quick sign-off checks
========================

``signoff run --only frozen,crossings`` ran on both release layouts.
Both pass, so the top's frozen check, which refused release 1.2's
start because its layout was the 1.1 layout itself, now judges, and
the ``tool:`` row is removed from ``signoff/pending``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 82 s
   PASS  crossings    10 of 10 items passed, 99 s
   PASS  crossings    14 of 14 items passed, 255 s
   PASS  frozen       4 of 4 items passed, 323 s

4. Hold buffers of the top
==========================

``scripts/hold_buffers.tcl`` on the release top counts 2,735 hold
buffers in 1,201 chains, against 3,320 in release 1.1 and the 1.1
target of 1,500. Of them, 1,998 serve shift-mode hold on register data
at FF. None is between a partition's command or ``clk_fwd`` pin and the
top's pin. The row ``top_hold_buffers`` stays open with the new figure.

5. Benches
==========

``make sim-eco`` passed 49 of 49 runs on the patched sources with the
three bound checks, and ``make sim-eco-fault`` saw all five bad cases
fail their runs. The first ``sim-eco`` failed ``reset_ring`` of the
partition bench: the 1.2 checker expected the first read after a ring
reset to carry a fresh count, and the copies now restart after it. The
bench was changed to the interface's new rule (zero allowed within 8
ring cycles of the end of the reset, and a second read 9 cycles after
must meet the age rule). The latest zero answer seen was 4 ring cycles
after the end. A copy that ignores requests for 10 ring cycles after
its reset fails the run.

The workload run's steady figure on the 1.3 RTL, each seed a run of
its own, is given below.

====  ========  ========  ========  =====
Seed  Window 0  Window 1  Window 2  Worst
====  ========  ========  ========  =====
1     1,570     1,611     1,963     1,570
2     1,074     1,894     1,279     1,074
3     1,872     1,528     1,863     1,528
4     1,501     1,269     1,218     1,218
====  ========  ========  ========  =====

6. Not run
==========

The whole sign-off ran in R31, from a clean checkout. The top bench's
``reset_ring`` with the skewed synchronizer model fails on release 1.2
and 1.3 alike, because a three-cycle draw of the top's ring reset
synchronizer drops the bench's first frame whole, as *Velan-MCS
interface*, section 9.1 requires. That run is not in the run lists,
and no design fault was found behind it.

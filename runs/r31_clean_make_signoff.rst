.. ------------------------------------------------------------------
.. r31_clean_make_signoff.rst
.. Release 1.3 judged from a clean checkout
.. ------------------------------------------------------------------

===================================================
R31: make signoff from a clean checkout of 0b9c3c7
===================================================

1. Run
======

Commit 0b9c3c7 was cloned into an empty folder, with ``build`` linked
to an empty cache folder, and ``make signoff THREADS=8
SIGNOFF_THREADS=7 SIGNOFF_OPTIONS=--record`` ran there once, with
nothing built beforehand. The figures of both release configurations
moved with the new layouts, so the run wrote their rows of
``runs/signoff.csv`` in place of the ``record`` check. The steps and
their results are given below.

==============================================  ========  ================================================
Step                                            Minutes   Result
==============================================  ========  ================================================
1.1 and release 1.3, RTL to GDS, side by side   20        built
1.1 digests against R21                         0         20 of 20 equal
``mcs_chan_eco`` sign-off, -j 7                 24        SIGNOFF PASS, 28 checks, ``record`` written
``mcs_top_eco`` sign-off, -j 7, beside it       186       SIGNOFF FAIL, 28 passed, mutants failed, goals open
own checks, equivalence, bench runs             4         7 of 8, eqcheck equivalent, 49 of 49 runs
==============================================  ========  ================================================

.. code-block:: text

   PASS  frozen_digests: 20 files equal runs/r21_digests.sha256
   SIGNOFF PASS mcs_chan_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   FAIL  mutants      1 of 2 items passed, 1373 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL mcs_top_eco (not signed off): 28 passed; failed: mutants; open: goals; not applicable: antenna, rebuilt, faults, record

The release layouts of both levels equal those of R30 in the working
tree byte for byte (final databases, DEF, netlists, parasitics, LEF,
Liberty and the top's picture).

2. Figures
==========

================================  =================  ====================
Figure                            1.2 (R28)          1.3 (R31)
================================  =================  ====================
Partition setup, func SS          +65.6 ps           +71.8 ps
Partition hold, func / shift FF   +12.8 / +10.4 ps   +12.3 / +10.8 ps
Partition IR drop, VDD / VSS      0.168 / 0.167%     0.213 / 0.181%
Partition power, throughput run   2.65 mW            3.01 mW
Partition mutants, all / control  100 / 95%          96.7 / 85%
Partition ``release_per_kcycle``  1,000              990
Top setup, func / shift SS        +71.8 / +701.4 ps  +103.7 / +772.4 ps
Top hold, func / shift FF         +9.2 / +11.1 ps    +11.1 / +11.1 ps
Top IR drop, VDD / VSS            0.746 / 0.946%     0.833 / 0.560%
Top power, throughput run (est.)  104.8 mW           113.3 mW
Top ``accepted_per_kcycle``       2,000              1,570 (steady state)
Top mutants, all / control        86.7 / 80%         83.3 / 70%
Top coverage, lines / branches    99.7 / 99.4%       99.7 / 99.4%
Flat timing, setup SS / hold FF   +53.8 / +7.5 ps    +38.4 / +4.1 ps
================================  =================  ====================

3. Top mutants
==============

The top's draw caught 25 of 30 mutants over all modules (83.3%, bar
85%) and 14 of 20 in control logic (bar 70%). Three survivors are the
ones of *Velan-MCS verification*, section 8, that no port shows. Two
sit in release 1.3's new logic: the fresh flag of partition 1's
``credit_init`` copy cleared one cycle after its reset, and one node
of partition 0's least pending tree that never takes its right input.
After the run, ``single_credit`` gained lane resets placed between two
ring rises, which fail the first in the project's simulator (commit
3ff7ac3). That check failed the clean bench in the sign-off command's
Verilator build, in CI of 3ff7ac3 (``lane 5: command 9 since reset
exceeds 8 credits plus 0 returned``). Commit 022e9f2 gives each lane's reset a process of its own, and CI of
a clean clone of 022e9f2 then passed 12 of 12 steps in 900 s beside
this run's top sign-off, with the same draw at 26 of 30 (86.7%) and 14
of 20 in control logic (70%). The whole top sign-off has not run on
that bench.

4. Hand-off and lanes
=====================

``make lanes-eco`` (3 min) and ``make handoff-eco LAYOUT_RUN=R31
HANDOFF_RUN=R31`` (about 30 min) ran in the same clone while the top's
sign-off ran. All 32 lane reports passed: 28.4 to 29.3 ps at SS and
13.0 to 13.4 ps at FF at the partition pins, 29.3 to 31.3 ps and 14.8
to 15.4 ps at the top's pins, ``clk_fwd`` 808.0 to 855.3 ps after the
centre. All 18 view steps, 18 timing loads, both GDS loads and both
pin maps passed. The manifest first put the commit in the run column
and left the commit of the Liberty, SPEF and SDC rows empty, because
the release tree's make took the layout commit before ``handoff.mk``
set it. The manifest step alone ran again in the clone with
``LAYOUT_COMMIT=0b9c3c7 LAYOUT_RUN=R31 HANDOFF_COMMIT=0b9c3c7
HANDOFF_RUN=R31``, and now names 0b9c3c7 and R31 for all 32 views.
Commit 3ff7ac3 mends the order in ``flow/release.mk``.

.. code-block:: text

   PASS  handoff_manifest: 32 views listed in handoff/manifest.txt
   PASS  handoff_gds mcs_chan: 211 cells, 429783 instances in the top cell
   PASS  handoff_gds mcs_top: 472 cells, 2560379 instances in the top cell

5. After the top failed
=======================

Make stops at a failing level, so the project's checks, the
partition's equivalence and the bench runs did not run in ``make
signoff``. ``make own-checks-eco``, ``make eqcheck-chan-eco`` and
``make sim-eco THREADS=4`` then ran in the same clone. Seven of the
eight checks passed. ``utilization`` failed on the partition's start,
61.6% against the floorplan target of 58 +/- 0.5%, because release 1.3
adds about 2,000 cells in the outline of RTL freeze. The item is
listed in ``signoff/pending``.

.. code-block:: text

   FAIL  utilization mcs_chan start: 61.6%, 24835 cells, 4084.4 um2 of 6630.9 um2 free core
   PASS  flat_timing mcs_top func fast: setup WNS 438.8 ps, hold WNS 4.1 ps
   PASS  ir_total: worst rail 1.045% of the supply (limit 3%, top 0.833% of 2, partition 0.213% of 1)
   PASS  scan_shift mcs_top: 36 of 36 chains shift
   PASS  slvt_share mcs_top with 8 partitions: 7724 of 275450 cells, 2.8% (limit 28%)
   [eqcheck] Verdict: EQUIVALENT (exit 0)

6. Not run
==========

The release bars (``make release-eco``) were not run. The partition's
lane window timed alone and the SRAM clock edges were not measured
again.

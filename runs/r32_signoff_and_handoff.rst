.. ------------------------------------------------------------------
.. r32_signoff_and_handoff.rst
.. Release 1.3 judged from a clean checkout, with hand-off and lanes
.. ------------------------------------------------------------------

========================================================
R32: make signoff, hand-off and lanes at 08a05f3
========================================================

1. Run
======

Commit 08a05f3 was cloned into an empty folder, with ``build`` linked
to an empty cache folder, and ``make signoff THREADS=8
SIGNOFF_THREADS=7`` ran there once, from 21:54 to 01:02 UTC. It judged
the rows of record that R31 wrote. While the top's sign-off ran,
``make lanes-eco THREADS=8``, ``make handoff-eco THREADS=8
LAYOUT_RUN=R32 HANDOFF_RUN=R32`` and ``make eqcheck-chan-eco sim-eco
THREADS=4`` ran in the same clone.

==============================================  ========  ================================================
Step                                            Minutes   Result
==============================================  ========  ================================================
1.1 and release 1.3, RTL to GDS, side by side   35        built
1.1 digests against R21                         0         20 of 20 equal
``mcs_chan_eco`` sign-off, -j 7                 27        SIGNOFF PASS, 29 checks, ``record`` judged
``mcs_top_eco`` sign-off, -j 7, beside it       153       SIGNOFF OPEN, 30 checks passed, open: goals
own checks                                      4         6 of 8 passed, make stopped there
==============================================  ========  ================================================

.. code-block:: text

   PASS  frozen_digests: 20 files equal runs/r21_digests.sha256
   SIGNOFF PASS mcs_chan_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 2234 s
   OPEN  goals        2 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN mcs_top_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults

Of the release tree's 113 databases, DEF, netlists, parasitics, LEF,
Liberty, GDS and pictures of both levels, 111 equal R31's byte for
byte, and the two GDS files differ only in the dates of their library
and structure records. Every figure of both sign-off reports equals
R31's but the top's mutant score and the simulation times.

2. Own checks
=============

Six of the eight checks passed. ``utilization`` failed on the
partition's start, 61.6% against 58 +/- 0.5%, a listed item.
``scan_shift`` failed at both levels:

.. code-block:: text

   FAIL  scan_shift mcs_chan: stitch report newer than the netlist: build/mcs_chan/scan_chains.txt

The by-hand ``make eqcheck-chan-eco sim-eco THREADS=4`` caused it. A
thread count given on make's command line passes into the release
tree's make, and each stage's stamp holds the tool's command line, so
the partition's synthesis, floorplan, grid, scan swap, global
placement and stitch ran again at four threads at 23:27. Their outputs
equal R31's byte for byte, and those of R33's build at eight threads,
but the stitch report was then newer than
the final netlist of 21:57, which the check refuses. The layout stages
after the stitch kept their results, as their inputs' content had not
changed. The failure is no fault of the design, but it is not listed,
so this run does not meet the rule that only listed items fail. R33
ran ``make signoff`` again in a clean checkout with nothing else in it,
and was stopped before its top sign-off had finished.

3. Equivalence and bench runs
=============================

eqcheck proved the partition's stitched netlist, as rebuilt at four
threads, equivalent to the patched RTL (EQUIVALENT, exit 0).
``make sim-eco`` passed 49 of 49 runs.

4. Top mutants
==============

The top's draw caught 26 of 30 mutants over all modules (86.7%, bar
85%) and 14 of 20 in control logic (70%, bar 70%), with one set aside
by the command and one equivalent. The draw and every verdict equal
R31's but one: the fresh flag of partition 1's ``credit_init`` copy is
now caught by ``single_credit``. *Velan-MCS verification*, section 10,
lists the survivors.

5. Hand-off and lanes
=====================

All 32 lane reports passed: 28.4 to 29.3 ps at SS and 13.0 to 13.4 ps
at FF at the partition pins, 29.3 to 31.3 ps and 14.8 to 15.4 ps at
the top's pins, ``clk_fwd`` 808.0 to 855.3 ps after the centre. All 18
view steps, 18 timing loads, both GDS loads and both pin maps passed,
and the manifest names 08a05f3 and R32 for all 32 views in one pass.
The lane reports and every hand-off view but the two GDS files equal
R31's byte for byte.

.. code-block:: text

   PASS  handoff_manifest: 32 views listed in handoff/manifest.txt
   PASS  handoff_gds mcs_chan: 211 cells, 429783 instances in the top cell
   PASS  handoff_gds mcs_top: 472 cells, 2560379 instances in the top cell

6. Not run
==========

The release bars (``make release-eco``) were not run.

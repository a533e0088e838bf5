.. ------------------------------------------------------------------
.. r27_release_bars_eco.rst
.. Release bars and bad cases of release 1.2
.. ------------------------------------------------------------------

================================================
R27: release bars and bad cases of release 1.2
================================================

1. Run
======

The layouts of both ECO levels in the working tree were those of R26.
Their final databases, DEF, netlists, parasitics, LEF and Liberty
views are byte for byte R26's, and the GDS differ only in the dates
that the writer stamps. ``make chan-eco
top-eco THREADS=8`` found every stage up to date. On commit e10e3e4
the release bars then ran on both ECO configurations side by side.

======================================================  =======  ==========================================
Command                                                 Minutes  Result
======================================================  =======  ==========================================
``make release-chan-eco SIGNOFF_THREADS=6``             26       SIGNOFF PASS, 29 checks
``signoff run`` of ``mcs_top_eco``, ``-j 8 --release``  230      SIGNOFF FAIL, 30 passed, ``frozen`` failed
======================================================  =======  ==========================================

The top's run was started by hand, with ``--out
build/release/mcs_top_eco`` as the make target gives, rather than by
``make release-top-eco``, because that target's order-only prerequisite would
have run the partition's bars a second time.

2. Partition under the release bars
===================================

Every check of ``mcs_chan_eco`` passed, ``record`` included, which
judged the 19 figures that R26 wrote into ``runs/signoff.csv``. Under
the bars the mutants count by the top's bench alone: 26 of 30 in all
and 16 of 20 in control logic, against bars of 85% and 70%.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1560 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mcs_chan_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The draw is the default one of R26. Its survivors under the top's
bench alone are given below. The partition's own bench caught all but
107 in R26, so only 107 survives both benches. It is the copy-wrapper
mutant that *Velan-MCS verification*, section 9, lists, which the
count copy check of ``make sim-eco`` fails.

=========  ============================  ==============================================
Mutant     Logic                         Change
=========  ============================  ==============================================
14         return port space             one bit of the count sum stuck at 1
21         release selection             the sync hold term stuck at 0
26         bank table head               the new head value stuck at 1
29         least-finish tree, group 0    the left-valid term of one merge stuck at 1
90         bank table (control)          the bank compare of the release inverted
93         ring node (control)           the hit-cost address match stuck at 1
103        return port slots (control)   the popped-count compare inverted
107        ``u_parity_cdc`` (control)    the destination loads in every ring cycle
=========  ============================  ==============================================

3. Top under the release bars
=============================

Every check of ``mcs_top_eco`` passed under the bars but ``frozen``,
whose ``tool:`` row is open. The bars allow no open item, so the
verdict is SIGNOFF FAIL. ``record`` judged the 19 figures that R26
wrote and passed. The top's mutants were 26 of 30 and 16 of 20 in
control logic, and its coverage 99.7% of lines and 99.4% of branches,
as in R26. The eight survivors are those of the 1.1 draw that
*Velan-MCS verification*, section 8, lists with the reason for each,
and none lies in logic that release 1.2 adds.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 82 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1392 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL mcs_top_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The run took 3 h 50 min with R28's sign-off beside it, so a release
run of the top needs about four hours on this machine. Most of it is
one single-threaded timing audit at SS near the end.

4. Frozen check tried again
===========================

The top's frozen check was run alone with sign-off command 1.6d, once
with the configuration as committed and once on a scratch copy whose
start named the 1.1 top's ``final.odb``. Both refused the start, as in
R25, so the ``tool:`` row stays in ``signoff/pending``.

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 72 s
           error run: frozen.start is the final layout itself
   ERROR frozen       0 of 1 items passed, 149 s
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The scratch copy was removed after its run.

5. Bad cases
============

Each check that the project added for release 1.2 was run on its bad
input in this working tree, with every one failing as it should. The
ECO's own-check faults cover eleven checks, of which ``eco-cells``
has two bad cases (a moved start cell and too many added cells) and
``top-frozen-eco`` one (a changed top DEF).

===============================  =======  ====================================================
Target                           Seconds  Result
===============================  =======  ====================================================
``make frozen-digests-fault``    45       a byte added to the partition's DEF fails its digest
``make eco-lef-fault``           1        a moved pin fails the LEF comparison at line 34
``make own-faults-eco``          88       11 passed, 0 failed
``make sim-eco-fault``           6        all five bad cases fail their runs
``make eqcheck-chan-eco-fault``  66       ``NOT-EQUIVALENT (exit 1)`` with a trace
===============================  =======  ====================================================

.. code-block:: text

   FAIL  eco_cells: cells 148 added (limit 263), 15 removed, 0 resized, 1 moved (limit 0), ...
   FAIL  eco_cells: cells 412 added (limit 263), 15 removed, 0 resized, 0 moved (limit 0), ... too many added
   FAIL  frozen_digests mcs_top/final.def: digest c687abc2b59e7c75 differs from f80ef974646151a3
   EXPECTED  count_age_short fails workload
   EXPECTED  copy_bound_short fails miss_only
   EXPECTED  count_copy_load_always fails reset_chan
   EXPECTED  count_copy_hold_open fails reset_chan
   EXPECTED  config_copy_load_always fails miss_only
   [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)

6. Release 1.1 stages and the ECO
=================================

No stamp of a release 1.1 stage names a file of the ECO. The 29 stamps
of ``build/mcs_chan`` and ``build/mcs_top`` were searched for the ECO
folders, ``flow/patch*``, ``eco/*.patch`` and ``scripts/eco_checks.mk``
and none matched, and ``make -n chan top THREADS=8`` printed 88 lines,
none of which names them. The one 1.1 stamp with ``eco`` in it is that
of the top's own closure stage (``flow/top_eco.tcl``) of release 1.1.

7. Direct equivalence jobs
==========================

The logs of the three direct equivalence jobs from the ECO netlist to
the patched RTL, made while the ECO was built, were read again. Each
compared in reset mode with free registers and ended without an
answer, the search for a relation between the registers running out
of its share of the budget. Each log suggests that the claim might
hold with the registers that no reset sets chosen after the reset,
which is a weaker claim. A fourth job in this run took that setting,
with the inputs and hints of the second job and four threads, and
ended without an answer as well.

=====  ==============================  ==========  ==============  ============================
Job    Registers that no reset sets    Budget (s)  Gave up at (s)  Verdict
=====  ==============================  ==========  ==============  ============================
1      fixed                           300         284             ``INCONCLUSIVE (exit 2)``
2      fixed                           1,200       930             ``INCONCLUSIVE (exit 2)``
3      fixed                           900         744             ``INCONCLUSIVE (exit 2)``
4      chosen after the reset (R27)    1,200       995             ``INCONCLUSIVE (exit 2)``
=====  ==============================  ==========  ==============  ============================

The two-step proof through the patched RTL's synthesis stays the
proof of record.

8. Release 1.1's partition sign-off
===================================

``make signoff-chan THREADS=8 SIGNOFF_THREADS=6``, the partition half
of ``make signoff-1.1``, ran on the rebuilt 1.1 partition at commit
258efb1 in 26 minutes and gave SIGNOFF PASS with 28 checks, its
``record`` check judging the rows of R20.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mcs_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

9. CI
=====

``.ci/run`` ran in a clean clone of 7ab0549 with an empty HOME while
R28's top sign-off ran beside it. All 13 steps passed, but the run
took 1,486 s, over the 20-minute aim. The same steps took 1,153 s
beside R26's top sign-off, and the steps that time the partition and
the top before layout took longest here (232 s and 255 s, against 132
s and 178 s in R26).

.. code-block:: text

   PASS  ci-bench-top-eco (591 s, build/ci/ci-bench-top-eco.log)
   PASS  ci-early-chan (232 s, build/ci/ci-early-chan.log)
   PASS  ci-early-top (255 s, build/ci/ci-early-top.log)
   13 passed, 0 failed

10. Not run
===========

- The top half of ``make signoff-1.1`` (``mcs_top`` on the 1.1
  layout, about three hours) was not run after R21.
- ``make release-top-eco`` itself was not run; the same command ran
  by hand, as section 1 gives.
- The partition's bars were not drawn again with other seeds.

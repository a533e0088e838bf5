.. ------------------------------------------------------------------
.. r29_ci_lanes_and_1_1_signoff.rst
.. CI in two lanes, frozen check retried, 1.1 sign-off
.. ------------------------------------------------------------------

==================================================================
R29: CI in two lanes, the frozen check retried, and 1.1's sign-off
==================================================================

1. Rebuild on a new machine
===========================

The build folder was empty at the start of this run. ``make chan top
THREADS=8`` rebuilt release 1.1 from 9e80a68 in 26 minutes, and ``make
frozen-digests`` found all 20 databases, views and GDS equal to R21's.
``make chan-eco top-eco THREADS=8`` then built both ECO levels in 4
minutes, and the digests were equal again.

.. code-block:: text

   PASS  frozen_digests: 20 files equal runs/r21_digests.sha256

2. Frozen check of the ECO top
==============================

The top's ``frozen`` check was run alone with the sign-off command
1.6d (``--only frozen``, 75 s) on the rebuilt ECO top. It refused the
1.1 top's final DEF as its start again. A copy of the configuration in
the build folder, with the 1.1 top's ``final.odb`` as the start, ended
in an error on the database's schema. The ``tool:`` row of
``signoff/pending`` stays, and ``top-frozen-eco`` still stands in for
the check.

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 75 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   ERROR frozen       0 of 1 items passed, 182 s
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

3. CI in two lanes
==================

CI took 1,153 s in R26 and 1,486 s in R27, each beside a top sign-off,
and the landing after R28 took 1,377 s, all over the 20-minute aim.
Its 13 steps ran one after another, and the flow steps at four threads
left most of the machine idle while the sign-off source checks of the
two ECO configurations (mutants above all) waited for them.

The steps now run in two lanes side by side. One lane holds the
source checks of both ECO configurations, at 10 threads, and the
partition's bench. The other holds the partition's flow to global
placement, its stage, equivalence and floorplan checks, the early
checks of both levels at four threads, and the top's bench. Each lane
keeps its steps' order, so every step still reads what the steps
before it built. The run's summary now also counts steps that gave no
verdict, and fails on any.

``.ci/run`` ran in a clean clone of 9e80a68 with the new
``scripts/ci.mk`` (the file of c284057), with an empty HOME and no
other load but a 75-second ``frozen`` run. All 13 steps passed in
892 s. The source-check lane took the whole 892 s and the flow lane
642 s.

.. code-block:: text

   PASS  ci-early-chan (190 s, build/ci/ci-early-chan.log)
   PASS  ci-early-top (227 s, build/ci/ci-early-top.log)
   PASS  ci-bench-top-eco (659 s, build/ci/ci-bench-top-eco.log)
   PASS  ci-bench-chan-eco (226 s, build/ci/ci-bench-chan-eco.log)
   13 passed, 0 failed, 0 without a verdict, in 892 s

The top ECO's mutants took 655 s of its step's 659 s at 10 threads,
against 517 to 591 s at 14 threads in R26 and R27.

``.ci/run`` ran again in a clean clone of 1a63b61, with an empty HOME,
beside the last, single-threaded hour of section 4's top sign-off. All
13 steps passed in 842 s.

The landings and runs of CI are given below.

==============  ===================  ======================================  ======
Run             Commit               Steps and load                          Time
==============  ===================  ======================================  ======
R26             d1805b8              in order, beside a top sign-off         1,153 s
R27             7ab0549              in order, beside a top sign-off         1,486 s
landing         9e80a68              in order, on the CI machine             1,377 s
R29             9e80a68, c284057     two lanes, idle machine                 892 s
R29             1a63b61              two lanes, beside one sign-off thread   842 s
==============  ===================  ======================================  ======

A run of ``make ci`` with the floorplan check pointed at a missing
partition DEF (``CHAN=build/nothing``) failed that step and exited
with status 2, with the other lane's step passing.

.. code-block:: text

   FAIL  ci-floorplan-chan (1 s, build/ci_fault/ci-floorplan-chan.log)
   1 passed, 1 failed, 0 without a verdict, in 1 s

4. Release 1.1's sign-off
=========================

``make signoff-1.1 SIGNOFF_THREADS=14 THREADS=8`` ran on the rebuilt
1.1 layouts in the working tree at c284057, with the sign-off command
1.6d. It was the first whole run of release 1.1's sign-off since R21,
whose record does not give the command's version. Both levels gave
SIGNOFF PASS, with their ``record`` checks judging the rows of R20,
and all eight of the project's own checks passed. The partition took
15 minutes and the top 3 h 26 min, of which the single-threaded timing
audits at SS took about 52 minutes in each mode, one after the other.

.. code-block:: text

   SIGNOFF PASS mcs_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  slack        36 of 36 items passed, 3671 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  ir_total: worst rail 1.120% of the supply (limit 3%, top 0.952% of 2, partition 0.188% of 1)
   8 passed, 0 failed

The figures equal R20's and R21's.

======================  ==========  ==========
Figure                  R21         R29
======================  ==========  ==========
Partition setup, SS     +62.2 ps    +62.2 ps
Partition hold, FF      +12.7 ps    +12.7 ps
Top setup, func SS      +71.8 ps    +71.8 ps
Top hold, func FF       +9.2 ps     +9.2 ps
Top hold, shift FF      +11.1 ps    +11.1 ps
Top cell area, um^2     6,907.0     6,907.0
Top power, estimate     108.6 mW    108.6 mW
======================  ==========  ==========

5. Not run
==========

``make signoff`` of release 1.2 was not run again, because no file
that it reads changed after R28 but the text of the pending row. The
ECO configurations' sign-off, the release bars, hand-off and lanes
were not run in this run. The CI machine's own time for the two lanes
is known only after the next landing.

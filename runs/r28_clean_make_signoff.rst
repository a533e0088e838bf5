.. ------------------------------------------------------------------
.. r28_clean_make_signoff.rst
.. Release 1.2 judged from a clean checkout
.. ------------------------------------------------------------------

===================================================
R28: make signoff from a clean checkout of 258efb1
===================================================

1. Run
======

Commit 258efb1 was cloned into an empty folder, with ``build`` linked
to an empty cache folder, and ``make signoff THREADS=8
SIGNOFF_THREADS=7`` ran there once, with nothing built beforehand.
Unlike R26 it ran without ``--record``, so both ``record`` checks
judged the rows that R26 wrote. The commit differs from R26's d1805b8
in documents, in the pending row's text and in ``make signoff``
signing the partition off once. The top's sign-off ran beside R27's
release run of the top for its first two hours.

The steps and their results are given below.

==========================================  ========  ================================================
Step                                        Minutes   Result
==========================================  ========  ================================================
1.1 partition and top, RTL to GDS, views    20        built
1.1 digests against R21                     0         20 of 20 equal
ECO partition and top, views, GDS           5         built
1.1 digests against R21 again               0         20 of 20 equal
``mcs_chan_eco`` sign-off, -j 7             20        SIGNOFF PASS, 29 checks, ``record`` judged
``mcs_top_eco`` sign-off, -j 7              232       SIGNOFF OPEN, 30 passed, ``frozen`` open
own checks, equivalence, bound copy checks  4         11 of 11, both proofs, 44 runs pass
==========================================  ========  ================================================

.. code-block:: text

   PASS  frozen_digests: 20 files equal runs/r21_digests.sha256
   PASS  eco_cells: cells 148 added (limit 263), 15 removed, 0 resized, 0 moved (limit 0), 0 with a new status; fill 58 added, 578 removed, 0 moved
   PASS  patch_nets: 89 nets rerouted, 148 added, 15 removed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mcs_chan_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   OPEN  frozen       0 of 1 items passed, 84 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN mcs_top_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults
   11 passed, 0 failed
   [eqcheck] Verdict: EQUIVALENT (exit 0), both steps

The final databases, DEF, netlists, parasitics, LEF and Liberty views
of both 1.1 levels and both ECO levels, 36 files, came out byte for
byte as in R26.

2. Hand-off and lanes
=====================

``make handoff-eco LAYOUT_RUN=R28 HANDOFF_RUN=R28`` (4 min) and ``make
lanes-eco`` (1 min 30 s) ran in the same clone while the top's
sign-off ran. The manifest names 258efb1 and R28 for all 32 views, and
all 18 view steps, 18 timing loads, both GDS loads and both pin maps
passed. All 32 lane reports passed and none moved from release 1.1.

.. code-block:: text

   PASS  handoff_manifest: 32 views listed in build/handoff_eco/manifest.txt
   PASS  handoff_gds mcs_top: 457 cells, 2570664 instances in the top cell
   PASS  lane_targets: 32 lane reports of build/lanes_eco, largest window change 0.0 ps (limit 1), clk_fwd within 833 +/- 60

3. Not run
==========

The run took 4 h 38 min. The top's timing audits at SS ran single
threaded for over an hour each, beside R27's release run. The top's
setup (+71.8 ps func SS) and hold (+9.2 ps func FF), area and power
(104.8 mW) equal R26's. The empty-patch flow was not run again (R24
ran it), and the release bars ran in R27 on the same files.

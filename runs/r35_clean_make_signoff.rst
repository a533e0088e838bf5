.. ------------------------------------------------------------------
.. r35_clean_make_signoff.rst
.. Release 1.3 judged whole on the bench with three new checks
.. ------------------------------------------------------------------

====================================================================
R35: make signoff, hand-off and lanes at 07db83a
====================================================================

1. Run
======

Commit 07db83a adds three checks to the top's bench (92a2b3e) for
survivors of the top's 1.3 draw, on top of e1085bf, which R34 judged.
It was cloned into an empty folder, with ``build`` linked to an empty
cache folder, and ``make signoff THREADS=8 SIGNOFF_THREADS=7`` ran
there once, from 04:45 to 08:00 UTC, with nothing else run in that
clone until it ended. It judged the rows of record that R31 wrote, and
exited with status 2 because the listed utilization check failed. The
top's sign-off shared the machine with R34's until 07:01 UTC.

==============================================  ========  ================================================
Step                                            Minutes   Result
==============================================  ========  ================================================
1.1 and release 1.3, RTL to GDS, side by side   28        built
1.1 digests against R21                         0         20 of 20 equal
``mcs_chan_eco`` sign-off, -j 7                 16        SIGNOFF PASS, 29 checks, ``record`` judged
``mcs_top_eco`` sign-off, -j 7, beside it       163       SIGNOFF OPEN, 30 checks passed, open: goals
own checks in the release tree                  2         7 of 8 passed, ``utilization`` failed (listed)
``eqcheck-chan-eco``                            1         EQUIVALENT
``sim-eco``                                     1         49 of 49 runs passed
==============================================  ========  ================================================

.. code-block:: text

   PASS  frozen_digests: 20 files equal runs/r21_digests.sha256
   SIGNOFF PASS mcs_chan_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1357 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_accepted_per_kcycle: 1570 (at least 1900) [open: 1,570 against 1,900, ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN mcs_top_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
   FAIL  utilization mcs_chan start: 61.6%, 24835 cells, 4084.4 um2 of 6630.9 um2 free core, build/mcs_chan/scan_swap.def (start 58% +/- 0.5)
   PASS  scan_shift mcs_top: 36 of 36 chains shift, lengths 2251 2252 2251 2251 1834 ...
   7 passed, 1 failed
   signoff: own-checks-eco failed; the steps after it still run
   [eqcheck] Verdict: EQUIVALENT (exit 0)

Every failure of the run is listed in ``signoff/pending``: the top's
``accepted_per_kcycle`` goal and the partition's start utilization.
The final databases, DEF and synthesized netlists of both release
levels equal R32's and R34's byte for byte, and every figure of the two
sign-off reports equals R34's but the mutant scores of the top.

2. Mutants
==========

The draw is that of R32 to R34. The table gives the top's scores before
and after the new checks.

=======  ===========================  ===========================  =====
Draw     R34 (e1085bf)                R35 (07db83a)                Bar
=======  ===========================  ===========================  =====
all      26 of 30 (86.7%)             27 of 30 (90%)               85%
control  14 of 20 (70%)               16 of 20 (80%)               70%
=======  ===========================  ===========================  =====

The least pending tree node of partition 0 (all), the ``credit_init``
write of partition 4 and slice 3's scrub stall (control) are now
caught. Partition 0's ``miss_cost`` copy with a source hold that loads
in every cycle still survives, as do the six survivors of *Velan-MCS
verification*, section 8. One mutant was set aside by the command and
one proved equivalent. The partition's draw gave the same verdicts as
R34's, 29 of 30 and 17 of 20. The top's coverage stayed at 765 of 767
lines and 331 of 333 branches, and its twelve runs took 11.6 s of CPU.

3. Hand-off and lanes
=====================

After the run, ``make lanes-eco`` and ``make handoff-eco
LAYOUT_RUN=R35 HANDOFF_RUN=R35`` ran in the same clone. All 32 lane reports
passed, and all 18 view steps, 18 timing loads, both GDS loads and both
pin maps passed. The manifest names 07db83a and R35 for all 32 views.
The lane reports and every hand-off view but the two GDS files equal
R32's byte for byte.

.. code-block:: text

   PASS  lane_window lane7 fast: window 14.8 ps (limit 50), clk_fwd 829.2 to 840.8 ps after centre (833 +/- 60), setup 641.8 ps, hold 637.8 ps
   PASS  handoff_manifest: 32 views listed in handoff/manifest.txt
   PASS  handoff_gds mcs_top: 472 cells, 2560379 instances in the top cell

4. Not run
==========

The release bars (``make release-eco``) were not run.

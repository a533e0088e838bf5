.. ------------------------------------------------------------------
.. r34_clean_make_signoff.rst
.. Release 1.3 judged whole from a clean checkout of e1085bf
.. ------------------------------------------------------------------

====================================================================
R34: make signoff from a clean checkout of e1085bf
====================================================================

1. Run
======

Commit e1085bf makes ``make signoff`` run the project's checks, the
partition's equivalence and the bench runs each to its end, so that a
failing project check no longer stops the run before the last two.
It was cloned into an empty folder, with ``build`` linked to an empty
cache folder, and ``make signoff THREADS=8 SIGNOFF_THREADS=7`` started
there at 03:42 UTC, with nothing else run in that clone. It judged the
rows of record that R31 wrote, and ended at 07:05 UTC with exit status
2, because the listed utilization check failed.

==============================================  ========  ================================================
Step                                            Minutes   Result
==============================================  ========  ================================================
1.1 and release 1.3, RTL to GDS, side by side   27        built
1.1 digests against R21                         0         20 of 20 equal
``mcs_chan_eco`` sign-off, -j 7                 21        SIGNOFF PASS, 29 checks, ``record`` judged
``mcs_top_eco`` sign-off, -j 7, beside it       172       SIGNOFF OPEN, 30 checks passed, open: goals
own checks in the release tree                  2         7 of 8 passed, ``utilization`` failed (listed)
``eqcheck-chan-eco``                            1         EQUIVALENT
``sim-eco``                                     1         49 of 49 runs passed
==============================================  ========  ================================================

.. code-block:: text

   PASS  frozen_digests: 20 files equal runs/r21_digests.sha256
   SIGNOFF PASS mcs_chan_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN mcs_top_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
           fail bench_accepted_per_kcycle: 1570 (at least 1900) [open: 1,570 against 1,900, ...]
   FAIL  utilization mcs_chan start: 61.6%, 24835 cells, 4084.4 um2 of 6630.9 um2 free core, build/mcs_chan/scan_swap.def (start 58% +/- 0.5)
   7 passed, 1 failed
   signoff: own-checks-eco failed; the steps after it still run
   [eqcheck] Verdict: EQUIVALENT (exit 0)

Every failure of the run is listed in ``signoff/pending``: the top's
``accepted_per_kcycle`` goal (row
``mcs_top_eco:goals:bench_accepted_per_kcycle``) and the partition's
start utilization (row ``utilization``). The scan-shift check passed at
both levels. The top's figures equal R32's (setup +103.7 ps at SS, hold
+11.1 ps at FF, 113.3 mW), and its mutant draw gave the same verdict for
every mutant as R32's and R33's, 26 of 30 and 14 of 20 in control logic.

The two sign-offs shared the machine with R35 from 04:45 UTC, which is
why the top's took 172 minutes against R32's 153.

2. Not run
==========

The release bars (``make release-eco``), the hand-off views and the
lane reports were not run on e1085bf. Its final databases, DEF and
synthesized netlists of both release levels equal R32's byte for byte.

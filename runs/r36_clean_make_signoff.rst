.. ------------------------------------------------------------------
.. r36_clean_make_signoff.rst
.. Release 1.3 judged whole at the commit that mends CI's stamp race
.. ------------------------------------------------------------------

====================================================================
R36: make signoff, hand-off, lanes and CI at aa9e597
====================================================================

1. Run
======

CI failed on 01a2b91 in ``ci-bench-top-eco`` after 0 s: its make
judged the stamp of the patched sources changed, removed the copy and
could not copy into it again. CI's two lanes evaluate that stamp at
once, and both wrote the new content to one shared temporary file, so
that one make could compare the stamp with the other's half-written
copy. Forty pairs of concurrent ``make eco-source`` on a built clone
gave 15 spurious changes and 18 failed makes. Commit aa9e597 gives each
make a temporary file of its own. The same forty pairs then gave no
change and no failure, and a changed source still rewrote the stamp and
rebuilt the copy. The commit changes only the Makefile.

Commit aa9e597 was cloned into an empty folder, with ``build`` linked
to an empty cache folder, and ``make signoff THREADS=8
SIGNOFF_THREADS=7`` ran there once, from 08:42 to 11:51 UTC, with
nothing else run in that clone until it ended. It judged the rows of
record that R31 wrote, and exited with status 2 because the listed
utilization check failed. From 09:43 to 10:09 UTC a CI run at four
sign-off threads shared the machine with the top's sign-off (section
4).

==============================================  ========  ================================================
Step                                            Minutes   Result
==============================================  ========  ================================================
1.1 and release 1.3, RTL to GDS, side by side   25        built
1.1 digests against R21                         0         20 of 20 equal
``mcs_chan_eco`` sign-off, -j 7                 19        SIGNOFF PASS, 29 checks, ``record`` judged
``mcs_top_eco`` sign-off, -j 7, beside it       162       SIGNOFF OPEN, 30 checks passed, open: goals
own checks in the release tree                  1         7 of 8 passed, ``utilization`` failed (listed)
``eqcheck-chan-eco``                            1         EQUIVALENT
``sim-eco``                                     1         49 of 49 runs passed
==============================================  ========  ================================================

.. code-block:: text

   PASS  frozen_digests: 20 files equal runs/r21_digests.sha256
   SIGNOFF PASS mcs_chan_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1707 s
   OPEN  goals        2 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN mcs_top_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
   FAIL  utilization mcs_chan start: 61.6%, 24835 cells, 4084.4 um2 of 6630.9 um2 free core, build/mcs_chan/scan_swap.def (start 58% +/- 0.5)
   7 passed, 1 failed
   signoff: own-checks-eco failed; the steps after it still run
   [eqcheck] Verdict: EQUIVALENT (exit 0)

Every failure of the run is listed in ``signoff/pending``: the top's
``accepted_per_kcycle`` goal (1,570 against 1,900) and the partition's
start utilization. The final databases and DEF of both release levels
and of release 1.1 equal R35's byte for byte. Every figure of the two
sign-off reports equals R35's but the simulator's CPU time, which was
12.4 s for the partition's twelve runs and 14.5 s for the top's (R35:
10.6 s and 11.6 s), with the two sign-offs side by side.

2. Mutants
==========

The draw is that of R32 to R35, and the scores equal R35's: 27 of 30
and 16 of 20 in control logic at the top (bars 26 and 14), 29 of 30
and 17 of 20 at the partition. The top's survivors are the seven of
R35.

3. Hand-off and lanes
=====================

After the run, ``make lanes-eco`` and ``make handoff-eco
LAYOUT_RUN=R36 HANDOFF_RUN=R36`` ran in the same clone. All 32 lane
reports passed, and all 18 view steps, 18 timing loads, both GDS loads
and both pin maps passed. The manifest names aa9e597 and R36 for all 32
views. The lane reports and every hand-off view but the two GDS files
equal R35's byte for byte.

4. CI
=====

``.ci/run`` ran twice on aa9e597 in clean clones, with an empty HOME.
With ``CI_SIGNOFF_THREADS=4``, beside the top's sign-off of this run,
it passed 12 of 12 steps in 1,565 s. With its own settings and nothing
else running, it passed 12 of 12 steps in 897 s. No temporary stamp
file was left in either build folder.

5. Not run
==========

The release bars (``make release-eco``) were not run. The top's would
fail on its open goal, since they allow no open item.

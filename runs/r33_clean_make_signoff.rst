.. ------------------------------------------------------------------
.. r33_clean_make_signoff.rst
.. Release 1.3 judged again from a clean checkout, stopped unfinished
.. ------------------------------------------------------------------

====================================================================
R33: make signoff from a clean checkout of 08a05f3, stopped
====================================================================

1. Run
======

Commit 08a05f3 was cloned into an empty folder, with ``build`` linked
to an empty cache folder, and ``make signoff THREADS=8
SIGNOFF_THREADS=8`` started there at 01:07 UTC, with nothing else run
in that clone. It judged the rows of record that R31 wrote. It was
stopped at 03:24 UTC, with the top's sign-off unfinished, because the
run would have ended after the time set for landing. Its top sign-off
was then in one single-threaded timing session (the slow corner's
functional timing), which had run for 29 minutes.

==============================================  ========  ================================================
Step                                            Minutes   Result
==============================================  ========  ================================================
1.1 and release 1.3, RTL to GDS, side by side   22        built
1.1 digests against R21                         0         20 of 20 equal
``mcs_chan_eco`` sign-off, -j 8                 23        SIGNOFF PASS, 29 checks, ``record`` judged
``mcs_top_eco`` sign-off, -j 8, beside it       115       stopped; 20 checks passed, none failed
own checks                                      --        not reached
==============================================  ========  ================================================

.. code-block:: text

   PASS  frozen_digests: 20 files equal runs/r21_digests.sha256
   SIGNOFF PASS mcs_chan_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's checks that had passed are lock, size, structure, bench,
design, coverage, equiv, placement, rtl, gatesim, frozen, mutants, lvs,
crossings, power, drc, electrical, parasitics, slack and corners. Its
mutant draw gave the same verdict for every mutant as R32's, 26 of 30
and 14 of 20 in control logic; only the run that caught some of them
differs.

2. Checks after the stop
========================

The scan-shift check, which failed in R32 on file dates, ran alone in
R33's clone after the stop, on layouts built in order:

.. code-block:: text

   PASS  scan_shift mcs_chan: 4 of 4 chains shift, lengths 1834 1834 1834 122 (2 s)
   PASS  scan_shift mcs_top: 36 of 36 chains shift, lengths 2251 2252 2251 2251 1834 ...

``make eqcheck-chan-eco sim-eco THREADS=8`` ran in a third clean
checkout of 08a05f3 while the top's sign-off ran. Its partition
synthesis and stitch, rebuilt there, equal R33's byte for byte, as do
R32's at four threads. eqcheck proved the stitched netlist equivalent
to the patched RTL (EQUIVALENT, exit 0), and ``make sim-eco`` passed 49
of 49 runs.

3. Not run
==========

The rest of the top's sign-off, the project's other checks and the
release bars (``make release-eco``) did not run in R33. No whole ``make
signoff`` of 08a05f3 has yet failed only on listed items.

.. ------------------------------------------------------------------
.. r21_clean_make_signoff.rst
.. Release 1.1 rebuilt and signed off from a clean checkout
.. ------------------------------------------------------------------

===================================================
R21: make signoff from a clean checkout of acf7f72
===================================================

1. Run
======

Commit acf7f72 was cloned into an empty folder, with ``build`` linked to
an empty cache folder, and ``make signoff SIGNOFF_THREADS=14`` ran there
once (2 h 11 min), with nothing built beforehand. Without ``--record``, each level's
``record`` check compared its figures with the committed
``runs/signoff.csv``.

====================================  ========  ==============
Step                                  Minutes   Result
====================================  ========  ==============
``mcs_chan`` synthesis to GDS, views  2         built
``mcs_chan`` sign-off, -j 14          8         SIGNOFF PASS
``mcs_top`` synthesis to GDS, views   8         built
``mcs_top`` sign-off, -j 14           111       SIGNOFF PASS
Own checks                            3         8 of 8 passed
====================================  ========  ==============

.. code-block:: text

   SIGNOFF PASS mcs_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The final DEF of both levels and the top's picture came out byte for
byte as those of R19's run E and R20, with the same 3,320 hold buffers,
so committed files alone rebuild the layouts that R20 signed off.

2. Hand-off and lanes
=====================

``make handoff LAYOUT_RUN=R21 HANDOFF_RUN=R21`` and ``make lanes`` ran
in the same clone at 4 threads while the top's sign-off ran. The
manifest names acf7f72 and R21 for all 32 views, and all 18 view
steps, 18 timing loads, both GDS loads and both pin maps passed. All
32 lane reports passed, the sixteen at the top's own pins among them:
29.5 to 31.1 ps at SS and 14.4 to 15.4 ps at FF, with ``clk_fwd`` 805.9
to 839.7 ps after the window's centre. The fault runs failed their bad
inputs as expected, the new late-bit case at the top's pins included.

.. code-block:: text

   PASS  lane_window lane3 slow: window 31.1 ps (limit 50), clk_fwd 805.9 to 830.1 ps after centre (833 +/- 60), setup 610.4 ps, hold 640.3 ps
   FAIL  lane_window lane3 slow: window 128.4 ps (limit 50), clk_fwd 757.3 to 781.5 ps after centre (833 +/- 60), setup 513.1 ps, hold 640.3 ps, missed window, clk_fwd
   FAIL  handoff_load mcs_chan model func SS: abstract and timing model have the same 220 pins (abstract only: , model only: cmd_valid)

3. Not run
==========

The release bars (``make release``) were not run on release 1.1, and
no LVS beyond the sign-off command's own trace.

.. ------------------------------------------------------------------
.. r17_clean_make_signoff.rst
.. Both levels signed off from one clean checkout
.. ------------------------------------------------------------------

==================================================
R17: make signoff from a clean checkout of f6098a1
==================================================

1. Run
======

Commit f6098a1 was cloned into an empty folder, with ``build`` linked to
an empty cache folder, and ``make signoff SIGNOFF_THREADS=14`` ran there
once, with nothing built beforehand. It synthesized and laid out the
partition, signed it off, laid out the top on the partition's new
views, signed the top off and ran the project's own checks. The run
took 1 h 44 min on 15 cores and ended with exit status 0.

====================================  ========  ==============
Step                                  Minutes   Result
====================================  ========  ==============
``mcs_chan`` synthesis to GDS, views  1.5       built
``mcs_chan`` sign-off, -j 14          6.5       SIGNOFF PASS
``mcs_top`` synthesis to GDS, views   7         built
``mcs_top`` sign-off, -j 14           86        SIGNOFF PASS
Own checks                            3         8 of 8 passed
====================================  ========  ==============

The last lines of the two sign-off logs read:

.. code-block:: text

   SIGNOFF PASS mcs_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs had ``--record``, and ``runs/signoff.csv`` came out
byte for byte as committed, so every recorded figure equals those of
R15 (partition) and R16 (top). The top's picture also equals
``doc/layout.png``. The layouts that R15 and R16 signed off were built
from the same inputs in a working tree, and this run shows that
committed files alone rebuild them.

2. Figures
==========

The sign-off figures of both levels are given below. Slack is the worst
of both modes.

==============================  ================  ================
Figure                          mcs_chan          mcs_top
==============================  ================  ================
Setup slack, SS                 +62.2 ps          +19.3 ps
Hold slack, FF                  +12.7 ps          +11.6 ps
Hold slack, SS                  +25.3 ps          +28.6 ps
Clock slew, TT                  31.5 ps           28.7 ps
Static IR drop, VDD / VSS       0.188% / 0.168%   1.016% / 0.966%
Synthesized cells               22,782            35,725
Timed endpoints                 28,302            52,605
Power                           2.83 mW           135.94 mW
==============================  ================  ================

The top's worst setup path in sign-off runs from
``u_slice0.stage4_thread[7]`` to ``u_slice7.request[14]`` at SS in
functional mode. Figures that touch the SRAMs are estimates, because
their Liberty is typical only.

The flow's own figures at the finish stage follow, one mode at one
corner on the flow's parasitics.

====================  ==========  ==========
Figure                mcs_chan    mcs_top
====================  ==========  ==========
Setup, SS, func       +53.8 ps    +7.2 ps
Hold, FF, func        +12.8 ps    +11.9 ps
Hold, FF, shift       +12.8 ps    +11.9 ps
Placed cells          26,315      51,945
Hold buffers          --          7,063
Cell area             4,217.5     7,591.6 um^2
Overflow after GRT    1 track     2 tracks
Route violations      0           0
====================  ==========  ==========

3. Own checks
=============

The project's own checks ran last in the same ``make signoff`` and
all eight passed.

.. code-block:: text

   PASS  flat_timing mcs_top func slow: setup WNS 7.2 ps, hold WNS 25.7 ps
   PASS  flat_timing mcs_top func fast: setup WNS 409.1 ps, hold WNS 11.9 ps
   PASS  flat_timing mcs_top shift fast: setup WNS 869.6 ps, hold WNS 7.9 ps
   PASS  lane_window u_chan3 slow: window 29.2 ps (limit 50), clk_fwd 820.7 to 842.8 ps after centre (833 +/- 60)
   PASS  slvt_share mcs_top with 8 partitions: 5853 of 262465 cells, 2.2% (limit 28%)
   PASS  cell_count mcs_top: 35719 cells without buffers and ties (35725 in all), plan 36000, limit 45000
   PASS  scan_shift mcs_top: 36 of 36 chains shift
   PASS  ir_total: worst rail 1.204% of the supply (limit 3%, top 1.016% of 2, partition 0.188% of 1)

The four-state runs on the RTL, synthesized and final netlists and the
utilization report passed as well.

4. Hand-off
===========

``make handoff LAYOUT_RUN=R17 HANDOFF_RUN=R17`` and ``make lanes`` then
ran in the same clone on these layouts, in under 3 minutes at 4
threads. The manifest lists 32 views, each naming commit f6098a1 and
run R17. All 18 view steps, 18 timing loads, both GDS loads and both
pin maps passed. The GDS loads read 407,573 instances in the
partition's top cell and 2,581,533 in the top's.

The sixteen lane-window reports of ``make lanes`` are summarized below,
one line each, with the back end's setup and hold margins after its
30 ps route. Every report holds its limits.

===========  ======  ========  ==================  ========  ========  ======
Placement    Corner  Window    clk_fwd after       Setup     Hold      Result
                     (ps)      centre (ps)         (ps)      (ps)
===========  ======  ========  ==================  ========  ========  ======
u_chan0      SS      28.5      826.1 to 848.2      631.9     623.5     held
u_chan1      SS      28.5      826.2 to 848.3      631.9     623.5     held
u_chan2      SS      28.6      822.7 to 844.8      628.4     626.9     held
u_chan3      SS      29.2      820.7 to 842.8      626.1     628.6     held
u_chan4      SS      29.1      820.9 to 843.1      626.4     628.4     held
u_chan5      SS      28.5      822.2 to 844.3      628.0     627.5     held
u_chan6      SS      28.5      832.4 to 854.6      638.2     617.2     held
u_chan7      SS      28.5      827.5 to 849.6      633.3     622.2     held
u_chan0      FF      12.6      829.9 to 840.3      643.7     639.5     held
u_chan1      FF      12.5      830.1 to 840.4      643.8     639.4     held
u_chan2      FF      12.6      828.8 to 839.1      642.4     640.6     held
u_chan3      FF      13.0      828.4 to 838.7      641.9     640.8     held
u_chan4      FF      12.8      828.4 to 838.7      642.0     640.9     held
u_chan5      FF      12.7      828.8 to 839.1      642.5     640.6     held
u_chan6      FF      12.5      834.1 to 844.5      647.9     635.3     held
u_chan7      FF      12.6      831.1 to 841.4      644.8     638.3     held
===========  ======  ========  ==================  ========  ========  ======

The fault runs of both scripts then ran in the same clone. A copy of
the partition's abstract with one pin taken out failed its load, and a
partition netlist with one command bit made late failed the lane
window on all eight placements, as each fault run expects.

.. code-block:: text

   FAIL  handoff_load mcs_chan model func SS: abstract and timing model have the same 220 pins (abstract only: , model only: cmd_valid)
   FAIL  lane_window u_chan3 slow: window 111.2 ps (limit 50), ..., missed window

5. Release bars
===============

Both levels were then judged again with the sign-off command's release
bars, ``signoff run signoff/NAME.toml -j 14 --release --out
build/release/NAME``, on the same layouts, one level at a time.
Under these bars the partition's own bench no longer counts for
mutants and coverage, and no open item may stand.

Both passed. The extra check in each is ``record``, which compares the
figures with ``runs/signoff.csv`` (19 of 19 within their bounds at both
levels).

.. code-block:: text

   SIGNOFF PASS mcs_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==========  =======  ======================  =======================  ==============
Level       Minutes  Mutants, all            Mutants, control         Lines, branches
==========  =======  ======================  =======================  ==============
mcs_chan    8        27 of 30 (90%)          16 of 20 (80%)           100%, 100%
mcs_top     70       26 of 30 (86.7%)        16 of 20 (80%)           99.7%, 99.4%
==========  =======  ======================  =======================  ==============

Without its own bench, the partition's mutant score falls from 30 of 30
to 27 of 30 and its control score from 19 of 20 to 16 of 20, both
above the bars of 85% and 70%. Every other figure equals that of the
``make signoff`` run.

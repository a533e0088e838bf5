.. ------------------------------------------------------------------
.. release.rst
.. Release notes of Velan-MCS 1.0
.. ------------------------------------------------------------------

=========================
Velan-MCS release notes
=========================

1. Release 1.0
==============

Release 1.0 of Velan-MCS is the top level ``mcs_top`` with eight
placements of the hardened partition ``mcs_chan``, in ASAP7, laid out
to GDS with the hand-off views that chip integration takes. It rests on
commit f6098a1. One ``make signoff`` from a clean checkout of that
commit (run R17) rebuilt both levels from committed files, signed each
off and ran the project's own checks, and ``make handoff`` and
``make lanes`` then ran in the same checkout. Commits after f6098a1
change only documents and run records.

The verdicts of the two levels are given below. The release runs are
the sign-off command with its release bars (``--release``) on the same
layouts, in which the partition's own bench no longer counts for
mutants and coverage and no open item may stand.

==========  ===========================  ===========================  =====
Level       ``make signoff``             With release bars            Run
==========  ===========================  ===========================  =====
mcs_chan    SIGNOFF PASS, 27 checks      SIGNOFF PASS, 28 checks      R17
mcs_top     SIGNOFF PASS, 29 checks      SIGNOFF PASS, 30 checks      R17
==========  ===========================  ===========================  =====

All eight of the project's own checks passed in the same run, among
them flat timing of the hierarchy in both modes and corners, the lane
window with OCV on all eight placements, the IR sum of both levels
(1.204% against 3%) and the scan shift simulation through all 36
chains. The main figures are given below.

=================================  =========================  ==================
Figure                             Measured                   Limit
=================================  =========================  ==================
Top setup, SS, func                +19.3 ps                   >= 0
Top hold, FF, both modes           +11.6 ps                   >= 0
Partition setup, SS, func          +62.2 ps                   >= 0
Partition hold, FF                 +12.7 ps                   >= 0
Flat hold, FF, shift               +7.9 ps                    >= 0
Clock slew, TT                     28.7 ps top, 31.5 ps       60 ps
                                   partition
IR drop, sum of both levels        1.204%                     3%
Lane window, worst of eight        29.2 ps SS, 13.0 ps FF     50 ps
=================================  =========================  ==================

2. Hand-off
===========

``make handoff`` writes the views below for each level into
``build/handoff`` and lists each in ``manifest.txt`` with its corner,
mode, commit, run and digest. In R17 the manifest names commit f6098a1
and run R17 for all 32 views. Each view was loaded once as integration
would load it, and every load passed.

=============================  =======================  ===================================
View                           Corners and modes        Note
=============================  =======================  ===================================
GDS with fill                  all                      the top's SRAM cells are empty
Netlist with scan              all                      no tap or fill cells
Netlist with supply pins       all                      for LVS
LEF abstract                   all                      pins, obstructions by layer, supply pins
Liberty                        SS, TT, FF, func         the top's models are estimates, because
                                                        the SRAMs have typical-only Liberty
SPEF                           SS, TT, FF               one rule set for every corner
SDC at the pins                SS, TT, FF, func, shift  budgets moved to the pins
=============================  =======================  ===================================

``make lanes`` writes one lane-window report for each of the eight
placements at SS and FF. The worst window is 29.2 ps at SS (``u_chan3``)
and 13.0 ps at FF against 50 ps, and ``clk_fwd`` lies 820.7 to 854.6 ps
after the window's centre at SS and 828.4 to 844.5 ps at FF (833 +/- 60
ps). *Velan-MCS integration notes* gives the pin map, clocks, resets,
scan, power and placement rules.

3. Open items
=============

``signoff/pending`` is empty. The items below stay open, each with its
figure.

* The top's setup margin of +19.3 ps at SS is thin. Its worst path in
  sign-off runs from slice 0's pipeline through the dispatch logic into
  a request register of slice 7.
* Four of the top's 30 mutants survive, at the bar of 85%. Each is a
  change that no port shows (*Velan-MCS verification*, section 8).
  Under the release bars the partition's mutants are judged on the
  top's bench alone, which catches 27 of 30 (90%) and 16 of 20 in
  control logic.
* Review case 1 is covered by the message model alone, whose normal run
  takes close to the 300-second limit of ``make model``.
* The partition's checker allows 14 ``clk_ring`` cycles for a register
  copy, where *Velan-MCS interface* gives 12.

4. Not run
==========

The following was not run for this release.

* LVS of the power netlists in any tool other than the sign-off
  command's own check, and a shift-mode Liberty model.
* The message model's stepped crossing run, which takes about ten
  minutes and stands outside ``make model``.
* Timing of a mirrored or rotated instance of the top.

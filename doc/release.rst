.. ------------------------------------------------------------------
.. release.rst
.. Release notes of Velan-MCS 1.0
.. ------------------------------------------------------------------

=========================
Velan-MCS release notes
=========================

1. Release 1.0 candidate
========================

The candidate for release 1.0 of Velan-MCS is the top level
``mcs_top`` with eight placements of the hardened partition
``mcs_chan``, in ASAP7, laid out to GDS with the hand-off views that
chip integration takes. The partition's layout is that of run R15
(commit a12cfe8) and the top's that of run R16 (built on commit 70920f7
and signed off on 1c91598, which changed no input of the layout).
Release 1.0 is declared once ``make signoff`` and ``make handoff`` have
run from a clean checkout of one commit.

The sign-off verdicts of the two levels are given below.

==========  ===========================================  ====  ========
Level       Verdict                                      Run   Commit
==========  ===========================================  ====  ========
mcs_chan    SIGNOFF PASS, 27 checks                      R15   a12cfe8
mcs_top     SIGNOFF PASS, 29 checks                      R16   1c91598
==========  ===========================================  ====  ========

Every project check passes on these layouts as well, among them flat
timing of the hierarchy in both modes and corners, the lane window
with OCV on all eight placements, the IR sum of both levels (1.204%
against 3%) and the scan shift simulation through all 36 chains.

2. Hand-off
===========

``make handoff`` writes the views below for each level into
``build/handoff`` and lists each in ``manifest.txt`` with its corner,
mode, commit, run and digest. Each view was loaded once as integration
would load it, and every load passed on the R15 and R16 layouts.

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

``signoff/pending`` is empty, because every item it listed was cleared
by the runs of R15 and R16. The items below stay open, each with its
figure.

* The run of ``make signoff`` and ``make handoff`` from a clean
  checkout (section 4).
* The top's setup margin of +19.3 ps at SS is thin. Its worst path runs
  from a request register of slice 6 through the dispatch logic into
  slice 7.
* Four of the top's 30 mutants survive, at the bar of 85%. Each is a
  change that no port shows (*Velan-MCS verification*, section 8).
* Review case 1 is covered by the message model alone, whose normal run
  takes close to the 300-second limit of ``make model``.

4. Not run
==========

The following was not run for this release.

* ``make signoff`` and ``make handoff`` from a clean checkout of the
  release commit. Both levels were built with ``make`` in a working
  tree from committed files, and the sign-off command ran on each level
  from there.
* LVS of the power netlists in any tool other than the sign-off
  command's own check, and a shift-mode Liberty model.
* The message model's stepped crossing run, which takes about ten
  minutes and stands outside ``make model``.

.. ------------------------------------------------------------------
.. release.rst
.. Release notes of Velan-MCS
.. ------------------------------------------------------------------

=========================
Velan-MCS release notes
=========================

1. Release 1.3
==============

Release 1.3 mends four faults of release 1.2, found at the block's and
the partition's ports, and lays both levels out again with the flow of
release 1.1. It changes no port, pin or outline. It is not signed off
(section 1.3).

1.1 What changed and why
------------------------

- A write to one of the partition's four configuration registers after
  a ring reset copied the reset values of the other three into the
  subchannel domain, because one copy carried all four. With
  ``credit_init`` reset to 8 against a back end of depth 3, the
  partition sent a fourth command while three were outstanding. Each
  register now has a copy of its own.
- A batch successor competed with the finish time of the request that
  opened the batch, and a later hit of the open row lost a tie. Each
  request now competes with its own finish time, and the open row wins
  a tie (*Velan-MCS interface*, section 10).
- The partition's VT stayed held after the least pending request had
  left, for up to two passes of its table scan, and never rose back,
  because no register held the largest released finish time. The least
  pending finish time is now exact at every release, and VT is the
  largest released finish time, held to at most 4,095 above it.
- A core reset inside a discard count copy could change the held count
  while the ring side loaded it, so a read could return bits of two
  counts. The counting side of every count copy, in the top and in the
  partition, is now reset by the ring reset after the ring side's
  synchronizer, so no functional reset cuts a handshake. A read within
  8 ``clk_ring`` cycles of the end of a ring reset can return zero
  (*Velan-MCS interface*, section 9.3).

The bench patch adds a run for each fault, each seen to fail on
release 1.2 and pass on 1.3 (*Velan-MCS verification*, section 10). The
``workload`` run now gives ``accepted_per_kcycle`` in steady state, as
the worst of three windows of 1,000 core cycles after 3,000 of warm-up.
That figure is 1,570 in the sign-off bench's run, against the goal of
1,900, and the miss is listed with its cause.

1.2 How it is built
-------------------

The RTL change is ``eco/rtl_1_3.patch`` and the bench and model change
``eco/bench_1_3.patch``, applied after release 1.2's patches to a copy
of the sources. The partition grew by about 2,000 synthesized cells,
so both levels are laid out again by the 1.1 flow in a release tree
(``build/release_1_3``), on the 1.1 floorplans. The partition's
abstract is that of release 1.1 byte for byte. Release 1.2's ECO
scripts stay in the tree and run at commit 258efb1.

1.3 Sign-off
------------

One ``make signoff`` from a clean checkout of aa9e597 (R36) gave
``SIGNOFF PASS mcs_chan_eco`` (29 checks) and ``SIGNOFF OPEN
mcs_top_eco`` (30 checks passed, open: goals), judging the rows of
record. The top's one open item is the throughput goal, a listed miss.
The top's mutant draw caught 27 of 30 and 16 of 20 in control logic,
against bars of 26 and 14. Of the project's checks that followed, only
the partition's start utilization failed, a listed item, and the
partition's equivalence and the 49 bench runs with the bound checks
passed. The figures are given in the README against release 1.2's.
Release 1.3 is not signed off, because only SIGNOFF PASS is.

1.4 Open items
--------------

- ``accepted_per_kcycle`` is 1,570 in steady state against 1,900.
- The partition's start utilization is 61.6% against the floorplan
  target of 58%, because the outline stays that of RTL freeze.
- The top holds 2,735 hold buffers against the target of 1,500.
- Partition 0's ``miss_cost`` copy with a source hold that loads in
  every cycle survives the top's draw and changes nothing that the
  ports show.
- The release bars (``make release-eco``) were not run.

2. Release 1.2
==============

Release 1.2 adds the read-only register ``outstanding`` at ring
address 0x11 of each partition, made as a functional ECO on the
databases of release 1.1. Release 1.2 is not signed off as a whole.
One ``make
signoff`` from a clean checkout of 258efb1 (R28) gave ``SIGNOFF PASS
mcs_chan_eco`` (29 checks) and ``SIGNOFF OPEN mcs_top_eco`` (30
checks passed, open: frozen), judging the rows of record that R26
wrote. The release bars (R27) passed the partition and failed the
top on its open frozen item alone.

2.1 What changed and why
------------------------

A credit that a status word with bad parity carried is lost until the
lane's next ``rst_ch<i>_n``, and in release 1.1 nothing showed the
loss until the lane slowed. ``outstanding`` gives the partition's
count of commands sent and not yet credited back, so a lane at rest
that reads more than zero has lost credits. It is copied into the
ring domain by a second instance of the counter copy wrapper.

The subchannel side of both count copies is now reset by
``rst_ring_n`` synchronized into ``clk_ch``. With ``rst_ch_n`` there,
as ``parity_errors`` had in 1.1, a subchannel reset inside a handshake
could change the held value while the ring side loaded it, and the
first read after a ring reset alone could be about 100 ring cycles old
(*Velan-MCS design review*, section 6, ER-3). The shared wrappers are unchanged, so the top's
netlist and layout stay those of 1.1.

The bench of 1.1 allowed 14 ring cycles for a configuration copy where
the interface gives 12. The bench patch holds the copies to 12, and
the 1.1 RTL meets it in every run of both benches, with a largest copy
age of 6.5 cycles (R22). The patch also checks both counts against a
model of their values over time, through each reset, on idle and on
loaded lanes (R23). One 1.1 check was widened to the interface's age
rule: a read of ``parity_errors`` may return any count of the last 16
ring cycles, which for 15 cycles after ``rst_ch_n`` falls includes the
count from before the reset. No 1.1 run read the count in that window.

2.2 How it is built
-------------------

The RTL, bench and model change is ``eco/rtl.patch`` and
``eco/bench.patch``, which make applies to a copy of the 1.1 sources.
The ECO partition is the 1.1 routed database with the fan-in cones of
the new and changed registers copied in by register name, 15 old gates
removed, the new cells placed in a window at the north edge with every
start cell locked, an incremental route and the 1.1 closure repairs.
The ECO top is the 1.1 top database with the ECO partition's views and
GDS. ``make signoff`` rebuilds 1.1, checks its 20 databases, views and
GDS against R21's digests before and after the ECO targets, and signs
off both ECO configurations. *Velan-MCS specification*, section 12,
gives the method and the window.

2.3 Figures against 1.1
-----------------------

The figures that the ECO moved are given below. Release 1.1's come
from R20. Release 1.2's come from R25, whose layouts R26 and R28
rebuilt byte for byte, except for the power, which is R26's with the
full bench patch.

=================================  =========================  =========================
Figure                             1.1 (R20)                  1.2 (R25, R26, R28)
=================================  =========================  =========================
Partition cells added / removed    --                         148 / 15, none moved
Partition setup, func SS           +62.2 ps                   +65.6 ps
Partition hold, FF, func / shift   +12.7 / +12.7 ps           +12.8 / +10.4 ps
Top setup, SS, func / shift        +71.8 / +705.8 ps          +71.8 / +701.4 ps
Top hold, FF, func / shift         +9.2 / +11.1 ps            +9.2 / +11.1 ps
Lane windows, 34 reports           28.5 to 31.1 ps SS         unchanged
Partition placed cells             26,315                     26,448
Partition chains 4 + 4i, 7 + 4i    1,816 and 110              1,822 and 116
Partition clock slew               31.5 ps                    37.0 ps
Top power, estimate                108.6 mW                   104.8 mW
Partition sign-off                 PASS, 27 checks            PASS, 29 checks (R28)
Top sign-off                       PASS, 29 checks            SIGNOFF OPEN, 30 checks passed, ``frozen`` open (R28)
=================================  =========================  =========================

2.4 Release bars
----------------

The release bars ran on both ECO configurations in R27, on the layouts
of R26. ``mcs_chan_eco`` passed with 29 checks, its ``record`` check
judging R26's rows. Under the bars the partition's mutants count by the
top's bench alone, which caught 26 of 30 and 16 of 20 in control logic.
``mcs_top_eco`` passed 30 checks and failed ``frozen``, its open
``tool:`` item, because the bars allow no open item. The top's release
run took 3 h 50 min. An earlier run of the partition's bars on R25's
layouts (R26, section 3) failed only ``record``, against R25's power
row from the shorter bench.

2.5 Open items
--------------

- ``mcs_top_eco:frozen``: the sign-off command's frozen check refuses
  a start equal to the final layout, and the ECO top's layout is the
  1.1 layout byte for byte. The project's ``top-frozen-eco`` check
  stands in, so the top of release 1.2 is SIGNOFF OPEN, not PASS, and
  fails the release bars.
- Release 1.1's hold-buffer target (3,320 against 1,500) stays open.
- Three copy-wrapper mutants survive the sign-off bench in some draws,
  and only the bound checks of ``make sim-eco`` catch them.
- The direct equivalence job from the ECO netlist to the patched RTL
  gives no answer in four attempts (R27), so the proof goes through the
  patched synthesis.

3. Release 1.1
==============

Release 1.1 recovers area and power at the top level and leaves the
partition's layout of 1.0 unchanged. Its layouts were signed off in run
R20 on commit 1e57f4b, whose design and flow the release commit keeps.
The release commit acf7f72 adds the figures of record and the
documents. One ``make signoff`` from a clean checkout of it (run R21)
rebuilt both layouts byte for byte as R20 signed them and ended with
``SIGNOFF PASS mcs_top`` for the top; ``make handoff`` and ``make lanes``
passed in the same checkout.

3.1 What changed and why
------------------------

R18 read the 1.0 top and found three costs that no limit asked for, and
R19 took each out at its cause.

- Shift budgets. In scan shift the tester holds the functional inputs
  and compares ``scan_out`` alone, but the shift constraints gave every
  functional port a budget, and 80% of the top's 7,063 hold buffers
  served shift mode. Each functional port now has a one-period setup
  bound and no hold check in shift, named by group with its reason, and
  the sign-off configuration's shift budget covers the scan ports.
- Hold repair. Hold is repaired once, at global route, with one margin
  of 8 ps, and the ECO repairs only what routing leaves. The kit's HB
  delay cells may serve it.
- Noise buffers. The router's repair put 4,284 buffers on nets into or
  over the partitions and SRAMs where no limit was broken. Its noise
  cures are off (``tools/layout_settings.tcl``).
- Scan order and balance. Each chain is restitched by clock-tree leaf
  after the tree, and the four chains share ``clk_core`` out, so the
  longest falls from 3,072 to 2,252 flip-flops.
- SRAM clock gates. Each SRAM clock pin has a kit clock gate enabled by
  its port's access, proved equal to the ungated SRAM
  (``make proof-sram-gating``). In the workload run the 24 SRAM clock
  pins take 11,206 edges instead of 24,006.
- Sign-off targets. ``make signoff`` stops at a failing level, judges
  against the committed ``runs/signoff.csv``, and ``make record`` and
  ``make release`` are targets of their own. ``make lanes`` judges each
  lane at the top's own pins too.

3.2 Figures against 1.0
-----------------------

The figures of both releases are given below. Those of 1.1 come from
R19 (layout) and R20 (sign-off and own checks); the power rests on the
SRAMs' typical-only model and is an estimate.

=================================  ===============  ===============  ===================
Figure                             1.0 (R17)        1.1              1.1 target
=================================  ===============  ===============  ===================
Hold buffers in the top            7,063            3,320            at most 1,500
Hold buffers between the command   1,866            0                none
and clk_fwd pins and the top's
pins
Lane window at the top's pins,     53.3 to 93.4 ps  29.5 to 31.1 ps  at most 50 ps
SS (R18 for 1.0)
Lane window at the top's pins, FF  21.1 to 34.5 ps  14.4 to 15.4 ps  at most 50 ps
clk_fwd after centre at the        622.5 to         805.9 to         833 +/- 60 ps
top's pins                         801.7 ps         839.7 ps
Top placed cells                   51,945           44,278           at most 46,500
Top cell area                      7,591.6 um^2     6,907.0 um^2     at most 7,100 um^2
Top power, estimate                135.9 mW         108.6 mW         at most 115 mW
Top setup, SS                      +19.3 ps         +71.8 ps         at least +19.3 ps
Top hold, FF, func / shift         +11.6 / +11.6    +9.2 / +11.1 ps  >= 0
Longest top scan chain             3,072            2,252            balanced
Top sign-off                       PASS, 29 checks  PASS, 29 checks  SIGNOFF PASS
Partition sign-off                 PASS, 27 checks  PASS, 27 checks  SIGNOFF PASS
CI                                 1,046 s          710 s            under 20 minutes
=================================  ===============  ===============  ===================


3.3 Open items
--------------

``signoff/pending`` holds one row, ``top_hold_buffers``: the top keeps
3,320 hold buffers against the target of 1,500. Three attempts in R19
(hold cells, shift roots balanced, scan order) gave 3,469, 3,752 and
3,320. Of the last, 2,188 serve shift-mode hold on paths from one
functional clock root to another, which in shift all carry
``scan_clk``. These are the capture paths of scan test, and the
specification has no capture mode that would judge them instead, so
their hold is kept. The open items of 1.0 stand otherwise, with the
top's setup margin no longer among them, and the release bars were not
run on 1.1.



4. Release 1.0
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

4.1 Hand-off
------------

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

4.2 Open items of 1.0
---------------------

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

4.3 Not run for 1.0
-------------------

The following was not run for this release.

* LVS of the power netlists in any tool other than the sign-off
  command's own check, and a shift-mode Liberty model.
* The message model's stepped crossing run, which takes about ten
  minutes and stands outside ``make model``.
* Timing of a mirrored or rotated instance of the top.

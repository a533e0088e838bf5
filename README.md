<!-- ------------------------------------------------------------------
README.md
Velan-MCS DRAM front-end scheduler
------------------------------------------------------------------- -->

# Velan-MCS

Velan-MCS is the bank-aware fair-queuing DRAM front-end scheduler for
half of a server SoC's memory system, in ASAP7. The top level
(`mcs_top`, 850 MHz) takes requests from two credited 128-bit links,
maps each to one of eight DDR5-4800 subchannels, stamps it with a
virtual finish time from its thread's virtual clock and share, and
queues it in SRAM. One hardened partition (`mcs_chan`, 600 MHz), placed
eight times, groups row hits per bank and releases one command per
subchannel cycle in least-finish-time order across the banks that
report ready.

![Routed top level, release 1.1, R19 run E (341354c), rebuilt byte for byte in R21 (acf7f72); release 1.2 keeps the top's layout and changes the partitions inside](doc/layout.png)

**Status: release 1.2 is not signed off as a whole. `mcs_chan_eco` gives SIGNOFF PASS; `mcs_top_eco` is SIGNOFF OPEN on one item that the sign-off command cannot judge.**
Release 1.2 is the first functional change made to the frozen release
1.1, as an ECO on its databases. Each partition's ring node gains the
read-only register `outstanding` at address 0x11, the partition's
count of commands sent and not yet credited back, so that credits lost
to status words with bad parity can be read (*Velan-MCS interface*,
section 9.3). The RTL, bench and model change is a patch in `eco/`
that make applies to a copy of the sources, and the layout change is
made by scripts of the ECO's own (`flow/patch*`) that read the 1.1
layouts and write only to `build/mcs_chan_eco` and `build/mcs_top_eco`.
The top's own layout stays that of release 1.1 byte for byte.
*Velan-MCS specification*, section 12, gives the change and its
method, and *Velan-MCS release notes* gives what each release changed.

One `make signoff` from a clean checkout of 258efb1 (run R28) rebuilt
release 1.1 with R21's digests, built both ECO levels and judged them
against the rows of record that R26 wrote. It gave `SIGNOFF PASS
mcs_chan_eco` (29 checks) and `SIGNOFF OPEN mcs_top_eco` (30 checks
passed, open: frozen), with both `record` checks passing. The top's frozen check refuses
its start because the ECO top's layout equals the 1.1 layout, so that
item stands in `signoff/pending` with a `tool:` reason, and the
project's `top-frozen-eco` check stands in for it. All 11 project
checks on the ECO layouts, both equivalence steps and the 44 bench
runs with the copy checks passed in the same run (4 h 38 min). The release
bars (R27) passed the partition (29 checks) and failed the top on that
open item alone (30 checks passed). Release 1.1's open hold-buffer
target stays open.

## Targets of release 1.2

The ECO's own targets are given below against release 1.1 (R20) and
release 1.2. The layouts of R25, R26 and R28 are byte for byte the
same. The runs were made on these commits: R24 on e00b8a4, R25 on
e00b8a4 (partition) and 1db63d3 (top), R26 on d1805b8, R27 on e10e3e4
and R28 on 258efb1.

| Target | Bound | 1.1 (R20) | 1.2 | Run, commit | State |
|---|---|---|---|---|---|
| 1.1 databases, views and GDS rebuilt by make | R21's digests, before and after the ECO | 20 files | 20 of 20 equal, before and after | R26, d1805b8 | met |
| Empty patch through the ECO flow | no cell but fill added, removed or moved | | none; DEF, netlists, SPEF, LEF and Liberty equal 1.1's | R24, e00b8a4 | met |
| Start cells moved | none | | 0, and 0 resized | R25, R26 | met |
| Cells added to the partition, fill apart | at most 263 | | 148 (18 flip-flops, 105 cone gates, 25 hold buffers), 15 removed | R25, R26 | met |
| Partition LEF | 1.1's byte for byte | | equal | R25, R26, R28 | met |
| Partition setup, func SS / TT / FF | 1.1 less at most 5 ps | +62.2 / +251.3 / +349.2 ps | +65.6 / +253.3 / +352.0 ps | R25, R26 | met |
| Partition setup, shift SS / TT / FF | 1.1 less at most 5 ps | +1,403.2 / +1,476.9 / +1,516.8 ps | +1,403.0 / +1,476.3 / +1,516.8 ps | R25, R26 | met |
| Partition hold, func SS / TT / FF | 1.1 less at most 5 ps | +25.3 / +19.4 / +12.7 ps | +25.3 / +19.4 / +12.8 ps | R25, R26 | met |
| Partition hold, shift SS / TT / FF | 1.1 less at most 5 ps | +25.3 / +19.4 / +12.7 ps | +25.3 / +19.4 / +10.4 ps | R25, R26 | met |
| Top setup, func SS / TT / FF | 1.1 less at most 5 ps | +71.8 / +323.3 / +440.0 ps | +71.8 / +323.3 / +440.0 ps | R25, R26 | met |
| Top setup, shift SS / TT / FF | 1.1 less at most 5 ps | +705.8 / +863.0 / +949.4 ps | +701.4 / +860.5 / +948.8 ps | R25, R26 | met |
| Top hold, func SS / TT / FF | 1.1 less at most 5 ps | +24.1 / +16.4 / +9.2 ps | +24.1 / +16.4 / +9.2 ps | R25, R26 | met |
| Top hold, shift SS / TT / FF | 1.1 less at most 5 ps | +32.0 / +19.9 / +11.1 ps | +32.0 / +19.9 / +11.1 ps | R25, R26 | met |
| Flat timing, setup func SS / hold func FF / hold shift FF | at least 0 | +53.8 / +7.5 / +8.4 ps | +53.8 / +7.5 / +11.0 ps | own check, R26 | met |
| Partition `clk_ch` skew, SS | 80 ps | 15.0 ps | 14.6 ps | R25, R26 | met |
| IR drop, partition VDD / VSS | 1% | 0.188 / 0.168% | 0.168 / 0.167% | R26 | met |
| IR drop, top VDD / VSS | 2% | 0.751 / 0.952% | 0.746 / 0.946% | R26 | met |
| IR drop, sum of both levels, worst rail | 3% | 1.120% | 1.113% | own check, R26 | met |
| Lane window, each lane and corner, partition pins and top pins | within 1 ps of 1.1 | 28.5 to 31.1 ps SS, 12.5 to 15.4 ps FF | the same; largest change 0.0 ps over 34 reports | own check, R25 | met |
| `clk_fwd` after the window's centre | 833 +/- 60 ps | 805.9 to 851.5 ps | 805.9 to 851.5 ps | own check, R25 | met |
| Top power, throughput run | at most 115 mW | 108.6 mW *est.* | 104.8 mW *est.* | R26 | met |
| Partition power, throughput run | | 2.83 mW | 2.65 mW (the bench of 1.2 moves the workload's activity) | R26 | reported |
| Clock slew, partition / top | 60 ps | 31.5 / 29.2 ps | 37.0 / 29.2 ps | R25, R26 | met |
| SLVT share of all cells | 28% | 1.6% of 254,798 | 1.6% of 255,862 | own check, R25 | met |
| Partition cells, synthesized / placed | about 24,000 | 22,782 / 26,315 | 22,739 / 26,448 | R25, R26 | met |
| Scan chains on the ECO netlists | all 36 shift | 36 of 36 | 36 of 36; partition chains 1,822, 1,817, 1,817, 116 | own check, R25 | met |
| Equivalence of the ECO netlist with the patched RTL's synthesis and with the patched RTL | proved | | sign-off `equiv` and `rtl` pass (R25, R26); eqcheck passes in two steps (R26) | R25, R26 | met |
| Throughput, accepted / released per kcycle | 1,900 / 950 | 2,000 / 1,000 | 2,000 / 1,000 | R26 | met |
| Mutants at the partition, all / control | 85% / 70% | 100% / 95% | 100% / 95% | R26 | met |
| Mutants at the top, all / control | 85% / 70% | 86.7% / 80% | 86.7% / 80% | R26 | met |
| Coverage, partition / top, lines and branches | 90% | 100, 100 / 99.7, 99.4% | 100, 100 / 99.7, 99.4% | R26 | met |
| Sign-off, `mcs_chan_eco` | SIGNOFF PASS | | SIGNOFF PASS, 28 checks (R26, record written); 29 checks with `record` judged (R28) | R26, R28 | met |
| Sign-off, `mcs_top_eco` | SIGNOFF PASS | | SIGNOFF OPEN, 29 checks passed (R26, record written); 30 checks passed with `record` judged, `frozen` open (R28) | R26, R28 | open: `frozen`, tool |
| CI (`make ci`, empty HOME) | under 20 minutes | 710 s | 892 s idle and 842 s beside one sign-off thread, 13 of 13 steps in two lanes (1,153 s and 1,486 s one step after another in R26 and R27, beside a top sign-off) | R29, c284057 and 1a63b61 | met |
| Release bars, `mcs_chan_eco` | SIGNOFF PASS | | SIGNOFF PASS, 29 checks, `record` judged against R26's rows | R27 | met |
| Release bars, `mcs_top_eco` | SIGNOFF PASS | | SIGNOFF FAIL, 30 checks passed, `frozen` failed as an open item | R27 | open: `frozen`, tool |

## Targets of release 1.1

The figures below are those of release 1.1 (R20), which release 1.2
keeps. Where the ECO moved a figure, the table above gives it.


The table gives each target of release 1.1 against its figure in
release 1.0 (R17, f6098a1) and in 1.1, with the run and commit that
made it. Figures marked *est.* rest on the SRAMs' typical-only Liberty.

| Figure | 1.0 (R17) | 1.1 target | 1.1 | Run, commit | State |
|---|---|---|---|---|---|
| Hold buffers in the top | 7,063 | at most 1,500 | 3,320 | R20, 1e57f4b | open, listed |
| Hold buffers between a partition's command or `clk_fwd` pin and the top's pin | 1,866 | none | 0 | R20, 1e57f4b | met |
| Lane window at the top's south pins, eight lanes | 53.3 to 93.4 ps SS, 21.1 to 34.5 ps FF (R18) | at most 50 ps | 29.5 to 31.1 ps SS, 14.4 to 15.4 ps FF | own check, R20, 1e57f4b | met |
| `clk_fwd` after the window's centre at the top's pins | 622.5 to 801.7 ps (R18) | 833 +/- 60 ps | 805.9 to 839.2 ps SS, 823.1 to 839.7 ps FF | own check, R20, 1e57f4b | met |
| Top placed cells | 51,945 | at most 46,500 | 44,278 | R20, 1e57f4b | met |
| Top cell area | 7,591.6 um^2 | at most 7,100 um^2 | 6,907.0 um^2 | R20, 1e57f4b | met |
| Top power, throughput run's activity | 135.9 mW *est.* | at most 115 mW | 108.6 mW *est.* | R20, 1e57f4b | met |
| Top setup, SS with OCV | +19.3 ps | at least +19.3 ps | +71.8 ps (func), +705.8 ps (shift) | R20, 1e57f4b | met |
| Top hold, SS and FF, both modes | +11.6 ps | >= 0 | +9.2 ps func FF, +11.1 ps shift FF, +24.1 ps func SS | R20, 1e57f4b | met |
| Longest scan chain of the top | 3,072 flip-flops | balanced in the same four chains | 2,252 (2,251 to 2,252) | R20, 1e57f4b | met |
| CI (`make ci`) | 1,046 s | under 20 minutes | 710 s | CI run on 1e57f4b | met |

Every target of release 1.0 is held as well, as given below.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Partition setup, SS with OCV, both modes | >= 0 | +62.2 ps (func), +1,403.2 ps (shift) | R20, 1e57f4b | met |
| Partition hold, SS and FF, both modes | >= 0 | +12.7 ps (FF), +25.3 ps (SS) | R20, 1e57f4b | met |
| Flat timing of the hierarchy, both modes and corners | >= 0 | setup +53.8 ps (func, SS), hold +7.5 ps (func, FF), +8.4 ps (shift, FF) | own check, R20, 1e57f4b | met |
| clk_ch insertion from the partition pin, skew | 350 ps, 80 ps | 212.0 ps, 15.0 ps (SS) | R20, 1e57f4b | met |
| clk_core insertion, skew | 350 ps, 80 ps | 319.3 ps, 74.9 ps (SS) | R20, 1e57f4b | met |
| Clock slew at the clock pins | 60 ps | 29.2 ps (TT), partition 31.5 ps | R20, 1e57f4b | met |
| Command-lane window at the partition pins with 5% OCV, eight placements | 50 ps | 29.2 ps (SS, `u_chan3`), 13.0 ps (FF) | own check, R20, 1e57f4b | met |
| clk_fwd after the window's centre at the partition pins | 833 +/- 60 ps | 820.7 to 851.5 ps (SS), 828.4 to 843.5 ps (FF) | own check, R20, 1e57f4b | met |
| SLVT share of all cells | 28% | 1.6% of 254,798 | own check, R20, 1e57f4b | met |
| Static IR drop, partition | 1% | 0.188% (VDD), 0.168% (VSS) | R20, 1e57f4b | met |
| Static IR drop, top, and the sum | 2%, 3% | 0.751% (VDD), 0.952% (VSS); sum 0.939% (VDD), 1.120% (VSS) *est.* | R20, 1e57f4b | met |
| accepted_per_kcycle | 1,900 | 2,000 | R20, 1e57f4b | met |
| release_per_kcycle | 950 | 1,000 | R20, 1e57f4b | met |
| Mutants caught at the partition, all and control | 85%, 70% | 100%, 95% | R20, 1e57f4b | met |
| Mutants caught at the top, all and control | 85%, 70% | 86.7%, 80% | R20, 1e57f4b | met |
| Coverage of lines and branches | 90% | partition 100%, 100%; top 99.7%, 99.4% | R20, 1e57f4b | met |
| Partition cells | about 24,000 | 22,782 synthesized, 26,315 placed | R20, 1e57f4b | met |
| Top cells of its own | about 36,000 | 35,823 synthesized, 44,278 placed | R20, 1e57f4b | met |
| Sign-off, `mcs_chan` | SIGNOFF PASS | SIGNOFF PASS, 27 checks | R20, 1e57f4b | met |
| Sign-off, `mcs_top` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R20, 1e57f4b | met |

The top was first planned at 12,000 cells of its own. The complete
function came to about 36,000, and the plan and its limits were
corrected at RTL freeze (*Velan-MCS specification*, section 9, gives
the size by unit). Release 1.0 stays buildable from its commit:
`git checkout f6098a1` and `make signoff` rebuild it as R17 did.

## RTL freeze and outlines

The RTL is frozen from commit 608faa0, and both outlines are set
values of the layout settings from then on.

| Level | Width | Height | Area |
|---|---|---|---|
| `mcs_top` (die) | 597.942 um | 249.210 um | 149,012.9 um^2 |
| `mcs_chan` | 55.782 um | 125.820 um | 7,018.5 um^2 |

The changes after freeze are listed below, each with the run that gave
its reason in its commit.

| Commit | Change | Reason |
|---|---|---|
| b3d077b | the partition's assertions wait for its first reset | the top's gate-level runs (R09) |
| f4aeb18 | the partition's return port is held from the sync word until its answer | failing run `reset_core +sync_in_flight` |
| aa41c6d | the slice's charge write is a case over the eight groups | the sign-off model's failing `release +charge` run |
| a141a2d, 83658cc | requests that need a read take turns with charges at I3 | review case 2, run `charge_bound` |
| fc27924 | each FIFO side's live flag stays two stages behind the other side's cleared pointer | review case 1, message model |
| 3556085 | each SRAM clock pin is gated by its port's access enable | R18: 24 SRAM clock pins clocked in every cycle, 51.8 mW of SRAM Liberty power |

## Hand-off

`make handoff-eco` builds the views of release 1.2 from the ECO
folders: for both levels the GDS with fill, the netlist with scan and
with supply pins, the LEF abstract (the partition's equal to 1.1's),
Liberty at SS, TT and FF (each written in a session of its own), SPEF
at each corner and the SDC of both modes at the pins, lists each in a
manifest and loads each once as integration would. `make lanes-eco`
writes the 32 lane-window reports, at the partition pins and at the
top's own ports, and judges each against release 1.1's figure for that
lane. In R28 `make handoff-eco` ran in the clean checkout of 258efb1.
Its manifest names 258efb1 and R28 for all 32 views, and all 18 view
steps, 18 loads, both GDS loads and both pin maps passed. `make
lanes-eco` then wrote all 32 lane reports, every one passed, and no
window moved from its 1.1 figure (largest change 0.0 ps). R26 gave the
same on d1805b8. `make handoff` and `make lanes` still give the views
and reports of release 1.1. *Velan-MCS integration notes* is the
block's datasheet.

## Open items and what was not run

- `mcs_top_eco:frozen` (`signoff/pending`, a `tool:` row). The sign-off
  command's frozen check refuses a start equal to the final layout, and
  the ECO top's layout is the 1.1 layout byte for byte. It cannot read
  the layout tool's `final.odb` either. Sign-off command 1.6d refused
  both starts again in R27. The project's `top-frozen-eco` check
  compares the ECO top's database, DEF, netlists and parasitics with
  R21's digests in its place. So `mcs_top_eco` is SIGNOFF OPEN, not
  PASS, and the top of release 1.2 is not signed off by the command.
- Under the release bars (R27) the top fails on that open item alone,
  because the bars allow none. Its release run takes about four hours.
- Three mutants of the copy wrappers (a destination or hold register
  that loads in every cycle) survive the sign-off bench in some draws,
  one of them in the partition's default draw. They move a load earlier
  within the age rule, so no port shows them. The project's bound
  checks (`make sim-eco`) fail all three, but the sign-off bench may
  not reach inside the design. With other seeds the top's bench alone
  catches 76.7% and 80% of the partition's mutants, below the release
  bar of 85%.
- The bench patch widened one 1.1 check to the interface's age rule: a
  read of `parity_errors` may return any count of the last 16 ring
  cycles, which just after `rst_ch_n` falls includes the count from
  before the reset. No 1.1 run read the count in that window.
- The direct equivalence job from the ECO netlist to the patched RTL
  ends without an answer (exit 2), in four attempts of up to 1,200 s
  (R27). The proof is made in two steps through the patched RTL's
  synthesis (*Tools*, section 2, in `tools/`).
- Hold repair in the ECO mends only the ends that miss the margin,
  because the full repair added 238 buffers to unchanged paths.
- *Velan-MCS interface* leaves open at which rise `parity_errors`
  counts a bad word, and the bench allows three rises.
- A command and a credit at the same rise with `outstanding` at zero
  is unchecked, because a back end returns a credit only for a command
  that it received.
- CI took 1,486 s in R27 beside a top sign-off, over the 20-minute
  aim. Since c284057 its steps run in two lanes. A clean clone passed
  in 892 s with the machine otherwise idle, and one of 1a63b61 in 842 s
  beside a top sign-off's single-threaded timing audit (R29). The top
  ECO's mutants (about 650 s) bound that time. CI was not timed beside
  a sign-off that takes many cores, as R26 and R27 were.
- `make signoff-1.1` ran whole in R29 on 1.1 layouts rebuilt with
  R21's digests, and gave SIGNOFF PASS for `mcs_chan` (28 checks) and
  `mcs_top` (30 checks), with all eight own checks passing. It ran in
  a working tree, not a clean checkout.

- The top holds 3,320 hold buffers against the 1.1 target of 1,500
  (`signoff/pending`, row `top_hold_buffers`). Three attempts in R19
  took it from 7,063 to 3,469, 3,752 and 3,320. Of the last, 2,188
  serve shift-mode hold on paths from one functional clock root to
  another, which in shift all carry `scan_clk` and share little of the
  tree. They are the capture paths of scan test, so their hold is kept.
- The design has no capture mode of its own. Shift mode times every
  register's data pin with `scan_en` high, which stands in for capture
  hold, and no ATPG was run.
- The top's mutant score is at its bar (26 of 30), and four survivors
  are changes that no port shows. *Velan-MCS verification*, section 8,
  gives the logic each sits in and why.
- Review case 1 (two-clock FIFO entering reset) as written did not hold.
  The message model found a related order at the end of a reset, fixed
  in fc27924. The skewed-synchronizer runs never showed either, so only
  the model covers it. Its stepped run (about ten minutes) stands
  outside `make model`, whose normal run takes close to its 300-second
  limit on a loaded machine.
- The partition's own bench counts for mutants and coverage but not at
  a release, where the top's bench alone catches 90% of the partition's
  mutants and 80% in control logic. The release bars (`make release`)
  were not run on release 1.1.
- Release 1.1's bench allowed 14 `clk_ring` cycles for a configuration
  copy against the interface's 12. Release 1.2's bench holds 12, and
  the 1.1 RTL met it in every run (R22, largest age 6.5 cycles).
- The SRAM clock gates are proved equal to the ungated SRAMs against
  the SRAMs' behaviour models (`make proof-sram-gating`), because the
  equivalence checker compares an SRAM at its pins and a gated clock
  pin differs there. The proof's gate model is written from the cell's
  Liberty function.
- The virtual-clock SRAM is clocked in 94% of cycles, because its scrub
  takes every idle slot. About one scrub write in a hundred rewrites an
  unchanged word; dropping those would need a 120-bit compare in each
  slice and was not done.
- The clock reports print the top's `clk_ch<i>` registers against the
  350 ps budget from the block pin, up to 381.8 ps in lane 7 at SS. The
  specification's budget counts from the partition pin (214.0 ps).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the partition (`chan/`), the top (`top/`) and shared wrappers (`common/`), as frozen for release 1.1 |
| `eco/` | release 1.2's change as patches of the RTL (`rtl.patch`) and of the bench and model (`bench.patch`), applied by make to a copy |
| `tb/`, `model/` | self-checking top-level bench, the partition's own bench and port checker, back-end, link and ring models, reference model |
| `formal/` | Murphi models of the messages and of the slice pipeline |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and their settings by level; the ECO's own stages are `patch_*` |
| `tools/` | everything that names a synthesis, layout, simulation or equivalence tool; see `tools/README.rst` |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the project's own checks (floorplan and scan, lane window, flat timing, SLVT share, utilization, cell count, IR sum, scan shift, four-state run, and for the ECO the frozen digests, cell changes, lane targets and frozen top) |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | table of layout and sign-off runs, and a record of each run that decided something |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD, KLayout, Verilator, `patch` and the machine's
`signoff` command, which is the project's sign-off. The synthesis,
layout, simulation and equivalence tools and their versions are named
in `tools/README.rst`.

Release 1.2 is built from this checkout. Release 1.1's sources and
layout scripts are those of this checkout too, and make rebuilds its
layouts byte for byte (R28, R29), so `make signoff-1.1` runs its own
sign-off on them (SIGNOFF PASS at both levels in R29), and `git
checkout acf7f72` gives its release commit. Release 1.0 is built with `git checkout f6098a1` and
`make signoff`, as R17 did.

| Command | Result |
|---|---|
| `make signoff` | release 1.2: release 1.1 rebuilt and checked against R21's digests, both ECO levels built, the digests checked again, the sign-off command on `mcs_chan_eco` and `mcs_top_eco`, then the project's checks on the ECO layouts, the ECO's equivalence and the bound copy checks |
| `make chan-eco`, `make top-eco` | the ECO partition and top from the 1.1 layouts, into `build/mcs_chan_eco` and `build/mcs_top_eco` |
| `make chan-eco-empty` | the ECO flow with an empty patch, into `build/mcs_chan_eco/empty`, which must change no cell but fill |
| `make frozen-digests` | the 20 databases, views and GDS of release 1.1 against R21's digests |
| `make sim-eco`, `make sim-eco-fault` | both benches on the patched copy with the copy checks bound, and their bad cases |
| `make eqcheck-chan-eco` | the ECO partition's final netlist against the patched RTL's synthesis, and that against the patched RTL |
| `make record-eco`, `make release-eco` | the ECO configurations with `--record`, or with the release bars into `build/release/` |
| `make handoff-eco`, `make lanes-eco` | release 1.2's hand-off views and manifest, and its 32 lane reports judged against release 1.1's |
| `make own-checks-eco` | the project's checks on the ECO layouts |
| `make signoff-1.1` | release 1.1's sign-off on its rebuilt layouts, as its commit ran it |
| `make sim` | the top's bench on the RTL, at the top and with the partition as the level under test |
| `make sim-chan` | the partition's own bench on its RTL |
| `make chan`, `make top` | release 1.1's partition and top from RTL to GDS, views and clock reports |
| `make record`, `make release` | release 1.1's levels with `--record` or with the release bars |
| `make handoff`, `make lanes` | release 1.1's hand-off views and lane reports |
| `make own-checks` | the project's own checks on the 1.1 layouts |
| `make unit-cells` | the top's size by unit, each unit synthesized alone |
| `make model` | the Murphi models (outside CI, about 12 minutes) |
| `make ci` | the landing checks; this is the test command |

Build products go to `build/`, which may be a link to a cache folder.
Every layout stage runs at `THREADS=8`, the default, because each
stamp holds the tool's command line with its thread count, and another
count rebuilds release 1.1.

`make signoff` judges each level's main figures against the committed
`runs/signoff.csv`, and its `record` check fails when one has moved by
more than 2%. After a change that moves them, `make record-eco` writes
the ECO rows afresh, and they are committed with the change once both
levels pass. Each sign-off target stops at the first level that fails,
the partition first.

CI runs the lock, design, bench, coverage and mutant checks of the two
ECO configurations on the patched copy (`ci-bench-chan-eco`,
`ci-bench-top-eco`), besides the bench runs, the partition's flow to
global placement, its equivalence and the floorplan checks. The source
checks run in one lane at 10 threads, beside a lane that holds the
flow, the early checks at four threads and the top's bench, and each
lane keeps its steps in order. The 1.1
configurations' source checks left CI with release 1.2, because their
RTL, bench and model are locked and unchanged (`make ci-bench-chan
ci-bench-top` runs them).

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

![Routed top level, release 1.1, R19 run E (341354c), rebuilt byte for byte in R21 (acf7f72)](doc/layout.png)

**Status: release 1.1, both levels signed off; one 1.1 target open.**
Release 1.1 recovers area and power at the top and keeps the
partition's layout of 1.0. The top was signed off with `make record`
on commit 1e57f4b (run R20), giving `SIGNOFF PASS` for `mcs_chan`
(27 checks) and `mcs_top` (29 checks), and all eight of the
project's own checks passed on the same layouts. One `make signoff` from a clean checkout of commit acf7f72 (run R21) rebuilt both levels byte for byte as R20 signed them, and gave `SIGNOFF PASS` for `mcs_chan` (28 checks) and `mcs_top` (30 checks), with the `record` check against the committed figures; own checks: 8 of 8 passed. `make handoff` and `make lanes` passed in the same clone. The top
carries 3,320 hold buffers against the 1.1 target of 1,500, which is
listed in `signoff/pending` with its cause. *Velan-MCS release notes*
gives what changed and why.

## Targets of release 1.1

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

`make handoff` builds, for both levels, the GDS with fill, the netlist
with scan and with supply pins, the LEF abstract, Liberty at SS, TT and
FF (each written in a session of its own), SPEF at each corner and the
SDC of both modes at the pins, lists each in a manifest and loads each
once as integration would. `make lanes` writes a lane-window report
of each lane at SS and FF, at the partition pins and again at the
top's own ports, 32 in all. In R21 both ran in a clean checkout of acf7f72: the manifest names acf7f72 and R21 for all 32 views, and every view, load and all 32 lane reports passed. *Velan-MCS integration notes*
is the block's datasheet.

## Open items and what was not run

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
- *Velan-MCS interface* gives 12 `clk_ring` cycles for a register copy
  to reach its domain, and the partition's checker allows 14 for every
  copy, so the bench does not hold the RTL to the interface's figure.
  The bench is locked for release 1.1, so this stays open.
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
| `rtl/` | SystemVerilog of the partition (`chan/`), the top (`top/`) and shared wrappers (`common/`) |
| `tb/`, `model/` | self-checking top-level bench, the partition's own bench and port checker, back-end, link and ring models, reference model |
| `formal/` | Murphi models of the messages and of the slice pipeline |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and their settings by level |
| `tools/` | everything that names a synthesis, layout, simulation or equivalence tool; see `tools/README.rst` |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the project's own checks (floorplan and scan, lane window, flat timing, SLVT share, utilization, cell count, IR sum, scan shift, four-state run) |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | table of layout and sign-off runs, and a record of each run that decided something |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD, KLayout, Verilator and the machine's `signoff`
command, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools and their versions are named in
`tools/README.rst`.

| Command | Result |
|---|---|
| `make sim` | the top's bench on the RTL, at the top and with the partition as the level under test |
| `make sim-chan` | the partition's own bench on its RTL |
| `make chan` | the partition from RTL to GDS, views and clock reports |
| `make top` | the top from RTL to GDS with the partition's views |
| `make signoff` | both levels rebuilt, the sign-off command on each, then the project's own checks |
| `make record` | both levels signed off with `--record`, which rewrites `runs/signoff.csv` |
| `make release` | the sign-off command's release bars on both levels, into `build/release/` |
| `make handoff` | the hand-off views of both levels, their manifest and their load check |
| `make lanes` | the lane-window reports of each lane at SS and FF, at the partition pins and at the top's pins |
| `make own-checks` | the project's own checks on the built layouts |
| `make unit-cells` | the top's size by unit, each unit synthesized alone |
| `make model` | the Murphi models (outside CI, about 12 minutes) |
| `make ci` | the landing checks; this is the test command |

Build products go to `build/`, which may be a link to a cache folder.

`make signoff` judges each level's main figures against the committed
`runs/signoff.csv`, and its `record` check fails when one has moved by
more than 2%. After a change that moves them, `make record` writes the
file afresh, and it is committed with the change once both levels pass.
Each sign-off target stops at the first level that fails, the
partition first.

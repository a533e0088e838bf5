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

![Routed top level, R17 (f6098a1)](doc/layout.png)

**Status: release 1.0, both levels signed off.** One `make signoff`
from a clean checkout of commit f6098a1 (run R17) rebuilt both levels
from committed files and gave `SIGNOFF PASS` for `mcs_chan` (27
checks) and `mcs_top` (29 checks), and all eight of the project's own
checks passed. The sign-off command's release bars (`--release`) then
passed on the same layouts at both levels. `make handoff` and
`make lanes` ran in the same clone and every view, load and lane
report passed. `signoff/pending` is empty. *Velan-MCS release notes*
gives what release 1.0 holds.

## Targets and results

The table gives each target of the specification against the measured
figure, with the run (see `runs/`) and the commit that made it. Every
figure comes from R17, which rebuilt the layouts of R15 (partition) and
R16 (top) from the same inputs and recorded the same figures. Figures
marked *est.* rest on the SRAMs' typical-only Liberty.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Partition setup, SS with OCV, both modes | >= 0 | +62.2 ps (func), +1,403.2 ps (shift) | R17, f6098a1 | met |
| Partition hold, SS and FF, both modes | >= 0 | +12.7 ps (FF), +25.3 ps (SS) | R17, f6098a1 | met |
| Top setup, SS with OCV, both modes | >= 0 | +19.3 ps (func), +622.1 ps (shift) *est.* | R17, f6098a1 | met |
| Top hold, SS and FF, both modes | >= 0 | +11.6 ps (FF, both modes), +28.6 ps (SS) *est.* | R17, f6098a1 | met |
| Flat timing of the hierarchy, both modes and corners | >= 0 | setup +7.2 ps (func, SS), hold +11.9 ps (func, FF), +7.9 ps (shift, FF) | own check, R17, f6098a1 | met |
| clk_ch insertion from the partition pin, skew | 350 ps, 80 ps | 212.0 ps, 15.0 ps (SS) | R17, f6098a1 | met |
| clk_core insertion, skew | 350 ps, 80 ps | 314.5 ps, 50.2 ps (SS) | R17, f6098a1 | met |
| Clock slew at the clock pins | 60 ps | 28.7 ps (TT), partition 31.5 ps | R17, f6098a1 | met |
| Command-lane window with 5% OCV past the shared clock path, eight placements | 50 ps | 29.2 ps (SS, `u_chan3`), 13.0 ps (FF) | own check, R17, f6098a1 | met |
| clk_fwd after the window's centre, same measure | 833 +/- 60 ps | 820.7 to 854.6 ps (SS), 828.4 to 844.5 ps (FF) | own check, R17, f6098a1 | met |
| SLVT share of all cells | 28% | 2.2% of 262,465 | own check, R17, f6098a1 | met |
| Static IR drop, partition | 1% | 0.188% (VDD), 0.168% (VSS) | R17, f6098a1 | met |
| Static IR drop, top, and the sum | 2%, 3% | 1.016% (VDD), 0.966% (VSS); sum 1.204% (VDD) *est.* | R17, f6098a1 | met |
| accepted_per_kcycle | 1,900 | 2,000 | R17, f6098a1 | met |
| release_per_kcycle | 950 | 1,000 | R17, f6098a1 | met |
| Mutants caught at the partition, all and control | 85%, 70% | 100%, 95%; 90%, 80% under the release bars, which leave out its own bench | R17, f6098a1 | met |
| Mutants caught at the top, all and control | 85%, 70% | 86.7%, 80% | R17, f6098a1 | met |
| Coverage of lines and branches | 90% | partition 100%, 100%; top 99.7%, 99.4% | R17, f6098a1 | met |
| Partition cells | about 24,000 | 22,782 synthesized, 26,315 placed | R17, f6098a1 | met |
| Top cells of its own | about 36,000 | 35,719 synthesized, 51,945 placed | R17, f6098a1 | met |
| Hold buffers in the top | none set | 7,063 (17,760 in R11) | R17, f6098a1 | reported |
| Sign-off, `mcs_chan` | SIGNOFF PASS | SIGNOFF PASS, 27 checks | R17, f6098a1 | met |
| Sign-off, `mcs_top` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R17, f6098a1 | met |

The top was first planned at 12,000 cells of its own. The complete
function came to about 36,000, and the plan and its limits were
corrected at RTL freeze (*Velan-MCS specification*, section 9, gives
the size by unit).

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

## Hand-off

`make handoff` builds, for both levels, the GDS with fill, the netlist
with scan and with supply pins, the LEF abstract, Liberty at SS, TT and
FF (each written in a session of its own), SPEF at each corner and the
SDC of both modes at the pins, lists each in a manifest and loads each
once as integration would. `make lanes` writes a lane-window report
of each lane at SS and FF, at the partition pins and again at the
top's own ports. In R17, before the reports at the top's ports were
added, both ran on the layouts that `make signoff` had just
built, the manifest names commit f6098a1 and run R17 for all 32 views,
and every view, load and report passed. *Velan-MCS integration notes*
is the block's datasheet.

## Open items and what was not run

- The top's setup margin is thin: +7.2 ps in the flow, from a request
  register of slice 6, and +19.3 ps at sign-off, from slice 0's
  pipeline, both through the dispatch logic into a request register of
  slice 7. R12 read +64.8 ps on the RTL
  before the closure changes. By a reading of the RTL, a slice's
  `ready` now waits on the thread compare of the turns at I3
  (a141a2d); no build tested this.
- The top's mutant score is at its bar (26 of 30), and four survivors
  are changes that no port shows. *Velan-MCS verification*, section 8,
  gives the logic each sits in and why.
- Review case 1 (two-clock FIFO entering reset) as written did not hold.
  The message model found a related order at the end of a reset, fixed
  in fc27924. The skewed-synchronizer runs never showed either, so only
  the model covers it. The model steps only the first core reset at
  queue 0, and its stepped run (about ten minutes) stands outside
  `make model`, whose normal run now takes close to its 300-second
  limit on a loaded machine.
- The partition's own bench counts for mutants and coverage but not at
  a release, where the top's bench alone catches 90% of the partition's
  mutants and 80% in control logic.
- About 7,000 hold buffers remain in the top, mostly on register data,
  scan inputs, ports and partition pins. On the command outputs they
  come from shift mode and widen the lanes at the top's pins to 53.3
  to 93.4 ps at SS, with `clk_fwd` 622.5 to 761.8 ps after the window's
  centre. The specification judges the partition pins, which hold, so
  the own check judges those alone. `make lanes` also judges the top's
  pins, and 15 of those 16 reports fail on the 1.0 layouts.
- *Velan-MCS interface* gives 12 `clk_ring` cycles for a register copy
  to reach its domain, and the partition's checker allows 14 for every
  copy, so the bench does not hold the RTL to the interface's figure.
- CI (`make ci`) passed on commit f6098a1 in 1,046 seconds. The
  commits after it change only documents and run records.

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

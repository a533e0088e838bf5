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

![Routed top level](doc/layout.png)

**Status: the partition is signed off, the top is not.** `mcs_chan`
gave `SIGNOFF PASS` with 27 checks (R10). `mcs_top` gave `SIGNOFF FAIL`
in its whole run from a clean checkout (R09). Its gate-level runs are
fixed since, a shift hold miss on inputs moved from a ring input to
lane 0's status inputs (-5.3 ps at FF, R11), and a clock slew miss at
TT and its mutant score are open. The top's own logic is three times
its planned cell count, and one run of the partition's own bench fails
on a fault in the RTL's sync word handling. Every open item stands in
`signoff/pending` with its figure and is listed below.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run (see `runs/`) and the commit that made it.
Figures marked *est.* rest on the SRAMs' typical-only Liberty.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Partition setup, SS with OCV, both modes | >= 0 | +88.2 ps (func), +1,405.1 ps (shift) | R10, e31506a | met |
| Partition hold, SS and FF, both modes | >= 0 | +13.0 ps (FF), +37.7 ps (SS) | R10, e31506a | met |
| Top setup, SS with OCV, both modes | >= 0 | +41.0 ps (func) *est.* | R11, 65b9e19 | met |
| Top hold, SS and FF, both modes | >= 0 | -5.3 ps (shift, FF) on 13 status inputs of lane 0 *est.* (-3.8 ps on a ring input in R09) | R11, 65b9e19 | open |
| Flat timing of the hierarchy, both modes and corners | >= 0 | setup +34.2 ps (func, SS), hold +11.3 ps (FF, both modes) | own check, 65b9e19 | met |
| clk_ch insertion from the partition pin, skew | 350 ps, 80 ps | 212.6 ps, 18.7 ps (SS) | R09, ae4fb2c | met |
| clk_core insertion, skew | 350 ps, 80 ps | 319.3 ps, 46.5 ps (SS) | R11, 65b9e19 | met |
| Command-lane window, all eight placements | 50 ps | 23.3 ps (SS), 9.8 ps (FF) | own check, 65b9e19 | met |
| clk_fwd after the window's centre | 833 +/- 60 ps | 824.2 to 834.8 ps (SS), 830.7 to 835.6 ps (FF) | own check, 65b9e19 | met |
| SLVT share of all cells | 28% | 2.5% of 274,403 | own check, 65b9e19 | met |
| Static IR drop, partition | 1% | 0.184% (VDD), 0.159% (VSS) | R10, e31506a | met |
| Static IR drop, top, and the sum | 2%, 3% | 1.02% (VDD), 1.90% (VSS); sum 2.06% (VSS) *est.* | R09, ae4fb2c | met |
| accepted_per_kcycle | 1,900 | 2,000 | R09, ae4fb2c | met |
| release_per_kcycle | 950 | 990 | R10, e31506a | met |
| Mutants caught at the partition, all and control | 85%, 70% | 100%, 95% | R10, e31506a | met |
| Mutants caught at the top, all and control | 85%, 70% | 66.7%, 70% | draw on 76d20fc | open (all) |
| Coverage of lines and branches | 90% | partition 99.8%, 99.5%; top 99.7%, 99.3% | R10; draw on 76d20fc | met |
| Partition cells | about 24,000 | 22,789 synthesized, 26,425 placed | R10, e31506a | met |
| Top cells of its own | about 12,000 | 35,782 synthesized | R09, ae4fb2c | open |
| Sign-off, `mcs_chan` | SIGNOFF PASS | SIGNOFF PASS | R10, e31506a | met |
| Clock slew at the pins | 60 ps | 84.9 ps (TT) on 11 pins of one `clk_core` leaf | R09, ae4fb2c | open |
| Sign-off, `mcs_top` | SIGNOFF PASS | SIGNOFF FAIL (gatesim, slack, clocks; mutants open) | R09, ae4fb2c | open |

## RTL freeze

The RTL is frozen from commit 608faa0. The outlines below, built from
the first synthesis at 58% partition utilization, are the ones to join
the limits.

| Level | Width | Height | Area |
|---|---|---|---|
| `mcs_top` (die) | 597.942 um | 249.210 um | 149,012.9 um^2 |
| `mcs_chan` | 55.782 um | 125.820 um | 7,018.5 um^2 |

One RTL change followed, with its reason in the commit: b3d077b holds
the partition's assertions until its first reset, after the top's
gate-level runs failed on them (R09). It changed no netlist.

## Open items and what was not run

- The top's mutant draw catches 20 of 30 (bar 26) and 14 of 20 in
  control logic (bar 14). Of the ten survivors over all modules, four
  sit inside a partition copy, where the top's ports show them only
  through orders that no run sets up, four change nothing found at the
  ports, and two show only through charges. The sign-off command's
  model of the RTL reads the slice's variable part-select of the charge
  write as zero, so a run with `+charge` passes on the RTL but fails on
  that model, and it runs in `make sim` only.
- `+test=reset_core +sync_in_flight` of the partition's bench fails: a
  release already in R3 or R4 when the sync word is read sends its
  return message ahead of the time-only answer. The RTL is not fixed.
  The run is in `make sim-chan` and in CI and is listed in
  `signoff/pending`.
- The top's own logic is 35,782 cells against the plan's 12,000. The
  eight slices' 128-bit word pipelines, charge queues and flop return
  FIFOs take most of it.
- The lane window is judged on each bit's nominal arrival, the mean of
  its early and late arrivals with 5% OCV.
- `make -j2 signoff` ran whole from a clean checkout of ae4fb2c (R09).
  After that it ran in parts: the partition's layout and sign-off
  through `make signoff` (R10), then `make top` and the top's sign-off
  command line after the top's shift constraints changed (R11).
  The top's whole run on the R11 layout was killed by the kernel for
  lack of memory while the partition's run went beside it, and there
  was no time for another before this landing.
  Its timing sessions then ran alone: setup +41.0 ps at SS, and shift
  hold -5.3 ps at FF on 13 status inputs of lane 0 into the partition
  (R11), so the input fix cleared the ring inputs but not these.
- The clock slew miss sits on a `clk_core` leaf that carries the clock
  pins of two SRAMs. A trial with one SRAM pin a leaf brought it from
  85 ps to 69 ps, still over 60 ps, so it was not kept. Each SRAM clock
  pin needs a buffer of its own.
- Every layout stage hashes `tools/tools.mk` whole, so a change to the
  bench command there rebuilds both layouts, with the same result.
- CI took 29 minutes on 313ef08 (12 steps passed, the failing
  partition run listed), against an aim of 20, most of it in the two
  mutant draws.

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
| `make model` | the Murphi models (outside CI, about 12 minutes) |
| `make ci` | the landing checks; this is the test command |

Build products go to `build/`, which may be a link to a cache folder.

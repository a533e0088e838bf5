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

**Status: not signed off.** Neither level has given `SIGNOFF PASS`. The
partition passes every timing, layout, deck, logic, bench, coverage
and gate-level check, and fails on mutants and on its release goal; the
top's sign-off run passed every check that ended before this landing
(R08), and its drc, routing, power, IR and fast-corner results are
still missing. All open items stand in `signoff/pending` with their
figures. RTL freeze is not declared.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run (see `runs/`) and the commit that made it.
Figures marked *est.* rest on the SRAMs' typical-only Liberty.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Partition setup, SS with OCV, both modes | >= 0 | +103.0 ps (func), +1,405.8 ps (shift) | R07, 93903a9 | met |
| Partition hold, SS and FF, both modes | >= 0 | +11.9 ps (shift, FF) | R07, 93903a9 | met |
| Top setup, SS with OCV, both modes | >= 0 | +50.2 ps (func), +629.5 ps (shift) *est.* | R08, 93903a9 | met |
| Top hold, SS and FF, both modes | >= 0 | +35.1 ps (SS, sign-off); +11.9 ps (FF, flow's extraction) *est.* | R08, R06, 93903a9 | met; FF not yet by the sign-off command |
| Flat timing of the hierarchy | >= 0 | func met; shift hold -12.3 ps (FF) on partition synchronizers | R06, 93903a9 | open |
| clk_ch insertion from the partition pin, skew | 350 ps, 80 ps | 210.5 ps, 17.6 ps (SS) | R06, 93903a9 | met |
| clk_core insertion, skew | 350 ps, 80 ps | 302.3 ps, 47.4 ps (SS) | R06, 93903a9 | met |
| Command-lane window, all eight placements | 50 ps | 25.6 ps (SS), 10.7 ps (FF) | R06, 93903a9 | met |
| clk_fwd after the window's centre | 833 +/- 60 ps | 823 to 832 ps (SS), 830 to 836 ps (FF) | R06, 93903a9 | met |
| SLVT share of all cells | 28% | 2.0% of 269,156 | R06, 93903a9 | met |
| Static IR drop, partition | 1% | 0.177% | R07, 93903a9 | met |
| Static IR drop, top, and the sum | 2%, 3% | not measured: R08 ended before its ir check | R08, 93903a9 | open |
| accepted_per_kcycle | 1,900 | 2,000 | `make sim`, 537c752 | met |
| release_per_kcycle | 950 | 990 (top's bench); 925 in R07 with the wrong core period | `make sim`, 537c752; R07 | open at the partition |
| Mutants caught, all and control | 85%, 70% | top 26.7%, 60%; partition 70%, control met | CI draw, R07 | open |
| Coverage of lines and branches | 90% | passed | R07, 93903a9 | met |
| Partition cells | about 24,000 | 22,789 synthesized, 26,177 placed | R07, 93903a9 | met |
| Top cells of its own | about 12,000 | 35,782 synthesized | R06, 93903a9 | open |
| Sign-off, `mcs_chan` | SIGNOFF PASS | SIGNOFF FAIL (mutants, goals) | R07, 93903a9 | open |
| Sign-off, `mcs_top` | SIGNOFF PASS | no verdict: 9 checks passed before the run was stopped at landing | R08, 93903a9 | open |

## Open items and what was not run

- Mutants: the first draw over the whole RTL caught 8 of 30 and 12 of
  20 in control logic, the partition's own draw 21 of 30. Three
  survivors are caught by checks added since; the draw has not been run
  again on them.
- Flat timing of the hierarchy misses shift-mode hold by 12.3 ps at the
  fast corner on the first stages of each partition's `clk_ring` and
  `clk_ch` synchronizers, which the top clocks through separate
  multiplexers. The fix, a second shift clock in the partition's
  constraints, is not made yet.
- The top's own logic is three times the planned 12,000 cells.
- The partition's release goal failed in R07 because the bench gave the
  partition's period to `clk_core`; the bench is corrected and the
  partition's sign-off has not been run again.
- The lane window is judged on each bit's nominal arrival, the mean of
  its early and late arrivals with 5% OCV. Taken from the earliest
  early to the latest late arrival, it reads 93 to 107 ps.
- `make signoff` has been run stage by stage, not in one piece from a
  clean checkout. CI takes about 45 minutes, against an aim of 20,
  most of it in the mutant draw.
- RTL freeze is not declared, so the outline has not joined the limits
  and coverage is not yet part of CI. The partition's coverage passed
  in R07.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the partition (`chan/`), the top (`top/`) and shared wrappers (`common/`) |
| `tb/`, `model/` | self-checking top-level bench, back-end, link and ring models, reference model |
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
| `make sim` | the bench's twelve runs on the RTL |
| `make chan` | the partition from RTL to GDS, views and clock reports |
| `make top` | the top from RTL to GDS with the partition's views |
| `make signoff` | both levels rebuilt, the sign-off command on each, then the project's own checks |
| `make model` | the Murphi models (outside CI, about 12 minutes) |
| `make ci` | the landing checks; this is the test command |

Build products go to `build/`, which may be a link to a cache folder.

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

![Routed top level of release 1.3, run R30 in the working tree of 7482011, rebuilt byte for byte by R36 from a clean checkout of aa9e597; drawn by flow/top_picture.tcl](doc/layout.png)

**Status: release 1.3 is not signed off. In R36, one `make signoff` from a clean checkout of aa9e597, `mcs_chan_eco` gives SIGNOFF PASS and `mcs_top_eco` SIGNOFF OPEN: every check of the top passes but its goals, where `accepted_per_kcycle` is 1,570 against 1,900. Of the project's checks that follow, only the partition's start utilization fails. Both misses are listed in `signoff/pending`, and nothing else failed. Only SIGNOFF PASS is signed off.**
Release 1.3 mends four faults of release 1.2 (*Velan-MCS specification*,
section 13). Each partition copies its four configuration registers
into the subchannel domain one by one, a batch successor competes with
its own finish time and the open row wins a tie, the partition's
virtual time is held against the exact least pending finish time and
rises again when the hold ends, and no functional reset cuts a count
copy's handshake. The RTL, bench and model changes are patches in
`eco/`, applied by make after release 1.2's to a copy of the sources.
The partition grew by about 2,000 synthesized cells, so both levels
are laid out again by the 1.1 flow, on the 1.1 floorplans, in a
release tree (`build/release_1_3`). No port, pin or outline changes,
and the partition's abstract is that of release 1.1 byte for byte.
Release 1.2's ECO scripts (`flow/patch*`, `scripts/eco_checks.mk`,
`tools/equivalence_eco.mk`) stay in the tree outside the build and CI,
and run at 258efb1. *Velan-MCS release notes* gives what each release
changed.

One `make signoff` from a clean checkout of aa9e597 (run R36) rebuilt
release 1.1 with R21's digests beside both release levels, and signed
both off side by side, judging the rows of record that R31 wrote. It
gave `SIGNOFF PASS mcs_chan_eco` (29 checks) and `SIGNOFF OPEN
mcs_top_eco` (30 checks passed, open: goals). The top's mutant draw
caught 27 of 30 and 16 of 20 in control logic, against bars of 26 and
14. Of the project's eight checks that followed, seven passed and
`utilization` failed on the partition's start. The partition's
equivalence and the 49 bench runs with the bound checks then passed,
and make exited non-zero on the utilization check. In the same clone
the hand-off views and the 32 lane reports of aa9e597 then all passed.
Release 1.1's hold-buffer target, the partition's start utilization
and the steady-state throughput goal stay open, listed in
`signoff/pending`. The commits after aa9e597 change only documents and
run records.

## Targets of release 1.3

The table gives each target against release 1.2's figure (R26, R28)
and release 1.3's, with the run and commit that made it. R30 laid
release 1.3 out in the working tree of 7482011, and R36 is one `make
signoff` from a clean checkout of aa9e597, whose layouts equal R30's
byte for byte, as did those of R31 to R35. Figures marked *est.* rest on
the SRAMs' typical-only Liberty.

| Target | Bound | 1.2 | 1.3 | Run, commit | State |
|---|---|---|---|---|---|
| Fault 1: a write copies only its own register | test `config_copy`, both benches | fails | passes | R30, R36 | met |
| Fault 2: own finish time, open row wins a tie | test `batch_order`, cases a, e, k, t | fails | passes | R30, R36 | met |
| Fault 3: VT held against the exact least pending finish | test `vt_release` | fails | passes | R30, R36 | met |
| Fault 4: no held count changes within a core period of a load | test `discard_copy` with the count load check | 12 faults a copy | 0 | R30, R36 | met |
| 1.1 databases, views and GDS rebuilt by make | R21's digests | 20 of 20 | 20 of 20 | R36, aa9e597 | met |
| Ports, pins, pin order, outline against 1.1, both levels | sign-off `frozen` | top refused (tool) | 4 of 4 items at each level | R36, aa9e597 | met |
| Partition abstract | 1.1's byte for byte | equal | equal | R30, R36 | met |
| Partition setup, func / shift, SS | at least 0 | +65.6 / +1,403.0 ps | +71.8 / +1,404.5 ps (the flow's own report: +38.4 ps, on a configuration copy under its maximum delay) | R36, aa9e597 | met |
| Partition hold, func / shift, FF | at least 0 | +12.8 / +10.4 ps | +12.3 / +10.8 ps | R36, aa9e597 | met |
| Top setup, func SS | at least +19.3 ps (1.1 target) | +71.8 ps | +103.7 ps (the flow's report: +91.0 ps) | R36, aa9e597 | met |
| Top setup, shift SS | at least 0 | +701.4 ps | +772.4 ps | R36, aa9e597 | met |
| Top hold, func / shift, FF | at least 0 | +9.2 / +11.1 ps | +11.1 / +11.1 ps | R36, aa9e597 | met |
| Flat timing, setup func SS / hold func FF / hold shift FF | at least 0 | +53.8 / +7.5 / +11.0 ps | +38.4 / +4.1 / +11.3 ps | own check, R36 | met |
| Lane window at the partition pins, eight placements, SS / FF | at most 50 ps | 28.5 to 29.2 / 12.5 to 13.0 ps | 28.4 to 29.3 / 13.0 to 13.4 ps | `make lanes-eco`, R36 | met |
| Lane window at the top's pins, eight lanes, SS / FF | at most 50 ps | 29.5 to 31.1 / 14.4 to 15.4 ps | 29.3 to 31.3 / 14.8 to 15.4 ps | `make lanes-eco`, R36 | met |
| `clk_fwd` after the window's centre, both pin sets | 833 +/- 60 ps | 805.9 to 851.5 ps | 808.0 to 855.3 ps | `make lanes-eco`, R36 | met |
| Hold buffers in the top | at most 1,500 (1.1 target) | 3,320 | 2,735 | R30 | open, listed |
| Hold buffers between a command or `clk_fwd` pin and the top's pin | none | 0 | 0 | R30 | met |
| Top placed cells / cell area | at most 46,500 / 7,100 um^2 | 44,278 / 6,907.0 um^2 | 43,442 / 6,892.2 um^2 | R36, aa9e597 | met |
| Top power, throughput run | at most 115 mW | 104.8 mW *est.* | 113.3 mW *est.* (the longer workload run moves the activity) | R36, aa9e597 | met |
| Partition cells, synthesized / placed | about 24,000, 25% allowed | 22,739 / 26,448 | 24,730 / 29,001 | R36, aa9e597 | met |
| `clk_ch` in the partition, insertion / skew, SS | 350 / 80 ps | 202.8 / 14.6 ps (mean, R26) | 206.8 / 15.4 ps | R36 | met |
| `clk_core` insertion / skew, SS | 350 / 80 ps | 319.3 / 74.9 ps | 336.7 / 65.5 ps | R36 | met |
| Clock slew at the clock pins, TT | 60 ps | 29.2 ps, partition 37.0 ps | 29.1 ps (the flow's report: 33.3 ps), partition 31.9 ps | R36 | met |
| Static IR drop, partition VDD / VSS | 1% | 0.168 / 0.167% | 0.213 / 0.181% | R36 | met |
| Static IR drop, top VDD / VSS, and the sum | 2%, 3% | 0.746 / 0.946%, 1.113% | 0.833 / 0.560%, 1.045% | R36, own check | met |
| SLVT share of all cells | 28% | 1.6% | 2.8% of 275,450 | own check, R36 | met |
| Scan chains | all 36 shift, balanced | 36 of 36, longest 2,252 | 36 of 36; top 2,251 to 2,252, partition 1,834, 1,834, 1,834, 122 | own check, R36 | met |
| Partition start utilization | 58 +/- 0.5% (floorplan target) | within it (R28) | 61.6% | own check, R36 | open, listed |
| `accepted_per_kcycle`, steady state | at least 1,900 | 2,000 before the first stall (1,070 to 1,570 in steady state on the 1.2 RTL) | 1,570 (sign-off bench), 1,074 to 1,570 over four seeds | R30, R36 | open, listed |
| `release_per_kcycle` | at least 950 | 1,000 | 1,000 at the top, 990 with the partition as the level under test | R36 | met |
| Mutants at the partition, all / control | 85% / 70% | 100% / 95% | 96.7% / 85% | R36 | met |
| Mutants at the top, all / control | 85% / 70% | 86.7% / 80% | 90% / 80% (27 of 30, 16 of 20) | R36, aa9e597 | met |
| Coverage, lines and branches | 90% | partition 100, 100%; top 99.7, 99.4% | partition 100, 100%; top 99.7, 99.4% | R36 | met |
| Sign-off, `mcs_chan_eco` | SIGNOFF PASS | PASS (R28) | SIGNOFF PASS, 29 checks, `record` judged | R36, aa9e597 | met |
| Sign-off, `mcs_top_eco` | SIGNOFF PASS | OPEN on `frozen` (R28) | SIGNOFF OPEN, 30 checks passed, open: goals (`accepted_per_kcycle`, listed) | R36, aa9e597 | open |
| CI (`make ci`, empty HOME) | under 20 minutes | 892 s (R29) | 897 s, 12 of 12 steps | clean clone of aa9e597, R36 | met |

Release 1.2's figures against release 1.1, and release 1.1's against
1.0, stand in *Velan-MCS release notes*, sections 2 and 3. Release 1.0
stays buildable from its commit: `git checkout f6098a1` and `make
signoff` rebuild it as R17 did, and `git checkout 258efb1` gives
release 1.2's ECO flow and `make signoff`.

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

`make handoff-eco` builds the views of release 1.3 from the release
tree: for both levels the GDS with fill, the netlist with scan and
with supply pins, the LEF abstract (the partition's equal to 1.1's),
Liberty at SS, TT and FF (each written in a session of its own), SPEF
at each corner and the SDC of both modes at the pins, lists each in a
manifest and loads each once as integration would. `make lanes-eco`
writes the 32 lane-window reports, at the partition pins and at the
top's own ports, and judges each against the limits. In R36 both ran
in a clean checkout of aa9e597. The manifest names aa9e597 and R36 for
all 32 views, and all 18 view steps, 18 loads, both GDS loads and both
pin maps passed. All 32 lane reports passed. `make
handoff` and `make lanes` still give the views and reports of release
1.1. *Velan-MCS integration notes* is the block's datasheet.

## Open items and what was not run

- `accepted_per_kcycle` in steady state is 1,570 in the sign-off
  bench's workload run, against the goal of 1,900 (`signoff/pending`,
  row `mcs_top_eco:goals:bench_accepted_per_kcycle`). Over four seeds
  the worst window is 1,074 to 1,570. Slices 3 and 7 carry thread 255
  at stride 255, their scrub stall (*Velan-MCS specification*, section
  3.3) holds their intake for 330 to 560 core cycles every 1,500 to
  2,000, and the link buffer fills with their requests and stops the
  link. Meeting the goal needs the stall rule to be measured from the
  previous pass's start of the segment that holds the next word, about
  135 flip-flops in each slice, which release 1.3 does not make. Until
  release 1.2 the figure was taken over 600 cycles after 100 of
  warm-up, before the first stall, and read 2,000.
- The top's draw in R36 caught 27 of 30 and 16 of 20 in control
  logic. Of its survivors, partition 0's `miss_cost` copy whose source
  hold loads in every cycle changes nothing that the ports show, and
  *Velan-MCS verification*, section 8, explains the others. Its
  section 10 lists every survivor. Three checks, added to
  `single_credit`, `reset_chan` and `bank_hold` in 92a2b3e, catch the
  survivors of R32's draw in partition 4's `credit_init` write, slice
  3's scrub stall and partition 0's least pending tree. The scrub check
  covers the two lanes of the race, and the tree check one node
  position in each partition.
- The count copies restart with the ring reset, so a read whose answer
  leaves within 8 ring cycles of the end of a ring reset can return
  zero (*Velan-MCS interface*, section 9.3). Release 1.2 answered the
  first frame after a ring reset with a fresh partition count. The
  bench saw the latest zero 4 ring cycles after the end, from one seed
  and one clock phase.
- The top bench's `reset_ring` run with the skewed synchronizer model
  fails on release 1.2 and 1.3 alike: a three-cycle draw of the top's
  ring reset synchronizer drops the bench's first frame whole, as
  *Velan-MCS interface*, section 9.1 requires. The run is in no run
  list. The interface now says that a reset pin changing off its
  clock's input timing can end its reset a cycle later.
- The sign-off benches hold twelve runs each, so the runs that release
  1.3 added (`config_copy`, `batch_order`, `vt_release`,
  `discard_copy`) run only in `make sim-eco` and CI, not in the sign-off
  command's bench, mutant and coverage checks. The twelve top runs take
  11.6 s of CPU together in the command's simulator (R35), against the
  40 s that it asks for.
- Fault 4's test catches a changed held count by chance: seeds 1 to 3
  hit 12, 9 and 9 of 160 resets per copy on release 1.2.
- The partition's flow reports +38.4 ps of setup at SS on a
  configuration copy path under its maximum delay, and the sign-off
  command +71.8 ps on its own timing of the same layout.
- Three mutants of the copy wrappers (a destination or hold register
  that loads in every cycle) survive the sign-off bench in some draws.
  They move a load earlier within the age rule, so no port shows them.
  The project's bound checks (`make sim-eco`) fail all three, but the
  sign-off bench may not reach inside the design.
- *Velan-MCS interface* leaves open at which rise `parity_errors`
  counts a bad word, and the bench allows three rises.
- The top holds 2,735 hold buffers against the 1.1 target of 1,500
  (`signoff/pending`, row `top_hold_buffers`), 3,320 in release 1.1.
  Of them, 1,998 serve shift-mode hold on register data at FF, on
  paths from one functional clock root to another, which in shift all
  carry `scan_clk` and share little of the tree. They are the capture
  paths of scan test, so their hold is kept.
- The design has no capture mode of its own. Shift mode times every
  register's data pin with `scan_en` high, which stands in for capture
  hold, and no ATPG was run.
- Three of the top's survivors are changes that no port shows.
  *Velan-MCS verification*, section 8, gives the logic each sits in and
  why.
- Review case 1 (two-clock FIFO entering reset) as written did not hold.
  The message model found a related order at the end of a reset, fixed
  in fc27924. The skewed-synchronizer runs never showed either, so only
  the model covers it. Its stepped run (about ten minutes) stands
  outside `make model`, whose normal run takes close to its 300-second
  limit on a loaded machine.
- The partition's own bench counts for mutants and coverage but not at
  a release, where the top's bench alone catches 90% of the partition's
  mutants and 80% in control logic. The release bars (`make
  release-eco`) were not run on release 1.3.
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
  350 ps budget from the block pin, up to 330.4 ps in lane 7 at SS in
  release 1.3. The specification's budget counts from the partition pin
  (206.8 ps).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the partition (`chan/`), the top (`top/`) and shared wrappers (`common/`), as frozen for release 1.1 |
| `eco/` | the changes of releases 1.2 (`rtl.patch`, `bench.patch`) and 1.3 (`rtl_1_3.patch`, `bench_1_3.patch`) as patches of the RTL and of the bench and model, applied by make in name order to a copy |
| `tb/`, `model/` | self-checking top-level bench, the partition's own bench and port checker, back-end, link and ring models, reference model |
| `formal/` | Murphi models of the messages and of the slice pipeline |
| `constraints/` | SDC of each level and mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and their settings by level; `release.mk` builds release 1.3 with them in a release tree; release 1.2's ECO stages are `patch_*` (not included since 1.3, run at 258efb1) |
| `tools/` | everything that names a synthesis, layout, simulation or equivalence tool; see `tools/README.rst` |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the project's own checks (floorplan and scan, lane window, flat timing, SLVT share, utilization, cell count, IR sum, scan shift, four-state run, the frozen digests of release 1.1 and the LEF comparison); release 1.2's ECO checks are in `eco_checks.mk`, not included since 1.3 |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | table of layout and sign-off runs, and a record of each run that decided something |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD, KLayout, Verilator, `patch` and the machine's
`signoff` command, which is the project's sign-off. The synthesis,
layout, simulation and equivalence tools and their versions are named
in `tools/README.rst`.

Release 1.3 is built from this checkout. Release 1.1's sources and
layout scripts are those of this checkout too, and make rebuilds its
layouts byte for byte (R36), so `make signoff-1.1` runs its own
sign-off on them, and `git checkout acf7f72` gives its release commit.
Release 1.2 is built with `git checkout 258efb1` and `make signoff`, as
R28 did, and release 1.0 with `git checkout f6098a1` and `make
signoff`, as R17 did.

| Command | Result |
|---|---|
| `make signoff` | release 1.3: release 1.1 rebuilt beside the release tree's layouts of both levels, 1.1 checked against R21's digests, the sign-off command on `mcs_chan_eco` and `mcs_top_eco` side by side, then the project's checks in the release tree, the partition's equivalence and the bench runs with the copy checks |
| `make chan-eco`, `make top-eco` | release 1.3's partition and top, laid out by the 1.1 flow in `build/release_1_3` |
| `make eco-lef` | the release partition's LEF against release 1.1's, byte for byte |
| `make frozen-digests` | the 20 databases, views and GDS of release 1.1 against R21's digests |
| `make sim-eco`, `make sim-eco-fault` | both benches on the patched copy with the copy checks bound, with release 1.3's runs, and their bad cases |
| `make eqcheck-chan-eco` | the release partition's stitched netlist against the patched RTL |
| `make record-eco`, `make release-eco` | the release configurations with `--record`, or with the release bars into `build/release/` |
| `make handoff-eco`, `make lanes-eco` | release 1.3's hand-off views and manifest, and its 32 lane reports |
| `make own-checks-eco` | the project's checks on the release layouts |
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
the release rows afresh, and they are committed with the change. R31
wrote the release rows, and R36 judged them.

CI runs the lock, design, bench, coverage and mutant checks of the two
release configurations on the patched copy (`ci-bench-chan-eco`,
`ci-bench-top-eco`) in one lane at 10 threads. The other lane runs, in
the release tree, the partition's flow to global placement, its stage
check, equivalence and floorplan checks and the top's synthesis, then
the early checks of both release configurations at four threads and
`make sim-eco`. Each lane keeps its steps in order. The 1.1
configurations' source checks left CI with release 1.2, because their
RTL, bench and model are locked and unchanged (`make ci-bench-chan
ci-bench-top` runs them).

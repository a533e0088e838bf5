.. ------------------------------------------------------------------
.. README.rst
.. Table of the layout and sign-off runs
.. ------------------------------------------------------------------

====
Runs
====

Each row is one run of the flow or of the sign-off command. Slack is
in ps at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, and hold at the fast corner (FF), unless
the stage has no clock tree yet, in which case the clocks are ideal and
hold is not judged. Area is standard-cell area without taps and fill.
A record of each run that decided something is kept beside this table.

======  =======  ========  ===================  ======  =====  ======  ========  =====  ========  =========================
Run     Commit   Level     Stage reached        WNS     TNS    Hold    Overflow  DRC    Area um2  Record
======  =======  ========  ===================  ======  =====  ======  ========  =====  ========  =========================
R01     3e6a0e8  mcs_chan  detailed placement   +117.0  0      --      --        --     4,292     r01_chan_first_place.rst
R02     34320d1  mcs_top   detailed placement   -2.7    -2.7   --      0         --     6,140     r02_top_first_place.rst
R03     001dd04  mcs_chan  finish, GDS, views   +74.7   0      +12.6   0         0      4,174     r03_chan_first_route.rst
R04     001dd04  mcs_chan  sign-off, whole run  +62.2   0      +12.4   0         0      4,157     r04_chan_first_signoff.rst
R05     a065eac  mcs_top   finish, GDS, views   -2207   -2207  +10.6   3         0      7,621     r05_top_first_route.rst
R06     93903a9  mcs_chan  finish, GDS, views   +74.9   0      +12.5   1         0      4,174     r06_both_levels_rebuilt.rst
R06     93903a9  mcs_top   finish, GDS, views   +40.3   0      +11.9   3         0      8,242     r06_both_levels_rebuilt.rst
R07     93903a9  mcs_chan  sign-off, whole run  +103.0  0      +11.9   --        0      4,174     r07_chan_signoff.rst
R08     93903a9  mcs_top   sign-off, partial    +50.2   0      --      --        --     8,242     r08_top_signoff.rst
R09     ae4fb2c  mcs_chan  make signoff, GDS    +62.9   0      +13.1   1         0      4,197     r09_make_signoff.rst
R09     ae4fb2c  mcs_top   make signoff, GDS    +6.5    0      +11.3   5         0      8,489     r09_make_signoff.rst
R09     ae4fb2c  mcs_chan  sign-off, whole run  +88.2   0      +13.0   --        0      4,197     r09_make_signoff.rst
R09     ae4fb2c  mcs_top   sign-off, whole run  +9.2    0      -3.8    --        0      8,489     r09_make_signoff.rst
R10     e31506a  mcs_chan  sign-off, whole run  +88.2   0      +13.0   --        0      4,197     r10_chan_signoff_pass.rst
R11     65b9e19  mcs_top   finish, GDS, views   +34.2   0      +11.3   2         0      8,511     r11_top_signoff.rst
R11     5d4466d  mcs_top   sign-off, partial    +41.0   0      -5.3    --        --     8,511     r11_top_signoff.rst
R12     bfb6325  mcs_top   finish               +64.8   0      +11.8   3         0      7,633     r12_top_clock_hold.rst
R13     065e580  mcs_top   sign-off, mutants    --      --     --      --        --     --        r13_top_mutants.rst
R14     220087e  both      hand-off views       --      --     --      --        --     --        r14_handoff.rst
R15     a12cfe8  mcs_chan  finish, GDS, views   +53.8   0      +12.8   1         0      4,218     r15_chan_signoff.rst
R15     a12cfe8  mcs_chan  sign-off, whole run  +62.2   0      +12.7   --        0      4,218     r15_chan_signoff.rst
R16     70920f7  mcs_top   finish, GDS, views   +7.2    0      +11.9   2         0      7,592     r16_top_signoff.rst
R16     5a677d9  mcs_top   sign-off, stopped    +19.3   0      +11.6   --        0      7,592     r16_top_signoff.rst
R16     1c91598  mcs_top   sign-off, whole run  +19.3   0      +11.6   --        0      7,592     r16_top_signoff.rst
R17     f6098a1  mcs_chan  make signoff, GDS    +53.8   0      +12.8   1         0      4,218     r17_clean_make_signoff.rst
R17     f6098a1  mcs_chan  sign-off, whole run  +62.2   0      +12.7   --        0      4,218     r17_clean_make_signoff.rst
R17     f6098a1  mcs_top   make signoff, GDS    +7.2    0      +11.9   2         0      7,592     r17_clean_make_signoff.rst
R17     f6098a1  mcs_top   sign-off, whole run  +19.3   0      +11.6   --        0      7,592     r17_clean_make_signoff.rst
R17     f6098a1  mcs_chan  sign-off, release    +62.2   0      +12.7   --        0      4,218     r17_clean_make_signoff.rst
R17     f6098a1  mcs_top   sign-off, release    +19.3   0      +11.6   --        0      7,592     r17_clean_make_signoff.rst
R18     b689a22  mcs_top   finish, GDS, views   +7.2    0      +11.9   2         0      7,592     r18_release_1_0_baseline.rst
R19     947ee10  mcs_top   global route, A      +72.0   0      +9.6    --        --     7,375     r19_top_area_power.rst
R19     947ee10  mcs_top   global route, B      +61.0   0      +9.5    --        --     7,028     r19_top_area_power.rst
R19     947ee10  mcs_top   global route, C      +61.0   0      +9.5    --        --     6,917     r19_top_area_power.rst
R19     947ee10  mcs_top   global route, D      +64.0   0      +9.4    --        --     6,936     r19_top_area_power.rst
R19     341354c  mcs_top   finish, GDS, views   +66.9   0      +10.6   5         0      6,907     r19_top_area_power.rst
R20     1e57f4b  mcs_chan  sign-off, whole run  +62.2   0      +12.7   --        0      4,218     r20_release_1_1_signoff.rst
R20     1e57f4b  mcs_top   sign-off, whole run  +71.8   0      +9.2    --        0      6,907     r20_release_1_1_signoff.rst
R21     acf7f72  mcs_chan  sign-off, whole run  +62.2   0      +12.7   --        0      4,218     r21_clean_make_signoff.rst
R21     acf7f72  mcs_top   sign-off, whole run  +71.8   0      +9.2    --        0      6,907     r21_clean_make_signoff.rst
R22     c4789e1  both      bench, 1.1 RTL       --      --     --      --        --     --        r22_copy_bound_on_1_1.rst
R23     77f995e  both      bench, source only   --      --     --      --        --     --        r23_count_readback_bench.rst
R24     e00b8a4  mcs_chan  ECO, empty patch     +62.2   0      +12.7   --        0      4,218     r24_eco_empty_patch.rst
R25     e00b8a4  mcs_chan  ECO sign-off         +65.6   0      +10.4   --        0      4,232     r25_eco_layouts.rst
R25     1db63d3  mcs_top   ECO sign-off         +71.8   0      +9.2    --        0      6,907     r25_eco_layouts.rst
R26     d1805b8  mcs_chan  ECO sign-off, clean  +65.6   0      +10.4   --        0      4,232     r26_clean_make_signoff.rst
R26     d1805b8  mcs_top   ECO sign-off, clean  +71.8   0      +9.2    --        0      6,907     r26_clean_make_signoff.rst
R26     d1805b8  mcs_chan  ECO release bars     +65.6   0      +10.4   --        0      4,232     r26_clean_make_signoff.rst
R27     e10e3e4  mcs_chan  ECO release bars     +65.6   0      +10.4   --        0      4,232     r27_release_bars_eco.rst
R27     e10e3e4  mcs_top   ECO release bars     +71.8   0      +9.2    --        0      6,907     r27_release_bars_eco.rst
R27     258efb1  mcs_chan  1.1 sign-off         +62.2   0      +12.7   --        0      4,218     r27_release_bars_eco.rst
R28     258efb1  mcs_chan  ECO sign-off, clean  +65.6   0      +10.4   --        0      4,232     r28_clean_make_signoff.rst
R28     258efb1  mcs_top   ECO sign-off, clean  +71.8   0      +9.2    --        0      6,907     r28_clean_make_signoff.rst
R29     c284057  mcs_chan  1.1 sign-off         +62.2   0      +12.7   --        0      4,218     r29_ci_lanes_and_1_1_signoff.rst
R29     c284057  mcs_top   1.1 sign-off         +71.8   0      +9.2    --        0      6,907     r29_ci_lanes_and_1_1_signoff.rst
R30     7482011  mcs_chan  finish, GDS, views   +38.4   0      +12.0   --        0      4,518     r30_release_1_3_layouts.rst
R30     7482011  mcs_top   finish, GDS, views   +91.0   0      +11.3   --        0      6,892     r30_release_1_3_layouts.rst
R31     0b9c3c7  mcs_chan  1.3 sign-off, clean  +71.8   0      +10.8   --        0      4,518     r31_clean_make_signoff.rst
R31     0b9c3c7  mcs_top   1.3 sign-off, clean  +103.7  0      +11.1   --        0      6,892     r31_clean_make_signoff.rst
R32     08a05f3  mcs_chan  1.3 sign-off, clean  +71.8   0      +10.8   --        0      4,518     r32_signoff_and_handoff.rst
R32     08a05f3  mcs_top   1.3 sign-off, clean  +103.7  0      +11.1   --        0      6,892     r32_signoff_and_handoff.rst
R33     08a05f3  mcs_chan  1.3 sign-off, clean  +71.8   0      +10.8   --        0      4,518     r33_clean_make_signoff.rst
R33     08a05f3  mcs_top   1.3 sign-off, stop   --      --     --      --        --     6,892     r33_clean_make_signoff.rst
R34     e1085bf  mcs_chan  1.3 sign-off, clean  +71.8   0      +10.8   --        0      4,518     r34_clean_make_signoff.rst
R34     e1085bf  mcs_top   1.3 sign-off, clean  +103.7  0      +11.1   --        0      6,892     r34_clean_make_signoff.rst
R35     07db83a  mcs_chan  1.3 sign-off, clean  +71.8   0      +10.8   --        0      4,518     r35_clean_make_signoff.rst
R35     07db83a  mcs_top   1.3 sign-off, clean  +103.7  0      +11.1   --        0      6,892     r35_clean_make_signoff.rst
R36     aa9e597  mcs_chan  1.3 sign-off, clean  +71.8   0      +10.8   --        0      4,518     r36_clean_make_signoff.rst
R36     aa9e597  mcs_top   1.3 sign-off, clean  +103.7  0      +11.1   --        0      6,892     r36_clean_make_signoff.rst
======  =======  ========  ===================  ======  =====  ======  ========  =====  ========  =========================

R01 ran with ``BATCH_DEPTH`` at 48 and R02 on the top's first RTL. R02
gives the top's own area. Its WNS is that of ``clk_core``; the worst
``clk_ch`` endpoint, a ``scan_en`` path into a partition, missed by
39.7 ps. R04's figures are the sign-off command's, on the layout of
R03 before the lane cells were resized. R05's WNS is the one
scan-chain hop that its constraints left unrelated; without it clk_core
had +10.0 ps. The overflow column gives the tracks left over after
global routing on edges that still had free tracks; detailed routing
then ended with no violation in every run. R08 ended before its fast
corner and its DRC deck, so its hold and DRC cells are empty. R11's whole run
was killed for lack of memory; its sign-off row gives the timing
sessions that ran alone after it, so its DRC cell is empty. R12 laid
out the netlist and partition views of 65b9e19 again with the flow
changes of the closure work and ran no GDS or views. R13 drew the top's
mutants alone, and R14 built the hand-off views and lane reports from
the layouts of R11. R16's first sign-off run was stopped after its
slack check failed only on a stale row of the pending list, and its
second run gave SIGNOFF PASS. R17 is one ``make signoff`` from a clean
checkout of f6098a1, which rebuilt both levels and signed them off,
and its record also gives the sign-off runs with the release bars.
R18 rebuilt the 1.0 layouts to read their hold buffers, power and
lanes. R19's rows A to D stopped at global route, where each step was
judged, and their hold is the flow's at FF. They ran on working trees
whose changes 947ee10 holds, but for D's, which was taken back. Row E
went on to the finish. R20 signed off R19's run E with ``make record``.
R21 is one ``make signoff`` from a clean checkout of acf7f72.
R22 ran both benches with the copy bound of 12 on the 1.1 RTL, and R23
the runs of the count readback on the patched sources and on the 1.1
RTL. R24 ran the ECO flow with an empty patch on the 1.1 partition.
R25 built both ECO levels and signed them off with ``--record``, the
bench patch then holding only the copy bound. R26 is one ``make
signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of d1805b8.
R26's release row ran the partition's release bars on R25's layouts.
R27 ran the release bars of both ECO levels on R26's layouts, and the
1.1 partition's sign-off at 258efb1. R28 is one ``make signoff`` from a
clean checkout of 258efb1, which judged the rows of R26. The
partition's hold in R25 to R28 is that of shift mode at FF. R29 ran
release 1.1's whole sign-off on its layouts, rebuilt on a new machine
with R21's digests, and timed CI in two lanes.
R30 laid release 1.3 out again with the 1.1 flow in the release tree,
first on release 1.2's sources and then on 1.3's, in the working tree;
its figures are the flow's own reports. R31 is one ``make signoff
SIGNOFF_OPTIONS=--record`` from a clean checkout of 0b9c3c7, whose
layouts equal R30's byte for byte; its figures are the sign-off
command's. R32 is one ``make signoff`` from a clean checkout of
08a05f3, which judged R31's rows, with the hand-off views and lane
reports built in the same clone; a by-hand command in that clone
failed one of the project's checks on file dates. R33 is one ``make
signoff`` from another clean checkout of 08a05f3, with nothing else
run in it, stopped before the top's sign-off had finished. R34 and R35
are whole ``make signoff`` runs from clean checkouts of e1085bf and of
07db83a, whose bench adds three checks, each failing only on listed
items; R35 also built the hand-off views and lane reports. R36 is the
same at aa9e597, which mends a race in CI between the stamps of its two
lanes, with the hand-off views, lane reports and CI run on it.

.. ------------------------------------------------------------------
.. r19_top_area_power.rst
.. Top hold buffers, noise buffers and SRAM clocks cut
.. ------------------------------------------------------------------

=====================================================
R19: the top's area and power recovered for 1.1
=====================================================

1. Causes
=========

R18 read the 1.0 top and found three costs that no limit asked for.

- Shift mode needed 80% of the 7,063 hold buffers. Its budgets at the
  functional ports placed every chain between a partition's command
  pins and the top's pins (1,866 buffers), and its hold margins were
  stacked at the clock tree (10 ps), global route (8 ps) and ECO (5 ps).
- The router's design repair at global route added 4,284 buffers
  (``load_slew*``) on nets into or over the partitions and SRAMs
  (RSZ-9972). On the same global routes, before that repair,
  ``report_check_types -max_slew -max_capacitance -max_fanout
  -violators`` listed no net. These are noise cures, and neither the
  specification nor sign-off times crosstalk.
- All 24 SRAM clock pins were clocked in every cycle, and the SRAM
  model charges 1.345 pJ on each clock edge.

2. Changes
==========

Each change below was judged at global route of the top, on the
partition of release 1.0, before the next was added.

- Shift constraints (d579ea2). Every functional port keeps a setup
  bound of one shift period and no hold check in shift, with its
  written reason by group, and the sign-off configuration's shift port
  budget covers the scan ports alone. The functional budgets are as
  they were.
- Hold repair once (947ee10). The clock tree stage repairs setup only,
  global route repairs hold with one margin of 8 ps, and the ECO
  repairs what routing leaves at 1 ps. On 1.0 the worst hold endpoint
  lost 7.6 ps from global to extracted routes, and the flow read 0.3 ps
  more than sign-off, so 8 ps covers both. Hold repair may use the
  kit's HB delay cells, which the platform's ``*xp*`` pattern bars
  elsewhere.
- Noise cures off (0eaf812), by the router settings file in
  ``tools/``.
- Scan order (358dc45, 50338bf). After the tree, each chain is
  restitched leaf by leaf, and the four chains share ``clk_core`` out
  to 2,251, 2,252, 2,251 and 2,251 flip-flops (3,072 at most before).
- SRAM clock gates (3556085). Each SRAM clock pin has a kit clock gate
  enabled by its port's access, which the layout sizes to ICGx5 and
  places beside the pin in place of the driver of R12.

The table gives the top at global route, after its repair, for each
step. Setup is the flow's worst functional slack at SS.

=====  ==========================================  ========  =======  =======  =========  =======
Run    Change                                      Hold      Noise    Cells    Area um^2  Setup
                                                   buffers   buffers                      (ps)
=====  ==========================================  ========  =======  =======  =========  =======
R18    release 1.0                                 6,524     4,284    51,406   7,544.9    -60.2
A      shift constraints, hold repair once         4,046     4,337    49,283   7,375.1    +72.0
B      and noise cures off                         4,102     0        45,095   7,028.2    +61.0
C      and HB delay cells for hold                 3,469     0        44,439   6,916.5    +61.0
D      and shift roots balanced (taken back)       3,752     0        44,618   6,936.0    +64.0
E      C with scan order and SRAM clock gates      3,286     0        44,244   6,905.2    +55.0
=====  ==========================================  ========  =======  =======  =========  =======

Run D added buffers at each clock multiplexer's scan input until the
mean shift arrival of every root's registers lay within 8 ps of the
latest. The means came within 7 ps, but hold buffers rose by 283,
because the paths that need them join particular leaves of two roots
whose arrivals the means do not describe. The change was taken back.

3. Run E to the finish
======================

Run E went on through detailed route, the ECO and the finish with
``make top THREADS=8`` (4 minutes from global route). The ECO added 34
cells, and the router left no violation.

====================  ===========  ===========
Figure, flow          R18 (1.0)    Run E
====================  ===========  ===========
Placed cells          51,945       44,278
Hold buffers          7,063        3,320
Cell area, um^2       7,591.6      6,907.0
Setup, SS, func       +7.2 ps      +66.9 ps
Hold, FF, func        +11.9 ps     +10.6 ps
Hold, FF, shift       +11.9 ps     +11.0 ps
====================  ===========  ===========

The 3,320 hold buffers of run E are classed below by
``scripts/hold_buffers.tcl``. None lies between a partition's command
or ``clk_fwd`` pin and the top's pin.

=================================  ========  =======  ====================
Chain end                          Buffers   Chains   Binding scene
=================================  ========  =======  ====================
Register data pin                  2,816     1,128    2,188 shift, 628 func
Gate input (logic)                 216       140      --
SRAM pin                           211       195      108 shift, 103 func
Partition pin                      40        40       35 func SS, 5 shift
Scan input (SI)                    27        16       18 shift, 9 func
Other output                       10        5        shift
=================================  ========  =======  ====================

Of the shift-mode buffers at register data pins, 1,079 end on the
return FIFO's ``message`` registers and most of the rest on the
synchronizers' first stages and the discard counts, which are all
paths from one functional clock root to another. In shift every root
carries ``scan_clk``, and each such path crosses about 300 ps of clock
tree on each side that the two roots do not share, so the 5% OCV alone
takes some 30 ps from its hold slack. These paths are the capture paths
of scan test, and their hold is kept.

4. What failed or went unchecked
================================

- A first attempt at run A's finish was started at six threads. The
  stamps hold each tool's command line, thread count included, so the
  partition began to rebuild; the run was stopped and the build folder
  restored from R18's copy before anything else ran.
- The target of at most 1,500 hold buffers is missed by runs C, D and
  E, three different attempts, and stands in ``signoff/pending``.
- Sign-off of run E is recorded in R20.

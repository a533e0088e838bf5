.. ------------------------------------------------------------------
.. integration.rst
.. Notes for placing Velan-MCS in the SoC
.. ------------------------------------------------------------------

===============================
Velan-MCS integration notes
===============================

1. Block
========

Velan-MCS is a hard block in ASAP7 that schedules requests from two mesh
links onto eight DDR5-4800 subchannels. The SoC places two instances,
one for each half of its memory system. Each instance holds the top
level ``mcs_top`` with eight copies of the partition ``mcs_chan`` and
16 SRAM macros. Its south edge faces the PHY row, and its ports,
word formats and registers are given in *Velan-MCS interface*.

The block's main figures are listed below.

=====================  ==============================================
Item                   Value
=====================  ==============================================
outline                597.942 x 249.210 um
routing layers         M1 to M7, pins on M5, supply pins on M7
supply                 VDD and VSS, 0.63 V at the slow corner
partitions             ``u_chan0`` to ``u_chan7``, all R0, 55.782 x
                       125.820 um each
macros                 8 ``fakeram_256x128``, 8 ``fakeregfile_128x64``
placed cells           44,278 in the top and 26,448 in each partition,
                       255,862 in all, without taps and fill
=====================  ==============================================

The figures in these notes come from the layouts of release 1.2, which
runs R25 and R26 built and judged. The sign-off command passed the
partition and left the top open on one item that it cannot judge (see
the README). The top's own layout is that of release
1.1, and the partition's is the 1.1 layout with the ECO of *Velan-MCS
specification*, section 12. Release 1.2 adds the read-only register
``outstanding`` at ring address 0x11 of each partition and changes
nothing else at the block's pins. The figures were read from the
flow's finish-stage reports, the hand-off views and the lane-window
reports of those layouts, unless a section names another source.
Section 10.3 lists the figures that come from elsewhere or are
estimates.

2. Pins
=======

2.1 Pin map
-----------

Every signal pin is on M5 and sits on the south or the north edge. The
table gives the pin groups of each edge in order from west to east,
with the span of their centres.

=====  ====================  =====  ===================  ==========
Edge   Group                 Pins   Span (um)            Pitch (um)
=====  ====================  =====  ===================  ==========
south  lane 0                88     2.172 to 55.356      0.611
south  lane 1                88     69.564 to 122.748    0.611
south  lane 2                88     136.956 to 190.140   0.611
south  lane 3                88     204.348 to 257.532   0.611
south  link 0                130    262.956 to 298.812   0.278
south  link 1                130    299.100 to 335.004   0.278
south  lane 4                88     340.428 to 393.612   0.611
south  lane 5                88     407.820 to 461.004   0.611
south  lane 6                88     475.212 to 528.396   0.611
south  lane 7                88     542.604 to 595.788   0.611
north  scan chains           72     25.404 to 572.556    spread
north  ring in               9      287.916 to 295.596   0.960
north  clk_ring, rst_ring_n  2      296.556 to 297.516   0.960
north  scan_clk, scan_en,    3      302.316 to 304.236   0.960
       scan_mode
north  clk_core, rst_core_n  2      305.196 to 306.156   0.960
north  ring out              9      587.004 to 594.684   0.960
=====  ====================  =====  ===================  ==========

A lane's 88 pins lie directly under its partition, in the partition's
own order: the 35 status pins, ``rst_ch<i>_n`` and ``clk_ch<i>`` at the
west end, then the 50 command pins with ``clk_fwd<i>`` in their middle.
The eight scan pins of partition ``i`` lie on the north edge above it.

2.2 Supply pins
---------------

The block's supply pins are the top's vertical M7 straps listed below,
which run over 247.068 um of the block's 249.210 um height.

=====  =====  ======  ==========  ==========  ===========
Net    Layer  Straps  Width (um)  Pitch (um)  Length (um)
=====  =====  ======  ==========  ==========  ===========
VDD    M7     69      0.544       8.640       247.068
VSS    M7     69      0.544       8.640       247.068
=====  =====  ======  ==========  ==========  ===========

A partition placed alone has its supply pins on M6, 19 straps of VDD
and 19 of VSS at a pitch of 6.48 um, and its signal pins on M5.

3. Clocks
=========

The SoC provides the clocks below. They are asynchronous to each other
and must run while their reset is low. Insertion is measured from the
block pin to the clock pins of the top's registers at the slow (SS) and
fast (FF) corners, in the finish-stage clock reports of run R20. For
``clk_ch<i>`` the range covers the eight lanes.

==========  ========================  =======  ======  ==============  ==============  ==============
Clock       Source                    Period   Corner  First (ps)      Mean (ps)       Last (ps)
==========  ========================  =======  ======  ==============  ==============  ==============
clk_core    SoC clock generator       1176 ps  SS      244.4           278.2           319.3
clk_core                                       FF      154.5           177.0           207.0
clk_ch<i>   back end of lane i        1666 ps  SS      234.5 to 355.3  242.6 to 376.1  249.4 to 381.8
clk_ch<i>                                      FF      143.6 to 238.5  151.5 to 248.9  162.2 to 256.6
clk_ring    SoC                       10 ns    SS      242.0           243.6           245.0
clk_ring                                       FF      158.9           160.1           161.5
scan_clk    tester, scan shift only   10 ns    none    not measured    not measured    not measured
==========  ========================  =======  ======  ==============  ==============  ==============

The skew of the top's registers at SS is 74.9 ps on ``clk_core``,
25.0 to 63.0 ps on the ``clk_ch<i>`` (the widest in lane 1) and 3.0 ps
on ``clk_ring``, against a limit of 80 ps. Inside each partition
``clk_ch`` reaches its registers 202.8 ps after the partition pin on
average at SS (120.6 ps at FF), with 14.6 ps of skew (14.1 ps at FF)
in the release 1.2 layout of R26.
The partition pin itself is reached 71.6 to 167.8 ps after the block
pin at SS, so the partitions' registers are clocked 274.4 to 370.6 ps
after the block pin on average (160.2 to 227.0 ps at FF). Each SRAM
clock pin is driven by a clock gate that passes only the cycles in
which its port is accessed.
``clk_fwd<i>`` is an output, made in partition ``i`` as the inverse of
``clk_ch<i>`` (section 6.2).

4. Resets
=========

Each reset is active low, must be held low for at least four cycles of
its own clock while that clock runs, and ends two cycles after its pin
rises. Each can be applied alone at any time. The table below
summarizes what one reset alone does, and the full rules are given in
*Velan-MCS specification, section 2.2*.

============  =========  =====================================================
Reset         Clock      Effect when applied alone
============  =========  =====================================================
rst_core_n    clk_core   stops both links and clears every queue and return
                         FIFO. The partitions keep their batch tables and
                         stall their releases. After it ends, every slice
                         sweeps its clocks and the block returns six
                         credits on each link.
rst_ch<i>_n   clk_ch<i>  clears partition i, its queue and its return FIFO.
                         Requests for subchannel i are discarded and counted
                         while it is seen, and the other subchannels go on.
rst_ring_n    clk_ring   resets the ring nodes. The functional domains keep
                         their copies of every register.
============  =========  =====================================================

``rst_ch<i>_n`` must be applied to the back end of lane ``i`` at the
same time, because it sets the command credit count on both sides.

5. Bring-up
===========

The registers are written over the ring. A register is copied into its
functional domain after each write and after each reset of that
domain, so the order below loads every value before it is used.

1. Start every clock and hold every reset low.
2. Release ``rst_ring_n`` and write the top's ``hit_cost`` (hop 0) and
   each partition's ``hit_cost``, ``miss_cost``, ``hold_cycles`` and
   ``credit_init`` (hop ``i + 1``). The top's and every partition's
   ``hit_cost`` must be equal, because a charge is the occupancy less
   the top's ``hit_cost`` and a row hit returns the partition's.
3. Release each ``rst_ch<i>_n`` together with the back end's reset.
4. Release ``rst_core_n``. The block returns six credits on each link
   once every slice whose subchannel is out of reset has swept its 256
   clocks, about 300 core cycles (353 ns at 850 MHz) later.

The mesh end of each link must reset to zero credits with
``rst_core_n`` and may send one request per credit that it holds. A
credit is a one-cycle pulse on ``link<k>_credit``, at most one per link
per cycle.

After ``rst_ring_n`` the ring registers read their reset values while
the functional domains keep their old copies. A later reset of a
functional domain copies the reset values, so every register must be
written again after ``rst_ring_n``. A new ``credit_init`` takes effect
at the next ``rst_ch<i>_n``.

A command credit that a status word with bad parity carried is lost
until the next ``rst_ch<i>_n``. Each partition's ``outstanding``
register (0x11) gives its count of commands sent and not yet credited
back, so a lane at rest that reads more than zero has lost credits
since its last subchannel reset. ``parity_errors`` (0x10) counts the
bad words. The age of both counts and their values through each reset
are given in *Velan-MCS interface*, section 9.3.

6. Timing at the pins
=====================

6.1 Links, ring and status lanes
--------------------------------

The block's budgets count from the mean clock arrival at its registers.
Moved to the pins, they become the delays below, measured from the
clock edge at the block's own clock pin. Each budget moves by the clock
arrival of its reference register at that corner, the late one for
input max and output min delays and the early one for the others, with
the constraints' driving cells on the clock pins. The hand-off
constraints of each corner carry these values for every port.

=====================  ==========  ============  ============  ============
Ports                  Delay       SS, ps        TT, ps        FF, ps
=====================  ==========  ============  ============  ============
link inputs            input max   836.9         770.7         717.3
link inputs            input min   258.2         203.8         160.3
link credits           output max  211.8         266.2         309.7
link credits           output min  -306.9        -240.7        -187.3
ring inputs            input max   5,263.1       5,203.9       5,172.3
ring inputs            input min   224.5         175.1         148.7
ring outputs           output max  4,775.5       4,824.9       4,851.3
ring outputs           output min  -263.1        -203.9        -172.3
status lane            input max   1,217.0       1,217.0       1,217.0
status lane            input min   450.0         450.0         450.0
=====================  ==========  ============  ============  ============

The status lane is timed against ``clk_ch<i>`` at the pin, so its
window of 450 ps before and after each rise needs no move.

6.2 Command lanes
-----------------

The 48 data bits, valid and parity of lane ``i`` leave on the
``clk_ch<i>`` rise, and ``clk_fwd<i>`` rises about half a period later.
*Velan-MCS specification* sets two limits on the lane at the partition
pins. All 50 bits must fall within 50 ps, and the ``clk_fwd`` rise must
come 833 +/- 60 ps after the window's centre. Each bit's early and late
arrival carries 5% OCV on the part of its path that the bits and
``clk_fwd`` do not share. The back end needs 150 ps of setup and hold,
and the route to it adds up to 30 ps.

The worst figures of the eight placements in the sixteen lane-window
reports of R20 at the partition pins are given below. Every placement
holds both limits at both corners.

=============================  ==============  ==============  ==============
Item                           SS              FF              Limit
=============================  ==============  ==============  ==============
window at the partition pins   29.2 ps         13.0 ps         50 ps
                               (u_chan3)       (u_chan3)
clk_fwd after the centre       820.7 to        828.4 to        773 to 893 ps
                               851.5 ps        843.5 ps
back-end setup margin          626.1 ps        641.9 ps        0 ps
back-end hold margin           620.3 ps        636.2 ps        0 ps
=============================  ==============  ==============  ==============

The other seven placements hold 28.5 to 29.1 ps at SS, and the
partition timed alone reads 28.5 ps at SS and 12.6 ps at FF. In
``u_chan3`` at SS the latest bit is ``cmd_data[8]`` and the earliest
are ``cmd_data[12]`` and ``cmd_data[15]``.

At the block pins each bit and ``clk_fwd<i>`` pass one port buffer of
the south strip and nothing else, since the shift constraints give the
command outputs no hold check (release 1.1). ``make lanes`` judges the
lane there as well, with the same limits, and all sixteen reports at
the block pins of R20 hold them.

=============================  ==============  ==============  ==============
Item at the block pins         SS              FF              Limit
=============================  ==============  ==============  ==============
window                         29.5 to         14.4 to         50 ps
                               31.1 ps         15.4 ps
clk_fwd after the centre       805.9 to        823.1 to        773 to 893 ps
                               839.2 ps        839.7 ps
back-end setup margin          610.4 ps        635.5 ps        0 ps
back-end hold margin           632.1 ps        639.1 ps        0 ps
=============================  ==============  ==============  ==============

The widest window at the block pins is that of lane 3. The hand-off
constraints keep every command bit at least 180 ps clear of the
``clk_fwd<i>`` rise on either side at the block pins, which covers the
back end's 150 ps and its 30 ps route.

7. Scan
=======

The block has 36 scan chains. Chains 0 to 3 are the top's, and chains
``4 + 4i`` to ``7 + 4i`` those of partition ``i``. In shift mode
``scan_mode`` and ``scan_en`` are held high and every clock root is
switched to ``scan_clk``. Outside scan both must be held low.

The chain lengths below were measured on the release 1.2 layouts of
R26. They are taken from the stitch reports of both levels, and the
scan shift simulation of R26 shifted every chain at these lengths. The
chain of about 1,200 flip-flops in *Velan-MCS specification, section 8*
is the estimate made before synthesis.

==============  =============================  ==========  ==============
Chains          Clock roots                    Flip-flops  Lockup latches
==============  =============================  ==========  ==============
0               clk_core                       2,251       0
1               clk_core                       2,252       0
2               clk_core, clk_ch0 to clk_ch3   2,251       4
3               clk_core, clk_ch4 to clk_ch7,  2,251       5
                clk_ring
4 + 4i          clk_ch of partition i          1,822       0
5 + 4i, 6 + 4i  clk_ch of partition i          1,817       0
7 + 4i          clk_ring of partition i        116         0
==============  =============================  ==========  ==============

Top chains 2 and 3 start on ``clk_core`` (919 and 721 flip-flops) and
pass from one clock root to the next through a lockup latch, because
each root reaches ``scan_clk`` through its own multiplexer. Within a
root the top's chains follow the clock tree leaf by leaf. A partition's chain never mixes its two clock pins, so
its 116 ``clk_ring`` flip-flops form chain ``7 + 4i`` and its other
5,456 scanned flip-flops are split over three chains. Release 1.2 added
six flip-flops to each of chains ``4 + 4i`` and ``7 + 4i``. The longest chain
(2,252 flip-flops) sets the shift time of 22.5 us at 100 MHz.
Synchronizer flip-flops are not scanned.

8. Power
========

The SoC grid must join the block's M7 straps (section 2.2) from M8.
The static IR-drop limit of 3% of the supply is shared out between the
levels, because their drops add. The top takes 2% and each partition
1%. The SRAMs are taken at 4 mW for each ``fakeram_256x128`` and 2 mW
for each ``fakeregfile_128x64``, 48 mW in all, on top of their
Liberty's energy of 1.345 pJ for each edge at a clock pin.

In the sign-off run R26 the block takes 104.8 mW with the throughput
run's activity, of which the SRAMs take 71.8 mW and the eight
partitions 21.2 mW (2.65 mW each). The SRAM clock gates passed 11,206
of the 24,006 edges that the SRAM clock pins would take ungated in the
same run of release 1.1 (R20). In R26 the partition's drop is 0.168%
on VDD and 0.167% on VSS against its 1%, and the top's 0.746% on VDD
and 0.946% on VSS against its 2%. The sum of both levels is 0.914% on
VDD and 1.113% on VSS, against the 3% limit. The top's figures are
estimates, because the SRAMs' power rests on their typical-only model.

9. Placement in the SoC
=======================

The two instances must be placed as follows.

* Each instance is placed R0, with its south edge facing the PHY row,
  so that lane 0 is at the west end as in the PHY row's pin order. A
  mirrored or rotated instance has not been timed.
* Each lane's route between the block pins and its back end must stay
  within 30 ps, which the command lane's margins assume.
* The abstract blocks M1 to M7 over the whole outline, so SoC wiring
  may cross the block only on M8 and above.
* ``clk_core``, the ring input and the scan controls enter near the
  middle of the north edge, and the scan chain pins lie along it
  (section 2.1). The ring passes from ``ring in`` through the top's node
  and partitions 0 to 7 to ``ring out`` at the east end.
* No signal runs between the two instances. Each has its own clock,
  reset, ring and scan pins, which the SoC may drive from common
  sources.

10. Views
=========

10.1 Delivered views
--------------------

``make handoff`` writes the views below for both levels, from the
routed layouts as they stand, and lists each in a manifest with its
corner, mode, commit, run and digest.

=================  ===============================  ================================
View               Files                            Corners and modes
=================  ===============================  ================================
GDS                ``LEVEL.gds``, with fill         all
netlist            ``LEVEL.v``, with scan           all
netlist, supply    ``LEVEL_power.v``                all
abstract           ``LEVEL.lef``                    all
timing model       ``LEVEL_SS.lib`` and so on       SS, TT and FF, functional mode
parasitics         ``LEVEL_SS.spef`` and so on      SS, TT and FF
constraints        ``LEVEL_func_SS.sdc`` and so on  SS, TT and FF, func and shift
=================  ===============================  ================================

``make handoff-eco`` writes the same views for release 1.2 from the
ECO folders. In R26 every view was built from the layouts of the same
``make signoff``, and the manifest names d1805b8 and run R26 for all 32
of them. ``make lanes-eco`` writes one lane-window report per placement
and corner at the partition pins and one per lane and corner at the
block pins, 32 in all, and judges each against release 1.1's figure.
``make handoff`` and ``make lanes`` still give release 1.1's views and
reports, as R21 built them.

10.2 Limits of the views
------------------------

Each view leaves out what is listed below.

================  ============================================================
View              Left out or approximated
================  ============================================================
GDS               The SRAM cells are empty, because the kit's macros have no
                  layout. Fill is the fill cells of the flow, with no metal
                  fill.
netlists          Tap and fill cells.
abstract          Shapes inside the outline. Every routing layer that the
                  block uses is blocked over the whole outline.
timing model      Shift mode. Exceptions given with ``-through`` or ``-to``,
                  which can make the model stricter than the block. The
                  area is the cell area, not the outline.
parasitics        Corners. The kit has one set of extraction rules, so the
                  three files hold the same extraction. It is the flow's
                  extraction, not the sign-off command's. The partition's
                  worst setup slack at SS reads +53.8 ps on it, against
                  +62.2 ps in sign-off runs R15, R17 and R20.
constraints       Credit for the clock path that a launching register shares
                  with the reference register of its budget. On the
                  partition at SS, output paths read up to 13.2 ps less
                  slack at the pins than under the block's own constraints,
                  and input paths up to 2.2 ps less. In shift mode only
                  the scan ports carry delays, and the scan inputs'
                  minimum delays keep the 20 ps margin below the budget
                  that the flow closes against.
================  ============================================================

10.3 Estimates and other sources
--------------------------------

Timing through the SRAMs rests on their typical-corner Liberty with a
10% derate, so every figure of the top that involves an SRAM is an
estimate, and so is the top's timing model at every corner. The SRAM
power of section 8 is the specification's figure and the typical
Liberty's clock-pin energy, not a measurement.
The top's sign-off verdict and its open items, with their figures, are
given in the README and in *Velan-MCS release notes*.

The figures listed below come from sources other than the flow's
reports of the release 1.2 layouts.

============================  ==============================================
Figure                        Source
============================  ==============================================
IR drop and power, section 8  sign-off run R26, both levels, and the
                              SRAM clock edges of R20
strip cells, section 6.2      the lane reports of R20, which trace each
                              command port back to its partition pin
slack at the pins against     one timing session of the R15 partition at
the block, section 10.2       SS under each set of constraints. The top and
                              the FF corner were not compared.
============================  ==============================================

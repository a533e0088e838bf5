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
placed cells           43,442 in the top and 29,001 in each partition,
                       275,450 in all, without taps and fill
=====================  ==============================================

The figures in these notes come from the layouts of release 1.3, which
run R36 built from a clean checkout of commit aa9e597. Release 1.3
mends four faults of release 1.2 and lays both levels out again with
the flow and floorplans of release 1.1 (*Velan-MCS specification*,
section 13). It changes no pin, port, outline or register address, and
the partition's abstract is that of release 1.1 byte for byte. Three
of its changes show at the ports: a write to one of a partition's four
configuration registers no longer copies the others, a request to a
bank's open row wins a tie, and every count read over the ring
restarts with the ring reset (section 5). The figures were read from
the flow's finish-stage and stitch reports, its views and the
lane-window reports of R36, unless a section names another source. In
R36 the sign-off command gave SIGNOFF PASS for the partition, with 29
checks passed, and SIGNOFF OPEN for the top, with 30 checks passed and
its throughput goal open (see the README).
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
fast (FF) corners, in the finish-stage clock reports of run R36. For
``clk_ch<i>`` the range covers the eight lanes.

==========  ========================  =======  ======  ==============  ==============  ==============
Clock       Source                    Period   Corner  First (ps)      Mean (ps)       Last (ps)
==========  ========================  =======  ======  ==============  ==============  ==============
clk_core    SoC clock generator       1176 ps  SS      271.2           297.4           336.7
clk_core                                       FF      174.7           191.3           229.1
clk_ch<i>   back end of lane i        1666 ps  SS      240.5 to 312.6  251.2 to 324.1  256.7 to 330.4
clk_ch<i>                                      FF      152.8 to 205.3  158.4 to 208.1  162.2 to 210.9
clk_ring    SoC                       10 ns    SS      285.6           286.5           287.3
clk_ring                                       FF      190.6           191.5           192.3
scan_clk    tester, scan shift only   10 ns    none    not measured    not measured    not measured
==========  ========================  =======  ======  ==============  ==============  ==============

The skew of the top's registers at SS is 65.5 ps on ``clk_core``,
21.1 to 54.3 ps on the ``clk_ch<i>`` (the widest in lane 6) and 1.7 ps
on ``clk_ring``, against a limit of 80 ps. Inside each partition
``clk_ch`` reaches its registers 197.0 ps after the partition pin on
average at SS (116.5 ps at FF), with 15.4 ps of skew (15.8 ps at FF).
The partition pin itself is reached 71.6 to 167.1 ps after the block
pin at SS, so the partitions' registers are clocked 268.6 to 364.1 ps
after the block pin on average (156.1 to 226.9 ps at FF). Each SRAM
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
rst_ring_n    clk_ring   resets the ring nodes and restarts the count copies.
                         The functional domains keep their copies of every
                         register.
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
written again after ``rst_ring_n``. ``credit_init`` must be written
before traffic starts or while that lane's ``rst_ch<i>_n`` is low.

A command credit that a status word with bad parity carried is lost
until the next ``rst_ch<i>_n``. Each partition's ``outstanding``
register (0x11) gives its count of commands sent and not yet credited
back, so a lane at rest that reads more than zero has lost credits
since its last subchannel reset. ``parity_errors`` (0x10) counts the
bad words. These two counts and the top's ``discard_count<i>`` read
zero from 16 ``clk_ring`` cycles after the reset that clears them
falls, for as long as it is held. A read whose answer leaves within 8
``clk_ring`` cycles of the end of ``rst_ring_n`` can return zero. The
age of every count and its value through each reset are given in
*Velan-MCS interface*, section 9.3.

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
link inputs            input max   888.9         783.4         721.5
link inputs            input min   303.1         216.2         163.6
link credits           output max  166.9         253.8         306.4
link credits           output min  -358.9        -253.4        -191.5
ring inputs            input max   5,308.0       5,240.3       5,204.7
ring inputs            input min   264.3         207.3         177.4
ring outputs           output max  4,735.7       4,792.7       4,822.6
ring outputs           output min  -308.0        -240.3        -204.7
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
reports of R36 at the partition pins are given below. Every placement
holds both limits at both corners.

=============================  ==============  ==============  ==============
Item                           SS              FF              Limit
=============================  ==============  ==============  ==============
window at the partition pins   29.3 ps         13.4 ps         50 ps
                               (u_chan3)       (u_chan0 and
                                               u_chan5)
clk_fwd after the centre       822.8 to        828.9 to        773 to 893 ps
                               855.3 ps        844.6 ps
back-end setup margin          628.1 ps        642.2 ps        0 ps
back-end hold margin           616.5 ps        634.9 ps        0 ps
=============================  ==============  ==============  ==============

The other seven placements hold 28.4 to 28.9 ps at SS. In ``u_chan3``
at SS the latest bit is ``cmd_data[8]`` and the earliest is
``cmd_data[40]``.

At the block pins each bit and ``clk_fwd<i>`` pass one port buffer of
the south strip and nothing else, since the shift constraints give the
command outputs no hold check (release 1.1). None of the top's 2,735
hold buffers lies on these paths. ``make lanes`` judges the lane there
as well, with the same limits, and all sixteen reports at the block
pins of R36 hold them.

=============================  ==============  ==============  ==============
Item at the block pins         SS              FF              Limit
=============================  ==============  ==============  ==============
window                         29.3 to         14.8 to         50 ps
                               31.3 ps         15.4 ps
clk_fwd after the centre       808.0 to        823.7 to        773 to 893 ps
                               842.9 ps        840.8 ps
back-end setup margin          612.4 ps        636.0 ps        0 ps
back-end hold margin           628.4 ps        637.8 ps        0 ps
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

The chain lengths below are taken from the stitch reports of both
levels in R36. The chain of about 1,200 flip-flops in *Velan-MCS
specification, section 8* is the estimate made before synthesis.

==============  =============================  ==========  ==============
Chains          Clock roots                    Flip-flops  Lockup latches
==============  =============================  ==========  ==============
0               clk_core                       2,251       0
1               clk_core                       2,252       0
2               clk_core, clk_ch0 to clk_ch3   2,251       4
3               clk_core, clk_ch4 to clk_ch7,  2,251       5
                clk_ring
4 + 4i to       clk_ch of partition i          1,834       0
6 + 4i
7 + 4i          clk_ring of partition i        122         0
==============  =============================  ==========  ==============

Top chains 2 and 3 start on ``clk_core`` (919 and 721 flip-flops) and
pass from one clock root to the next through a lockup latch, because
each root reaches ``scan_clk`` through its own multiplexer. Within a
root the top's chains follow the clock tree leaf by leaf. A partition's
chain never mixes its two clock pins, so its 122 ``clk_ring``
flip-flops form chain ``7 + 4i`` and its other 5,502 scanned flip-flops
are split evenly over three chains. Each partition has 52 scanned
flip-flops more than in release 1.2, 46 of them on ``clk_ch``. The top's
chains keep their release 1.2 lengths. The longest chain (2,252
flip-flops) sets the shift time of 22.5 us at 100 MHz.
Synchronizer flip-flops are not scanned.

8. Power
========

The SoC grid must join the block's M7 straps (section 2.2) from M8.
The static IR-drop limit of 3% of the supply is shared out between the
levels, because their drops add. The top takes 2% and each partition
1%. The SRAMs are taken at 4 mW for each ``fakeram_256x128`` and 2 mW
for each ``fakeregfile_128x64``, 48 mW in all, on top of their
Liberty's energy of 1.345 pJ for each edge at a clock pin.

In the sign-off run R36 the block takes 113.3 mW with the throughput
run's activity, of which its macros take 99.4 mW, the eight
partitions 24.1 mW of it (3.01 mW each) and the 16 SRAMs the rest. In the throughput run of release 1.1 (R20) the SRAM clock
gates passed 11,206 of the 24,006 edges that the SRAM clock pins would
take ungated. In R36 the partition's drop is 0.213% on VDD and 0.181% on
VSS against its 1%, and the top's 0.833% on
VDD and 0.560% on VSS against its 2%. The sum
of both levels is 1.046% on VDD and
0.741% on VSS, against the 3% limit. The top's
figures are estimates, because the SRAMs' power rests on their
typical-only model.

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

``make handoff-eco`` writes the same views for release 1.3 from the
layouts of the release tree (``build/release_1_3``). In R36 every view
was built from the layouts of a clean checkout of aa9e597, and the
manifest names aa9e597 and R36 for all 32 of them. All 18 view steps,
18 loads, both GDS loads and both pin maps passed. ``make lanes-eco``
writes one lane-window report per placement and corner at the
partition pins and one per lane and corner at the block pins, 32 in
all, and judges each against the limits of section 6.2. All 32 reports
of R36 pass. ``make handoff`` and ``make lanes`` still give release
1.1's views and reports, as R21 built them.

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
                  worst setup slack at SS reads +38.4 ps on it, against
                  +71.8 ps in sign-off run R36.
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
reports of the release 1.3 layouts.

============================  ==============================================
Figure                        Source
============================  ==============================================
delays at the pins,           the hand-off view script on the top of R36,
section 6.1                   one session per corner on the flow's
                              extraction
IR drop and power, section 8  sign-off run R36, both levels, and the
                              SRAM clock edges of R20 (release 1.1)
strip cells, section 6.2      the lane reports of R36, which trace each
                              command port back to its partition pin, and
                              the top's hold-buffer report of R30, whose
                              top layout R36 rebuilt byte for byte
slack at the pins against     one timing session of the R15 partition at
the block, section 10.2       SS under each set of constraints. The top,
                              the FF corner and release 1.3 were not
                              compared.
============================  ==============================================

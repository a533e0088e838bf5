.. ------------------------------------------------------------------
.. r18_release_1_0_baseline.rst
.. Hold buffers, power and lanes of the release 1.0 top
.. ------------------------------------------------------------------

==============================================
R18: baseline of release 1.0 for area and power
==============================================

1. Run
======

Both levels were rebuilt from commit b689a22, whose design and flow
equal those of release 1.0 (f6098a1), with ``make chan top THREADS=8``
into an empty build folder (9 minutes). The top came out with the
7,063 hold buffers and 51,945 placed cells of R17, so the layout is
the one that release 1.0 signed off. Three readings were then taken on
it, each with a script or command named below, before any change.

2. Hold buffers
===============

A hold buffer is a cell that the router's repair named ``hold*``.
``scripts/hold_buffers.tcl`` follows each chain of them from the first
buffer behind a driver that is not one, classes the chain by the pins
that it ends on, and names the scene in which those pins have the least
hold slack, which is the scene that the repair served. Chains that end
on ordinary gates are counted as logic and have no scene.

The top's 7,063 hold buffers form 2,870 chains, as given below.

=================================  ========  =======  ========  ======
Chain end                          Buffers   Chains   Longest   Mean
=================================  ========  =======  ========  ======
Register data pin                  3,074     965      8         3.2
Command or ``clk_fwd`` output      1,866     400      7         4.7
Scan input (SI)                    1,095     945      6         1.2
Partition pin                      640       289      5         2.2
Gate input (logic)                 331       218      5         1.5
SRAM pin                           53        49       2         1.1
Other output                       4         4        1         1.0
=================================  ========  =======  ========  ======

By the scene that binds, shift mode at the fast corner needed 5,634 of
them (80%): every buffer at the command outputs and partition pins,
2,623 at register data pins and 485 at scan inputs. Functional mode at
the fast corner needed 1,098 (451 at register data, 610 at scan inputs
and 37 at SRAM pins). No chain binds at the slow corner.

The flow's logs give where they went in: 2,643 for 1,173 endpoints at
the clock tree stage, 3,868 for 475 endpoints in the last round at
global route (122 more in four earlier rounds) and 539 for 25
endpoints in the ECO. Before any repair the clock tree stage read the
following hold slack, in ps.

============  ==========  ==============
Scene         Worst       Total negative
============  ==========  ==============
func_fast     -22.0       -1,260.4
shift_fast    -60.0       -10,274.5
shift_slow    -66.0       -4,914.9
============  ==========  ==============

The worst shift path starts at a functional input (``link1_req_data``)
whose shift budget puts its minimum arrival 20 ps before the mean
register clock, and ends at the register that takes it. The command
outputs are likewise held to a shift budget at the top's pins, so the
chains of four to seven buffers between each partition's command pins
and the top's pins serve a budget that the tester does not use.

3. Power
========

``signoff run signoff/mcs_top.toml --only power`` ran on this layout
with an output folder of its own. Without the partition's own sign-off
report beside it, the run counts no power for the eight partitions and
reads 113.3 mW. The committed record gives the partition 2.83 mW, and
113.3 mW plus eight times 2.83 mW is the 135.9 mW of release 1.0.

=========================  ========
Group                      mW
=========================  ========
SRAMs, Liberty             51.8
SRAMs, fixed by the limit  48.0
Partitions (8 x 2.83)      22.6
Sequential                 5.3
Clock network              5.0
Combinational              3.2
Total                      135.9
=========================  ========

Leakage (2.2 mW) is inside the groups above. The fixed share of the
SRAMs is the specification's 4.0 mW for each ``fakeram_256x128`` and
2.0 mW for each ``fakeregfile_128x64``, added to every instance
whatever it does.

Each SRAM clock pin takes 1.345 pJ on each edge, rising or falling, by
the SRAM's Liberty, whether or not the SRAM is enabled. The table below
gives the Liberty power of one SRAM by clock pin, and of all eight of
its kind, from ``power/instances.tsv`` of the run. The last row is for
each of the sixteen SRAMs.

=========================  ===========  =========  ========  ========
SRAM                       Clock pin    Clock      mW        All
=========================  ===========  =========  ========  ========
``u_vc_ram``               ``clk``      clk_core   2.29      18.3
``u_queue_ram``            ``wclk``     clk_core   2.29      18.3
``u_queue_ram``            ``rclk``     clk_ch     1.61      12.9
Leakage and other pins     --           --         0.14      2.3
=========================  ===========  =========  ========  ========

All 24 SRAM clock pins are clocked in every cycle. These figures rest
on the SRAMs' typical-only model and are estimates.

4. Lane window at the top's pins
================================

``make lanes``, with the reports at the top's own south pins that
release 1.1 added, ran on this layout at 4 threads. The window and
``clk_fwd``'s place after its centre are measured with the same OCV as
at the partition pins. At the partition pins all sixteen reports pass,
as in R17. At the top's pins all eight lanes fail at SS, and seven of
eight fail at FF on ``clk_fwd``'s place.

======  ==========  ==========  =====================  =====================  =================
Lane    Window SS   Window FF   clk_fwd after centre   clk_fwd after centre   Hold buffers on
        (ps)        (ps)        SS (ps)                FF (ps)                the lane's bits
======  ==========  ==========  =====================  =====================  =================
0       84.5        31.3        664.8 to 688.9         754.3 to 765.8         204
1       77.3        30.9        669.1 to 693.3         756.8 to 768.3         252
2       77.0        27.7        645.5 to 669.6         745.0 to 756.4         282
3       70.8        27.4        665.3 to 689.5         755.3 to 766.8         250
4       69.6        26.5        665.4 to 689.5         755.2 to 766.7         250
5       93.4        34.5        622.5 to 646.6         735.1 to 746.6         307
6       53.3        21.1        737.6 to 761.8         790.2 to 801.7         148
7       77.2        30.2        673.3 to 697.4         758.7 to 770.2         203
======  ==========  ==========  =====================  =====================  =================

Each command bit passes its output buffer and two to seven hold
buffers between the partition's pin and the top's pin, and each
``clk_fwd<i>`` passes its output buffer alone. The hold buffers delay
the data but not the clock, so the window's centre moves late and
``clk_fwd`` falls below its 773 ps bound.

The lane report also counted one cell too many after the partition pin
(it took the top's own instance into the fan-in). With that fixed, the
counts at SS read 3 to 8 cells a bit, and no other figure moved.

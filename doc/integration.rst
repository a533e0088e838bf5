.. ------------------------------------------------------------------
.. integration.rst
.. Notes for placing Velan-MCS in the SoC
.. ------------------------------------------------------------------

===============================
Velan-MCS integration notes
===============================

1. Block
========

Velan-MCS is a hard block of 597.942 x 249.210 um in ASAP7 that schedules
requests from two mesh links onto eight DDR5-4800 subchannels. Its south
edge faces the PHY row, with lane 0 at the west end and the two request
links between lanes 3 and 4, where the mesh stop sits. The ring, the
core clock and scan enter on the north edge. Ports, word formats and
registers are given in *Velan-MCS interface*.

2. Clocks and resets
====================

The SoC must provide the clocks and resets below. The clocks are
asynchronous to each other and must run while their reset is low.

===========  =========  =========================================  =====================
Input        Frequency  Source                                     Reset held low for
===========  =========  =========================================  =====================
clk_core     850 MHz    SoC clock generator, north edge            rst_core_n, 4 cycles
clk_ch<i>    600 MHz    back end of lane i, with its status lane   rst_ch<i>_n, 4 cycles
clk_ring     100 MHz    SoC, north edge                            rst_ring_n, 4 cycles
scan_clk     100 MHz    tester, used only with scan_mode = 1       none
===========  =========  =========================================  =====================

``rst_ch<i>_n`` must be applied to the back end of lane ``i`` at the
same time, because it sets the command credit count on both sides. Each
reset can be applied alone at any time, with the effects given in
*Velan-MCS specification, section 2.2*. A subchannel may be held in
reset for as long as needed. Its requests are discarded and counted, and
the other subchannels and both links go on.

3. Bring-up order
=================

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
   clocks, about 300 core cycles later.

After ``rst_ring_n`` the ring registers read their reset values while
the functional domains keep their old copies. A later reset of a
functional domain copies the reset values, so every register must be
written again after ``rst_ring_n``. A new ``credit_init`` takes effect at
the next ``rst_ch<i>_n``.

4. Link credits
===============

Each link has six buffer entries. The mesh end must reset to zero
credits with ``rst_core_n`` and send one request per credit it holds.
A credit is a one-cycle pulse on ``link<k>_credit``, at most one per
link per cycle. After ``rst_core_n`` the block returns exactly six
pulses per link, as given in step 4 above, and from then on one pulse
for every request that leaves the buffer, discarded requests included.

5. Lane timing
==============

The lane figures below hold at the block pins.

========================  ===============================================
Item                      Value
========================  ===============================================
command lane              48 bits, valid and parity, SDR on the clk_ch<i>
                          rise, all 50 bits within 50 ps
clk_fwd<i>                clk_ch<i> inverted, rising 833 +/- 60 ps after
                          the centre of the command window
back end                  150 ps setup and 150 ps hold, route to it at
                          most 30 ps, which leaves 568 ps of margin
status lane               valid from 450 ps before to 450 ps after each
                          clk_ch<i> rise
request links             input delay 530 ps, credit output delay 470 ps
ring                      5 ns input and output delay
========================  ===============================================

A lane-window report for every placement, at the slow and fast corners,
comes with the block.

6. Scan and power
=================

Scan shift uses ``scan_mode`` = 1 and ``scan_en`` = 1, with every clock
root switched to ``scan_clk``. Chains 0 to 3 are the top's, and chains
``4 + 4i`` to ``7 + 4i`` those of partition ``i``. Outside scan,
``scan_mode`` and ``scan_en`` must be held low. A partition used in
another top must see its ``clk_ring`` pin within 142 ps of its
``clk_ch`` pin in shift mode, the skew for which its shift hold is
closed.

The block's static IR drop stays within its 3% of the supply, 1% in the
partitions and 2% in the top, with the 16 SRAMs taken at 48 mW. The SoC
grid must join the block's M7 straps.

7. Views delivered
==================

The views below are delivered for the top and for the partition.

==============  =======================================================
View            Content
==============  =======================================================
GDS             merged layout
netlist         routed Verilog netlist
abstract        LEF of the block and of the partition
timing          Liberty models at the slow and fast corners
parasitics      SPEF
constraints     SDC for the func and shift modes
lane report     lane window per placement at both corners
==============  =======================================================

Timing through the SRAMs rests on typical-corner Liberty with a 10%
derate, so those figures are estimates.

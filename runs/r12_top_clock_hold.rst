.. ------------------------------------------------------------------
.. r12_top_clock_hold.rst
.. SRAM clock drivers, one corner a mode, frozen outlines
.. ------------------------------------------------------------------

===========================================================
R12: SRAM clock drivers and the top's modes one corner each
===========================================================

The top was laid out again from its floorplan on the netlist and
partition views of 65b9e19, with the flow changes of 07b6a09 (SRAM
clock drivers), d01cf0a (one corner a mode) and 163c784 (frozen
outlines). The placement came out the same as before, so the figures
below compare one placement under the old and the new clock tree and
repair stages. All slack is in ps.

1. Clock slew and SRAM hold
===========================

The clock tree stage took the SRAMs' clock pins off before the tree was
built and hung each on the nearest register leaf afterwards. Sign-off
failed clock slew at TT on one ``clk_core`` leaf of slice 0 that carried
two of them, and the flow's new slew report (``clock_slew_typical.txt``,
the typical corner alone) read the same leaf on the old layout:

.. code-block:: text

   FAIL  clocks  fail slew/func/TT: 84.854 ps (at most 60),
                 u_slice0.u_queue.write_pointer[6]$_SDFFE_PP0P_/CLK;
                 11 of 9478 pins over
   clk_core  6371 pins  worst 85.4 ps  u_slice0.u_vc_ram.u_macro/clk

The same leaf set the SRAMs' hold. Each SRAM pin sat at the far end of a
large leaf, so the SRAM was clocked well after the registers that
launch into it, and the 50 ps hold of its typical-only view had to be
met by hold buffers on every address and data pin. The path to a write
data pin of slice 0 at FF before the change is shown below, with the
clock tree abridged.

.. code-block:: text

    182.2 ^ u_slice0.stage5_command[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    227.5 ^ u_slice0.stage5_command[5]$_DFF_P_/QN
    253.4 v _44152_/Y (AO32x1_ASAP7_75t_R)
    352.3 v hold12312 .. hold12319 (8 BUFx2_ASAP7_75t_R)
           u_slice0.u_vc_ram.u_macro/wd_in[28]
    212.7 ^ clkbuf_leaf_33__11377_/Y (BUFx24_ASAP7_75t_SL, 92.2 fF)
    247.9 ^ u_slice0.u_vc_ram.u_macro/clk (fakeram_256x128)
     50.0   library hold time

Of the 17,760 hold buffers of that layout, 5,258 ended a chain. Of
those chains, 563 ended on an SRAM pin and 1,903 on a logic gate,
against 20 and 212 after the change.

Each SRAM clock pin now has a BUFx4f of its own beside the pin. The
clock tree stage finds the earliest register that launches into that
side of the SRAM and taps the driver from that register's branch, one
tree level higher at a time, until the SRAM is clocked 10 ps ahead of it
at FF. The root buffer's nets are never tapped, because a trial that
allowed them put ten drivers and their wires on the ``clk_core`` root
buffer, 109 fF in all, which every ``clk_core`` register waits for. With
the drivers on their taps while the shift tree was built, ``scan_clk``
reached the ``clk_core`` multiplexer 113 ps after the lane 6 multiplexer
at SS, and shift hold before repair read -118 ps at FF. The drivers are
now taken off their taps for that step, which brought it to -66 ps. Most
drivers tap the third net above the launching register's leaf, and the
virtual-clock SRAMs of five slices the fifth. The write data pins now
need no hold buffer, and the read side keeps one on the path below.

.. code-block:: text

    206.1 ^ u_slice0.u_queue.read_pointer[1]$_DFFE_PP_/CLK
    279.6 v hold11812/Y (BUFx2_ASAP7_75t_R)
    280.1 v u_slice0.u_queue_ram.u_macro/raddr_in[1]
    224.8 ^ u_slice0.u_queue_ram.u_macro/rclk, from macro_clock_driver_1
     20.5   slack (MET)

2. Shift hold on the status inputs
==================================

Sign-off failed hold in shift at FF on 13 status inputs of lane 0 into
``u_chan0``. The input budgets count from the register nearest the
mean clock arrival, which the constraints pick when they are read.
Sign-off reads one corner, after its parasitics. The flow read both
corners into one mode, so one register served both, and most stages
read the constraints before any parasitics were set. Read both ways on
the old layout, the same path took a reference 22 ps apart:

.. code-block:: text

   flow, both corners    u_slice0.u_return_fifo.gen_entry[0].value[0]  334.1   +15.0 (MET)
   FF alone, flow SPEF   u_slice2.stage5_word[62]                      312.5    -6.6 (VIOLATED)
   sign-off, FF          u_slice6.previous_start[5]                    318.9    -5.3 (VIOLATED)

The flow's repair therefore saw nothing to fix. Each mode of the top is
now timed at one corner in a scene and mode of its own (``func_slow``,
``func_fast``, ``shift_slow``, ``shift_fast``), the stage's parasitics
are set before any constraints are read, and while one mode's
constraints are read the clocks of the modes before it are ideal, so
that only its own corner picks its reference. A session of one mode at
one corner now reads the same worst setup and hold as the flow in every
mode and corner, and the lane 0 status inputs have +26.8 ps in shift at
FF.

3. Outlines
===========

Both outlines are set values in the layout settings (597.942 x 249.210
um and 55.782 x 125.820 um). The partition's floorplan was run alone on
its synthesized netlist and gave the same die at 58.0% utilization. Its
layout was not rebuilt here. The floorplan check fails when the
settings or the layout differ from the frozen outline, and does so on
its bad case (layout 12.960 x 6.480 um). Its scan item had failed the
top on every layout, because it allowed one clock pin per chain while
chains 2 and 3 cross roots through lockup latches. At the top it now
requires a chain to pass its roots in the settings' order with one
latch at each change, and it failed a copy of the settings with two
roots of chain 2 swapped. On the layouts of this run both levels pass
every item.

4. Results
==========

The table compares the top of R11 with this run. Slack is read in a
session of one mode at one corner on the flow's extracted parasitics,
as sign-off reads them. Hold buffers are the instances that the repair
names ``hold``.

============================  ==============  ==============
Figure                        R11 (65b9e19)   R12
============================  ==============  ==============
Hold buffers                  17,760          7,398
Placed cells                  63,003          52,489
Cell area, um^2               8,510.6         7,632.6
Setup at SS, func             +34.2           +64.8
Setup into SRAMs at SS        +34.2           +90.4
Setup out of SRAMs at SS      +85.0           +78.7
Hold at FF, func              +11.3           +11.8
Hold at FF, shift             -6.6            +11.8
Hold at SS, shift             +17.1           +29.0
Worst clock pin slew at TT    85.4            38.4
clk_core insertion at SS      319.3           333.7
clk_core skew at SS           46.5            58.0
============================  ==============  ==============

Hold buffers came to 3,031 at the clock tree stage, 3,748 at global
route and 563 in the ECO, against about 10,300, 6,537 and 880 before.
The chains that remain end mostly on register data and scan inputs
(959 and 1,104), then on ports and partition pins (381 and 286).
Global route left 3 tracks of overflow on 3 edges, all with free
tracks, and detailed routing ended with no violation. Every
clock met its insertion and skew limits at both corners.

5. Sign-off
===========

``signoff run --only clocks`` was started on this layout and stopped
after 44 minutes, in a constraint audit after all six timing sessions
had reported, because the machine was then needed for the whole runs.
It gave no verdict. Its timing sessions reported the figures below, in
ps.

=====  ========  ========  ========
Mode   Corner    Setup     Hold
=====  ========  ========  ========
func   SS        +80.2     +28.8
func   FF        +417.9    +11.4
func   TT        +338.8    +20.8
shift  SS        +622.4    +28.8
shift  FF        +913.6    +11.4
shift  TT        +808.9    +20.8
=====  ========  ========  ========

6. Not checked
==============

The clock slew, insertion and port-register items of sign-off have no
verdict on this layout, and its other checks were not run. The views,
the GDS merge and the project's own checks (flat timing, lane window)
were not run either. The partition was not rebuilt with its frozen
outline. The rise of ``clk_core`` insertion to 333.7 ps at SS, 16 ps
under the limit, was not worked on.

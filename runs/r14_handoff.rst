.. ------------------------------------------------------------------
.. r14_handoff.rst
.. Hand-off views, load check and lane windows with OCV
.. ------------------------------------------------------------------

========================================================
R14: hand-off views and lane windows with OCV
========================================================

``make handoff``, ``make lanes`` and their bad cases ran on commits
a63bbe3 to 220087e, last on 220087e for the views and reports below,
against the routed layouts of R11. The top of R11 was built on 65b9e19
beside the partition of R10, whose GDS has the digest that the
partition's passing sign-off run read. No layout was rebuilt. Every
session ran with two threads, and the largest that was measured, the
flat top of the lane window, peaked at 1.4 GB.

1. Views and load check
=======================

``make handoff`` wrote 32 views and checked them in eight minutes, and
listed each view in the manifest with its corner, mode, commit, run and
digest. The GDS and both netlists are the flow's own, and the
abstracts, timing models, parasitics and pin constraints were written
one corner and view a session. The top's three timing models are marked
as estimates, because the SRAMs have typical-only Liberty.

The pin constraints move each budget that counts from a reference
register to the pin, by that register's clock arrival at the corner.
The first build wrote them in the session of the timing model, whose
constraints leave out the driving cells, so the arrivals came out
16 ps early at SS and port paths read up to 10 ps more slack than in
the block. From bc05f19 each mode's pin constraints are written from
the committed constraints in a session of their own. Timed on the
partition at SS, the port paths then read:

==================  ===============  ===============  ===============
Path                Block's own      Pins, a63bbe3    Pins, bc05f19
==================  ===============  ===============  ===============
q_data[0] setup     +361.7           +371.6           +361.7
q_data[0] hold      +118.3           +117.8           +118.3
ret_data[3] setup   +432.1           +424.6           +420.5
ret_data[3] hold    +97.3            +89.8            +85.7
==================  ===============  ===============  ===============

Inputs now read the block's slack exactly. Outputs read up to 11.6 ps
less, because a budget at the pin cannot take credit for the clock path
that the launching register shares with the reference register.

The load check read every level's abstract and timing model under a
wrapper with the pin constraints, and every netlist with its parasitics
and the pin constraints of both modes, each in a fresh timing session,
then each GDS. All 20 loads passed. The worst slack as the load
sessions timed it is given below, in ps.

==========  ==========  =====  ===============  ===============  ===============
Level       Load        Mode   SS setup / hold  TT setup / hold  FF setup / hold
==========  ==========  =====  ===============  ===============  ===============
mcs_chan    model       func   +128.6 / +46.6   +287.6 / +27.7   +371.0 / +15.8
mcs_chan    netlist     func   +62.9 / +37.7    +287.7 / +23.3   +370.9 / +13.1
mcs_chan    netlist     shift  +1431.5 / +37.7  +1502.1 / +23.3  +1536.6 / +13.1
mcs_top     model       func   +37.6 / +110.8   +199.8 / +66.8   +283.6 / +40.3
mcs_top     netlist     func   +34.2 / +28.1    +199.9 / +20.4   +283.6 / +11.3
mcs_top     netlist     shift  +603.2 / +16.8   +797.0 / +20.4   +907.6 / -7.1
==========  ==========  =====  ===============  ===============  ===============

The models time only paths through the ports, so their hold figures are
not those of the netlists. The top's netlist reads the flow's figures of
R11 (+34.2 ps setup at SS, +11.3 ps hold at FF). The partition's reads
+62.9 ps of setup at SS on the flow's extraction, where sign-off run
R10 read +88.2 ps on the same GDS with its own. The top's shift hold at
FF misses on the status inputs of lane 0 into ``u_chan0``, the paths of
R11's open item. The pin constraints keep the flow's 20 ps cover below
the input budget in shift mode, so this figure is not the sign-off
command's -5.3 ps.

The GDS loads found one top cell each, the outline of the routed DEF,
192 cells in the partition and 467 in the top, with eight copies of
``mcs_chan``. The two SRAM cells are empty.

.. code-block:: text

   PASS  handoff_gds mcs_chan: 192 cells, 408847 instances in the top cell
   PASS  handoff_gds mcs_top: 467 cells, 2607706 instances in the top cell

The partition's abstract without ``cmd_valid``
(``tests/cases/handoff_lef_missing_pin.sed``) failed the load, as it
must:

.. code-block:: text

   FAIL  handoff_load mcs_chan model func SS: abstract and timing model
         have the same 220 pins (abstract only: , model only: cmd_valid)

2. Lane window with OCV
=======================

The lane window had been judged on the mean of each bit's early and late
arrival, which drops OCV. The window with OCV that R11 quoted beside it
(94.1 ps) kept the pessimism of the clock path that every bit shares.
The script now finds the deepest clock pin that the 50 bits and
``clk_fwd`` share (``lane_clock1699/Y`` in every placement), takes the
path up to it at its nominal delay, and keeps the timer's early and late
arrivals with the 5% derates past it. It also judges ``clk_fwd`` early
and late, and the back end's setup and hold margins after its route. It
fails when a path past the shared pin shows less spread between early
and late than the derates give. The worst figures of the eight
placements are compared with those of R11 below.

=============================  ==============  ==============  ==============  ==============
Figure, worst of 8 placements  R11 SS (mean)   R14 SS          R11 FF (mean)   R14 FF
=============================  ==============  ==============  ==============  ==============
window, limit 50 ps            23.3            50.1            9.8             22.4
clk_fwd after the centre       824.2 to 834.8  811.3 to 846.4  830.7 to 835.6  824.8 to 841.0
back-end setup margin          not judged      606.3           not judged      633.6
back-end hold margin           not judged      614.9           not judged      633.8
=============================  ==============  ==============  ==============  ==============

Fifteen reports hold, and ``u_chan3`` misses at SS by 0.1 ps. The
sixteen reports give, in ps:

==========  ======  ======  ================  =======  =======  ======
Placement   Corner  Window  clk_fwd offset    Setup    Hold     Result
==========  ======  ======  ================  =======  =======  ======
u_chan0     SS      49.5    819.5 to 843.9    614.7    617.3    held
u_chan1     SS      49.5    817.2 to 841.7    612.5    619.6    held
u_chan2     SS      49.5    813.1 to 837.5    608.4    623.7    held
u_chan3     SS      50.1    811.3 to 835.8    606.3    625.2    missed
u_chan4     SS      49.5    811.5 to 836.0    606.7    625.3    held
u_chan5     SS      49.8    821.2 to 845.6    616.3    615.5    held
u_chan6     SS      49.4    821.7 to 846.2    617.0    615.1    held
u_chan7     SS      49.5    822.0 to 846.4    617.3    614.9    held
u_chan0     FF      22.2    827.6 to 839.1    636.5    635.8    held
u_chan1     FF      22.2    826.3 to 837.8    635.2    637.1    held
u_chan2     FF      22.2    825.0 to 836.5    633.9    638.4    held
u_chan3     FF      22.4    824.8 to 836.2    633.6    638.6    held
u_chan4     FF      22.2    824.8 to 836.3    633.7    638.6    held
u_chan5     FF      22.4    829.5 to 841.0    638.3    633.8    held
u_chan6     FF      22.2    829.6 to 841.0    638.5    633.9    held
u_chan7     FF      22.2    829.5 to 841.0    638.4    633.9    held
==========  ======  ======  ================  =======  =======  ======

.. code-block:: text

   FAIL  lane_window u_chan3 slow: window 50.1 ps (limit 50), clk_fwd 811.3 to
         835.8 ps after centre (833 +/- 60), setup 606.3 ps, hold 625.2 ps,
         missed window

Its latest bit is ``cmd_parity`` (443.3 ps late) and its earliest
``cmd_data[45]`` (393.2 ps early). The other placements hold 49.4 to
49.8 ps at SS, so every copy has less than 1 ps left. Past the shared
pin, each bit's path is about 170 ps long at SS and its early and late
arrivals lie about 26 ps apart, on top of the 23 ps by which the bits'
nominal arrivals differ. On the late paths of the partition alone at SS,
the flip-flop of ``cmd_parity`` drives 3.3 fF and its inverter 2.7 fF
into the port buffer (29.8 ps of slew), where those of ``cmd_data[45]``
drive 2.3 fF and 1.0 fF, and the bit arrives 22.4 ps later. The miss is
to be mended in the partition, on that output path and the placement of
the command flip-flops, not in the measurement, and was not mended here.
The partition alone reads 49.5 ps at SS and 22.2 ps at FF.

The late-bit case of ``tests/cases/lane_window_late_bit.sed`` failed all
eight placements (118.3 to 121.7 ps at SS), and the partition alone
(121.6 ps).

At the top's ports the lanes are wider, at 75.9 to 186.0 ps at SS and
28.5 to 78.1 ps at FF, with ``clk_fwd`` 567.2 to 774.5 ps after the
centre. Each command bit passes 6 to 11 cells of the south strip after
the partition pin, and ``clk_fwd3`` one. Of the ten cells after
``cmd3_data[45]``, nine are hold buffers. The specification judges the
partition pins, so these figures are reported and not judged.

The buffers can only serve shift mode, because in functional mode the
command outputs keep more than 675 ps of hold slack (R11). In shift mode
the command ports are among the outputs that the tester holds, with a
minimum output delay of 0 against the mean arrival of ``scan_clk``,
which reaches its reference register in ``u_chan5`` 384.1 ps after the
pin at FF. The command bits leave the partition earlier than that, and
the top's repair delayed them. The flat shift session at FF reads:

.. code-block:: text

   Startpoint: u_chan3/u_lane.cmd_data[45]$_SDFF_PP0_
   Endpoint: cmd3_data[45] (output port clocked by scan_clk)
     10.8  390.8 ^ hold18520/Y (BUFx2_ASAP7_75t_R)
     16.6  486.8 ^ hold30380/Y (BUFx4_ASAP7_75t_R)
           384.1   data required time
           103.0   slack (MET)

The shift constraints of the command outputs thus widen the functional
lane at the block pins, to as much as 186.0 ps at SS. They were not
changed here.

3. Not run or not checked
=========================

* ``make handoff`` and ``make lanes`` ran in a work tree on the
  existing layouts, not from a clean checkout after ``make signoff``.
* The netlists with supply pins were not read by any tool, and no LVS
  was run on them.
* No timing model was written for shift mode. Shift timing of the
  block is in its netlist, parasitics and shift constraints only.
* Pessimism is removed up to the pin that all 51 paths share. Bits that
  share a deeper leaf buffer get no credit for it. The lane margins
  leave out clock jitter.
* The static IR drop of the R11 layout was not measured.

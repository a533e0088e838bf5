.. ------------------------------------------------------------------
.. r16_top_signoff.rst
.. Top rebuilt with the closure changes and signed off
.. ------------------------------------------------------------------

=====================================================
R16: the top rebuilt with the closure changes
=====================================================

1. Layout
=========

The top was rebuilt from its RTL on 70920f7 with ``make top`` (16
minutes at 8 threads) on the partition views of R15. Since R11 it holds
the RTL changes of the closure work (the sync word answer, the charge
write as a case, the turns at I3 and the FIFO live flags), the SRAM
clock drivers and one corner a mode of R12, and the frozen outline.

The flow's figures of R11 and R16 are compared below. Slack is in ps,
read one mode at one corner on the flow's parasitics.

==============================  ==============  ==============
Figure                          R11 (65b9e19)   R16 (70920f7)
==============================  ==============  ==============
Synthesized cells of its own    35,782          35,719
Placed cells                    63,003          51,945
Hold buffers                    17,760          7,063
Cell area, um^2                 8,510.6         7,591.6
Setup at SS, func               +34.2           +7.2
Hold at FF, func                +11.3           +11.9
Hold at FF, shift               -6.6            +11.9
Worst clock pin slew at TT      85.4            37.8
clk_core insertion at SS        319.3           314.5
clk_core skew at SS             46.5            50.2
Global route overflow, tracks   2               2
Detailed route violations       0               0
==============================  ==============  ==============

The worst setup path runs from a request register of slice 6 through
the dispatch logic into the request register of slice 7, 1,054 ps of
logic and wire. R12 read +64.8 ps on the RTL of 65b9e19, so the loss
came with the RTL changes since. Read against the RTL, the path leaves
slice 6 through its ``ready`` output, which waits on ``intake_issue``
and so on ``charge_first``. Since a141a2d that term compares the
charge's thread with the waiting request's thread and takes the bypass
match, so the request register now reaches ``ready``, and the dispatch
then steers the next request into slice 7. No build tested this
reading. Sign-off reads the path 12 ps better than the flow.

2. Sign-off
===========

The first whole run, ``signoff run signoff/mcs_top.toml -j 12 --record``
on 5a677d9, passed 18 checks in 60 minutes and failed slack on one item
alone:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 3572 s
         fail pending/*: nothing fails under the pending row mcs_top:slack: remove the row

Every timing item passed, so the row for the shift hold miss had
nothing left to cover, and the row for clock slew was expected to go
the same way. The run was stopped, both rows were removed (1c91598,
``signoff/pending`` is now empty), and the run was started again at 14
cores. The worst slack of each mode and corner in the first run's
reports is given below in ps. Paths that touch the SRAMs are estimates.

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   SS      +19.3    +28.6
func   TT      +342.9   +20.7
func   FF      +409.1   +11.6
shift  SS      +622.1   +28.6
shift  TT      +803.9   +20.7
shift  FF      +907.8   +11.6
=====  ======  =======  ======

The second whole run, ``signoff run signoff/mcs_top.toml -j 14
--record`` on 1c91598, gave ``SIGNOFF PASS`` in 2 hours 20 minutes at
14 cores. Its last lines are given below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 4519 s
   PASS  clocks       22 of 22 items passed, 8184 s
   PASS  sdc          30 of 30 items passed, 8187 s
   PASS  constrained  19 of 19 items passed, 8195 s
   PASS  routing      5 of 5 items passed, 8396 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of R09, the last whole run that ended, and of R16 are
compared below.

==============================  ===============  ===============
Figure                          R09 (ae4fb2c)    R16 (1c91598)
==============================  ===============  ===============
setup slack, SS                 +9.2 ps          +19.3 ps
hold slack, FF                  -3.8 ps          +11.6 ps
clock slew, TT                  84.9 ps          28.7 ps
static IR drop, VDD / VSS       1.02% / 1.90%    1.016% / 0.966%
mutants caught, all / control   --               26 of 30 / 16 of 20
lines / branches covered        --               99.7% / 99.4%
gate-level runs                 0 of 24          24 of 24
verdict                         FAIL             PASS
==============================  ===============  ===============

The IR sum of both levels is 1.204% on VDD against 3% (own check
``ir-total``, with the partition's 0.188% of R15). The drop of the
SRAMs rests on the specification's power figures, so it is an
estimate.

3. Own checks
=============

The project's own checks ran on this layout with ``make own-checks``
(build/checks_r16). The lines below are excerpts.

.. code-block:: text

   PASS  cell_count mcs_chan: 22774 cells without buffers and ties (22782 in all), plan 24000, limit 30000
   PASS  cell_count mcs_top: 35719 cells without buffers and ties (35725 in all), plan 36000, limit 45000
   PASS  flat_timing mcs_top func slow: setup WNS 7.2 ps, hold WNS 25.7 ps
   PASS  flat_timing mcs_top func fast: setup WNS 409.1 ps, hold WNS 11.9 ps
   PASS  flat_timing mcs_top shift slow: setup WNS 550.7 ps, hold WNS 25.7 ps
   PASS  flat_timing mcs_top shift fast: setup WNS 869.6 ps, hold WNS 7.9 ps
   PASS  four_state rtl: 17329 samples of 43 control outputs after reset, none unknown (1 s)
   PASS  four_state synth: 17329 samples of 43 control outputs after reset, none unknown (4 s)
   PASS  four_state final: 17329 samples of 43 control outputs after reset, none unknown (7 s)
   PASS  scan_shift mcs_chan: 4 of 4 chains shift, lengths 1816 1817 1817 110 (2 s)
   PASS  scan_shift mcs_top: 36 of 36 chains shift, lengths 3071 3072 1332 1530 1816 1817 1817 110 1816 1817 1817 110 1816 1817 1817 110 1816 1817 1817 110 1816 1817 1817 110 1816 1817 1817 110 1816 1817 1817 110 1816 1817 1817 110 (7 s)
   PASS  slvt_share mcs_top with 8 partitions: 5853 of 262465 cells, 2.2% (limit 28%)
   PASS  utilization mcs_chan final: 63.6%, 26315 cells, 4217.5 um2 of 6630.9 um2 free core, build/mcs_chan/final.def, reported only
   PASS  utilization mcs_top final: 9.8%, 51945 cells, 7591.6 um2 of 77663.7 um2 free core, build/mcs_top/final.def, reported only
   PASS  lane_window u_chan3 slow: window 29.2 ps (limit 50), clk_fwd 820.7 to 842.8 ps after centre (833 +/- 60), setup 626.1 ps, hold 628.6 ps
   PASS  lane_window u_chan3 fast: window 13.0 ps (limit 50), clk_fwd 828.4 to 838.7 ps after centre (833 +/- 60), setup 641.9 ps, hold 640.8 ps

4. Not checked
==============

The cause of the setup loss against R12 is a reading of the RTL, not
tested by a build. The project's own checks ran before the second
sign-off run, and the IR sum after it. ``make signoff`` did not run
whole from a clean checkout.

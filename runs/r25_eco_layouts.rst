.. ------------------------------------------------------------------
.. r25_eco_layouts.rst
.. ECO layouts of release 1.2 against release 1.1
.. ------------------------------------------------------------------

===============================================
R25: ECO layouts of release 1.2 against R20
===============================================

1. Run
======

``make chan-eco top-eco THREADS=8`` built both ECO levels on commit
e00b8a4 from the 1.1 layouts, which make had rebuilt with R21's
digests (``make frozen-digests``: 20 of 20 equal before and after).
The build took 4 min 41 s. The ECO configurations were then signed off
with ``--record`` at 8 threads, the partition on e00b8a4 and the top
on 1db63d3, whose only change was the top's frozen start and its
pending row. The bench patch was then that of the copy bound alone,
so R26 gives the figures that rest on the full bench.

.. code-block:: text

   SIGNOFF PASS mcs_chan_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mcs_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The top's frozen check cannot judge the top: it refuses a start that
equals the final layout, and the ECO top's DEF is the 1.1 DEF byte for
byte. Its first start, the 1.1 ``final.odb``, failed to load (schema
0.139 against 0.129), and a copy of the DEF under another name was
refused in the same way, so the check compares content. The item is
listed with a reason that starts with ``tool:``, and the project's
``top-frozen-eco`` check, which compares the ECO top's database, DEF,
netlists and parasitics with R21's digests, passes in its place. A
netlist start (the 1.1 ``final.v``) was accepted and passed its four
items (ports, netlist, logic, clock tree), but it leaves out the
placement, the wires and the routing layers, so it was not taken.

2. Partition changes
====================

The netlist stage found 18 new and 6 changed registers
(``read_low[0]`` to ``read_low[4]`` of the ring node and
``u_parity_cdc.src_request``) and copied 105 gates of their cones.
The cells of the change are counted below, from the project's report
(``changes.txt``) and the sign-off command's frozen figures.

========================  =======  ==========================================
Change                    Count    Note
========================  =======  ==========================================
cells added               148      18 flip-flops, 105 cone gates, 25 hold
                                   buffers (limit 263)
cells removed             15       gates of the old cones
cells resized, moved      0, 0
fill removed, added       578, 58  inside the window; 23 more kept their
                                   place with another size
nets rerouted             89       72 whose pins changed and 17 neighbours;
                                   the sign-off command counts 252
========================  =======  ==========================================

Hold repair mends only the ends that miss the margin. Without that
option it padded ends that meet the margin narrowly and added 199
buffers to unchanged paths with the empty patch (R24) and 238 with the
real one. Chain ``4 + 4i`` grew from 1,816 to 1,822 flip-flops and
chain ``7 + 4i`` from 110 to 116, and the scan shift simulation shifted
all 36 chains at those lengths.

3. Before and after
===================

The figures of R20 and of this run are compared below. Slack is the
sign-off command's, with 5% OCV and extracted parasitics.

==================================  ==========================  ==========================
Figure                              1.1 (R20)                   1.2 (R25)
==================================  ==========================  ==========================
partition setup func SS/TT/FF       +62.2 / +251.3 / +349.2 ps  +65.6 / +253.3 / +352.0 ps
partition setup shift SS/TT/FF      +1403.2/+1476.9/+1516.8 ps  +1403.0/+1476.3/+1516.8 ps
partition hold func SS/TT/FF        +25.3 / +19.4 / +12.7 ps    +25.3 / +19.4 / +12.8 ps
partition hold shift SS/TT/FF       +25.3 / +19.4 / +12.7 ps    +25.3 / +19.4 / +10.4 ps
top setup func SS/TT/FF             +71.8 / +323.3 / +440.0 ps  +71.8 / +323.3 / +440.0 ps
top setup shift SS/TT/FF            +705.8 / +863.0 / +949.4    +701.4 / +860.5 / +948.8
top hold func SS/TT/FF              +24.1 / +16.4 / +9.2 ps     +24.1 / +16.4 / +9.2 ps
top hold shift SS/TT/FF             +32.0 / +19.9 / +11.1 ps    +32.0 / +19.9 / +11.1 ps
partition placed cells, area        26,315, 4,217.5 um^2        26,448, 4,232.4 um^2
partition synthesized cells         22,782                      22,739 (patched RTL)
partition wire length               142,904 um                  143,691 um
partition clk_ch skew SS            15.0 ps                     14.6 ps
partition clock slew                31.5 ps                     37.0 ps (limit 60)
partition IR drop                   0.188%                      0.188%
top IR drop                         0.952%                      0.952%
partition power, TT                 2.83 mW                     2.84 mW (2.65 mW in R26)
top power, TT, estimate             108.6 mW                    108.7 mW (104.8 mW in R26)
lane windows, 34 reports            28.5 to 31.1 ps SS          unchanged (0.0 ps)
clk_fwd after centre                805.9 to 851.5 ps           unchanged
==================================  ==========================  ==========================

The worst new path is the shift-mode hold of
``u_outstanding_cdc.src_hold[4]`` to ``dst_count[4]`` at FF (+10.4 ps).
The partition's func setup gained 3.4 ps on the same path as in 1.1
(``q_data[63]`` to ``u_intake.word``). The top's shift setup lost up to
4.4 ps, within the 5 ps goal, on paths through the partition's new
timing views. The 12 slack goals and ``cells_moved`` of each
configuration passed. The project's own checks on these layouts passed
but for the IR sum, which then lacked the top's report: lane window,
flat timing (setup +53.8 ps func SS, hold +7.5 ps func FF, +11.0 ps
shift FF), SLVT share (1.6% of 255,862), cell count, utilization, four
state, scan shift and lane targets.

4. Not run
==========

The power figures of this run rest on the bench patch with only the
copy bound, and the runs of R23 move the partition's workload
activity, so R26 gives the figures of record. The top's release bars
were not run then (*Velan-MCS release notes*, section 1.4). R27 ran
them.

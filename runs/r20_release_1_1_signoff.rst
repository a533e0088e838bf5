.. ------------------------------------------------------------------
.. r20_release_1_1_signoff.rst
.. Both levels of release 1.1 signed off and recorded
.. ------------------------------------------------------------------

=================================================
R20: release 1.1 signed off with ``make record``
=================================================

1. Run
======

The layouts of R19's run E were signed off on commit 1e57f4b with
``make record THREADS=8 SIGNOFF_THREADS=14``, which rebuilt nothing,
ran the sign-off command on the partition and then on the top with
``--record``, and rewrote both levels' rows of ``runs/signoff.csv``.
The partition's rows came out unchanged. A sign-off of the top with
``--only`` on the timing, electrical, structure and crossing checks had
run on the same layout beforehand, with its own output folder, and
read the same figures.

.. code-block:: text

   SIGNOFF PASS mcs_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run took 94 minutes at 14 threads, most of it in the
single-threaded audit of the constraints (about 55 minutes).

2. Figures
==========

The top's sign-off figures of release 1.0 (R17) and 1.1 are given
below. Figures that touch the SRAMs are estimates, because their
Liberty is typical only.

=================================  ===============  ===============
Figure                             R17 (1.0)        R20 (1.1)
=================================  ===============  ===============
Setup slack, SS, func              +19.3 ps         +71.8 ps
Setup slack, SS, shift             +622.1 ps        +705.8 ps
Hold slack, FF, func               +11.6 ps         +9.2 ps
Hold slack, FF, shift              +11.6 ps         +11.1 ps
Hold slack, SS, func               +28.6 ps         +24.1 ps
Clock slew, TT                     28.7 ps          29.2 ps
Static IR drop, VDD / VSS          1.016% / 0.966%  0.751% / 0.952%
Power                              135.94 mW        108.59 mW
Mutants, all / control             26/30, 16/20     26/30, 16/20
Coverage, lines / branches         99.7% / 99.4%    99.7% / 99.4%
Gate-level runs                    24 of 24         24 of 24
Exceptions / excepted endpoints    21 / 19,718      33 / 21,456
=================================  ===============  ===============

The worst setup path at SS now runs from a return FIFO entry of slice 2
to its ``message`` register (+71.8 ps), no longer through the dispatch
logic. The shift constraints' new exceptions widen the excepted
endpoints, which is why the record was rewritten.

3. Own checks
=============

All eight of the project's own checks passed on these layouts
(``make own-checks``), among them the lane window at the top's own
pins for the first time.

.. code-block:: text

   PASS  flat_timing mcs_top func slow: setup WNS 53.8 ps, hold WNS 25.7 ps
   PASS  flat_timing mcs_top func fast: setup WNS 440.0 ps, hold WNS 7.5 ps
   PASS  flat_timing mcs_top shift fast: setup WNS 908.7 ps, hold WNS 8.4 ps
   PASS  lane_window lane3 slow: window 31.1 ps (limit 50), clk_fwd 805.9 to 830.1 ps after centre (833 +/- 60), setup 610.4 ps, hold 640.3 ps
   PASS  slvt_share mcs_top with 8 partitions: 4040 of 254798 cells, 1.6% (limit 28%)
   PASS  cell_count mcs_top: 35817 cells without buffers and ties (35823 in all), plan 36000, limit 45000
   PASS  scan_shift mcs_top: 36 of 36 chains shift, lengths 2251 2252 2251 2251 1816 1817 1817 110 ...
   PASS  ir_total: worst rail 1.120% of the supply (limit 3%, top 0.952% of 2, partition 0.188% of 1)

The IR sum check first failed in a run made while the top's sign-off
was still going, because the top's report did not exist yet; it
passed once the report was written.

.. ------------------------------------------------------------------
.. r24_eco_empty_patch.rst
.. Partition ECO flow run with an empty patch
.. ------------------------------------------------------------------

==============================================
R24: partition ECO flow with an empty patch
==============================================

1. Run
======

The partition's ECO flow was run with no patch at all on the release
1.1 layout, to show that its own stages leave the start database alone
wherever the patch does not reach. ``make chan-eco-empty THREADS=8``
ran on commit e00b8a4, on a 1.1 partition rebuilt by make whose ten
``mcs_chan`` digests equal those of R21. It gave the same files on the
flow's own branch at 41de17c. The target copies the 1.1
sources unpatched into ``build/mcs_chan_eco/empty/src``, synthesizes
them, and runs every ECO stage into ``build/mcs_chan_eco/empty``: the
netlist patch, the window placement with every start cell locked, the
incremental route, the 1.1 closure repairs, the refill and the views.

2. Results
==========

The netlist stage found no new or changed register, so it copied and
removed nothing. The placement stage removed the 2,423 fill cells of
the window (x 4.05 to 30.0 um, y 115.02 to 124.74 um), locked 109,185
start cells and had no cell to place. The repairs added and resized
nothing, and the finish stage put the same fill back in the window.

.. code-block:: text

   window          4.05 115.02 30.0 124.74 um (x0 y0 x1 y1)
   fill removed    2423 cells
   start cells     109185 locked
   new cells       0, 0 outside the window
   Repair: 0 cells added, 0 resized
   PASS  eco_cells: cells 0 added (limit 263), 0 removed, 0 resized, 0 moved (limit 0), 0 with a new status; fill 0 added, 0 removed, 0 moved
   PASS  patch_nets: 0 nets rerouted, 0 added, 0 removed

The table compares each output of the empty run with the 1.1 file that
make rebuilt.

==========================================  ============================
File                                        Against release 1.1
==========================================  ============================
``final.def``                               byte for byte equal
``final.v``, ``final_power.v``              byte for byte equal
``final.spef``                              byte for byte equal
``views/mcs_chan.lef``                      byte for byte equal
``views/mcs_chan_{slow,fast,typical}.lib``  byte for byte equal
``final.gds``                               R21's digest, dates masked
``final.odb``                               differs (database internals)
==========================================  ============================

The sign-off command ran on the empty run's layout with ``--only
frozen,slack,electrical,goals``, and its verdict was SIGNOFF FAIL.
Slack gave 30 of 30 items, with setup +62.2 ps at SS and hold +12.7 ps
at FF, the figures of R20, and electrical 13 of 13. The frozen check
ended in error without judging the layout, because the ECO
configuration then held a placeholder for its ``except`` reasons. The
goals check ended in error on three of its 15 figures
(``bench_release_per_kcycle``, ``die_area_um2`` and ``cells_moved``),
which only the checks left out by ``--only`` measure, so the command
never measured ``cells_moved`` on this run. The project's own
comparison of the two DEF files above stands for both. The lines
below are taken from that run's ``report.json``.

.. code-block:: text

   verdict     FAIL
   frozen      error  run: frozen.except needs its reason, in words (three or more)
   goals       error  cells_moved: this run measured no figure cells_moved; it has hold_slack_func_FF_ns, ...
   slack       pass   30 of 30 items
   electrical  pass   13 of 13 items

3. Not run
==========

The empty run was not signed off whole. Its slack check ran on the
flow's branch at 2d04f57, whose empty-run files equal those above. The
GDS was compared only through the digest that masks the library and
structure dates (``scripts/frozen_digests.py --file``).

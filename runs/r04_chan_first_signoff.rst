.. ------------------------------------------------------------------
.. r04_chan_first_signoff.rst
.. First whole sign-off run of the partition
.. ------------------------------------------------------------------

===============================================
R04: first whole sign-off run of the partition
===============================================

The sign-off command ran whole on the routed partition of R03, before
the lane cells were resized. It took 23 minutes and ended with
``SIGNOFF FAIL``, with 20 checks passed and 8 failed.

Every layout, timing and deck check passed. Setup slack was +62.2 ps
at the slow corner and hold +12.4 ps at the fast one, DRC and LVS were
clean, and the static drop was 0.205%. Equivalence with the synthesized
netlist and with the RTL passed.

The failures read as follows in the report.

.. code-block:: text

   FAIL  bench   fail run/test=reset_ring: ... ring: ring_out_valid fell
                 after 2 bytes of a frame
   FAIL  sdc     fail input_delay/func: q_data[0] ...: no [[timing.port]]
                 gives input_ns
   FAIL  goals   fail bench_release_per_kcycle: 523 (at least 950)
   ERROR record  runs/signoff.csv has no row for mcs_chan

The failing bench run also stopped coverage, mutants and gatesim. The
design check failed because the specification document was not yet in
the tree.

The causes and the fixes that followed are listed below.

- The ring node lost the bytes of a frame that started in the first
  cycle after its reset. The interface now states when a reset ends,
  and the ring node takes a frame from that cycle.
- The partition's configuration gave no port budgets, so the sdc check
  could not hold the constraints to them. The budgets derived in the
  partition's constraints are now listed in its configuration.
- The release rate fell short for two reasons. A bank stayed busy two
  cycles longer than ``hold_cycles`` after its pick, which the partition
  RTL now corrects. The slice also took a row miss's return message only
  once its charge had gone through, so the partition's return queue
  filled and picks stopped. With the first fix alone the bench measured
  925 releases per 1,000 cycles. The slice is changed next.
- ``runs/signoff.csv`` is written with ``--record`` once a run passes.

.. ------------------------------------------------------------------
.. r23_count_readback_bench.rst
.. Bench runs and checks of the outstanding register
.. ------------------------------------------------------------------

=================================================
R23: bench runs and checks of the count readback
=================================================

1. Bench and model
==================

Release 1.2 adds the read-only register ``outstanding`` at partition
ring address 0x11 and changes how both counts of a partition reach the
ring (*Velan-MCS interface*, sections 9.2 and 9.3). The bench and model
part of the patch was written from the interface alone. Its checks are
of three kinds.

- The model package keeps each count as the values that it took over
  time. The partition's port checker derives ``outstanding`` from the
  ports as the interface defines it: one up at the rise that drives a
  command, one down at the rise after a good credit is sampled, a
  command and a credit at one rise leaving it as it was, and zero from
  the second rise of a subchannel reset until the reset ends.
  ``parity_errors`` counts a bad word from the rise that samples it or
  up to three rises later. Every answer to a read of 0x10 or 0x11 must
  be a value that its count held within the 15 ``clk_ring`` cycles
  before byte 3 of the answer left the node.
- The runs check the rules that the interface states outright: zero on
  an idle lane, the lost credits on a lane that lost them, zero from 16
  cycles after ``rst_ch_n`` falls for as long as the lane stays in reset
  or idle, and a full count with every credit held back. The top bench
  reads ``outstanding`` of all eight lanes over the ring where the
  counts stand still.
- Two check files, ``tb/mcs_count_copy_check.sv`` and
  ``tb/mcs_config_copy_age.sv``, are bound into every counter copy and
  configuration copy. They reach inside the design, so the sign-off
  bench cannot carry them, and they run beside it in the simulator, as
  ``make sim`` and ``make sim-chan`` run the benches, from the patched
  copy with the two files added to the file list. The first fails when
  the held value changes between the rise of a request and the load that
  answers it, or when the destination count changes at a rise without a
  load. The second times every configuration copy against the bound of
  12 cycles and fails when the destination word changes without a load.

The patch changes one check of release 1.1 besides the copy bound. The
partition checker bounded a read of ``parity_errors`` above by the
count at the time of the read, which the interface's age rule
contradicts for 15 cycles after ``rst_ch_n`` falls. Its upper bound is
now the largest count of the last 16 ``clk_ring`` cycles, as its lower
bound already was. No 1.1 run read the count in that window. The
change in the partition checker's part of the bench patch is given
below.

.. code-block:: diff

    function automatic bit parity_read_allowed(int value);
      int low;
   -    low = parity_low;
   -    foreach (parity_history[i])
   -      low = parity_history[i] < low ? parity_history[i] : low;
   -    return value >= low && value <= parity_high;
   +    int high;
   +    low  = parity_low;
   +    high = parity_high;
   +    foreach (parity_history[i]) begin
   +      low  = parity_history[i] < low ? parity_history[i] : low;
   +      high = parity_high_history[i] > high ? parity_high_history[i] : high;
   +    end
   +    return value >= low && value <= high;

2. Runs and checks
==================

Every plusarg list stays at twelve runs, so the new phases join the
runs of both benches that they belong with. They are listed below with
the bad input on which each check was seen to fail.

=====================  ==============================================  ====================================================
Run                    New phase and check                             Failed on
=====================  ==============================================  ====================================================
every partition run    ``outstanding`` reads 0 on the idle lane after  ``parity``, 1.1 RTL: reads 0 with 3 credits lost
                       the power-up reset, and the credits lost at
                       the end of the run
``workload``           216 reads of ``outstanding`` and 37 of          1.1 RTL (133 errors); ``count_age_short.sed`` (17)
                       ``parity_errors`` back to back under 5,000
                       requests, values up to 5, each within the age
``parity``             reads the 3 lost credits until the lane         1.1 RTL: reads 0
                       reset, then 12 frames across ``rst_ch_n``,
                       zero from 16 cycles after the fall
``reset_chan``         reads in the first ring cycle after a reset in  1.1 RTL: ``parity_errors`` reads 1 from 16.4 cycles
                       mid-traffic; a reset held 200 cycles with all   on in the held reset (20 errors)
                       8 credits out, 50 frames of ``outstanding``,
                       then the same for ``parity_errors``; 16 resets
                       across the copy handshake, each read in the
                       first ring cycle after it ends
``reset_ring``         ``rst_ring_n`` held 100 cycles under traffic    1.1 RTL: ``parity_errors`` reads 5, older than the
                       and bad status words, a read in the first       age, which is the first read of a 100-cycle reset
                       frame after it, once for each count
``reset_core``         reads in the first ring cycle after two core    1.1 RTL: reads 0 after a core reset with 8 credits
                       resets in mid-traffic, and after one with all   held back
                       credits held back, which must read 8
``single_credit``      reads 15 with every credit of 15 held back      1.1 RTL: reads 0
``miss_only``          pairs of back-to-back writes of ``miss_cost``   ``copy_bound_short.sed`` (30 errors)
                       under sustained row misses, judged by the
                       copy bound of 12
top ``single_credit``  all eight lanes read their ``credit_init``      1.1 RTL: 8 errors, every lane reads 0
                       with credits held back
top ``parity``         lane 3 reads its lost credit, the other lanes   1.1 RTL: node 4 reads 0, expected 1
                       0; lane 3 reads 8 with credits held back
top ``reset_ring``     lane 2 reads 5 with credits held back           1.1 RTL: reads 0, expected 5
top ``workload``       all lanes read 0 once idle                      same check as top ``single_credit``
count copy check       held value stable from request to load; no      1.1 RTL: 2 faults on ``u_parity_cdc`` in
                       load outside the handshake                      ``reset_chan``; ``count_copy_load_always.sed``;
                                                                       ``count_copy_hold_open.sed``
configuration copy     age below 12 cycles; no load outside the        ``+copy_cycles=6`` (6.50 cycles);
check                  handshake                                       ``config_copy_load_always.sed`` (21 faults)
=====================  ==============================================  ====================================================

The 1.1 RTL is the bench patch alone on the 1.1 sources
(``make eco-source ECO_PATCHES=eco/bench.patch``). The ``.sed`` cases in
``tests/cases/`` are applied to a copy of the patched sources, the model
package for the count age, the partition checker for the copy bound,
and ``rtl/common`` for the three copy faults. On the 1.1 RTL the runs
that fail are exactly those listed. The other partition runs and the
top's other runs pass there, because their new reads meet counts of
zero.

With both patches, all 44 runs (the partition's 14, the top's 16, the
top's 12 with ``+level=chan`` and the two with skewed synchronizers)
passed with both check files bound. The count copy check judged 37,251
loads over 748 copy instances and found no fault.

The largest age that an answer needed, taken as the time back to the
last instant at which its count held the value read, was 9.4 cycles
for ``outstanding`` and 8.1 for ``parity_errors``, against 15.

3. Resets across the copy handshake
===================================

The handshake of a count copy runs on through a subchannel reset and
measured 36 ``clk_ch`` cycles (59.98 ns) per loop in the count copy
check. The 16 resets of ``reset_chan`` fall 14 loops and a sixteenth
apart, each the shortest allowed (4 cycles) and with 8 commands out.
The check gave the following times from the last request rise to the
count's clear, in ns, which spread over the whole loop and all four
states of the handshake.

=====  ======  ======  ======  ======  ======  ======  ======  ======
Reset  1       2       3       4       5       6       7       8
=====  ======  ======  ======  ======  ======  ======  ======  ======
ns     15.0    18.3    21.7    23.3    28.3    31.7    35.0    38.3
=====  ======  ======  ======  ======  ======  ======  ======  ======

=====  ======  ======  ======  ======  ======  ======  ======  ======
Reset  9       10      11      12      13      14      15      16
=====  ======  ======  ======  ======  ======  ======  ======  ======
ns     41.7    45.0    48.3    51.6    56.6    58.3    1.7     5.0
=====  ======  ======  ======  ======  ======  ======  ======  ======

The clear comes at a ``clk_ch`` rise, so the 16 points take 16 of the
36 positions of the loop. On the 1.1 RTL the same resets met the parity
copy in 9 of 16 sixteenths, and two of them changed the held value
before the load.

4. Sign-off on the patched design
=================================

Both ECO configurations ran ``--only lock,design,bench,coverage,mutants``
on the copy with both patches, six threads each, with output folders of
their own (``build/r22/final_chan`` and ``build/r22/final_top``). The
figures are given below with those of release 1.1 (R20).

============================  ================  ================  ================
Figure                        ``mcs_chan_eco``  ``mcs_top_eco``   ``mcs_top`` (R20)
============================  ================  ================  ================
Bench runs                    12 passed         12 passed         12 passed
Coverage, lines               404/404, 100%     788/790, 99.7%    99.7%
Coverage, branches            186/186, 100%     336/338, 99.4%    99.4%
Mutants, all                  30/30             26/30             26/30
Mutants, control              19/20             16/20             16/20
Design bench alone, all       86.7%             86.7%             --
Design bench alone, control   80.0%             80.0%             --
``accepted_per_kcycle``       2000              2000              2000
``release_per_kcycle``        1000              1000              1000
``held_accepted_per_kcycle``  2000              2000              2000
``miss_release_per_kcycle``   335               335               335
============================  ================  ================  ================

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 177 s
   PASS  bench        16 of 16 items passed, 191 s
   PASS  mutants      2 of 2 items passed, 335 s
   SIGNOFF PARTIAL mcs_chan_eco (not signed off): 4 passed; not applicable: lock; ...
   PASS  bench        25 of 25 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  mutants      2 of 2 items passed, 823 s
   SIGNOFF PARTIAL mcs_top_eco (not signed off): 4 passed; not applicable: lock; ...

The top's two lines without coverage lie in ``mcs_top_regs.sv`` (lines
94 and 122), which the ECO does not change.

5. Surviving mutants
====================

No mutant of the top's draw lies in logic that release 1.2 adds or
rewires. Its eight survivors are those of a draw over the 1.1 logic and
match the counts of R20. Two more draws of the partition (``--seed 2``
and ``--seed 3``) were run to reach more of the copies. Their
survivors in the copies are given below.

==============================  ===========================================  ==========================================
Mutant                          Effect                                       Test
==============================  ===========================================  ==========================================
107, default, ``u_parity_cdc``  ``dst_count`` loads in every ring cycle      count copy check,
                                                                             ``count_copy_load_always.sed``
104, seed 3,                    ``src_hold`` loads in every ``clk_ch``       count copy check,
``u_outstanding_cdc``           cycle                                        ``count_copy_hold_open.sed``
95, seed 2, ``u_config_cdc``    ``dst_data`` loads in every cycle            configuration copy check,
                                                                             ``config_copy_load_always.sed``
93, seed 2, ``u_parity_cdc``    acknowledge set while it is already set      none, no reachable state differs
104, seed 2, ``u_config_cdc``   ``dst_data`` loads again while the request   none, the held word cannot change then
                                stays up
==============================  ===========================================  ==========================================

The first three only move a load earlier and still give a value that
the count or register held, within its age, so no port shows them in a
simulation without delays. They are failed by the check files, which
the sign-off figures do not count. The seed-3 draw also left two
survivors of 1.1 logic (a clock gate's clock inverted at one bank and
one bit of a bank's stored key). In the seed-2 and seed-3 draws the
design's bench alone caught 76.7% and 80.0% of the 30 drawn over all
modules, below the release bar of 85%, and the partition's own bench
raised them to 100% and 93.3%.

6. Not checked
==============

- The lock check had no lock folder to compare with in this working
  copy and read N/A.
- A command and a credit at one rise while ``outstanding`` is zero are
  unchecked, because a back end returns credits only for commands it
  received. The interface gives two rules for that case (*Velan-MCS
  interface*, section 9.3).
- The time at which ``parity_errors`` counts a bad word is not given by
  the interface, so the model allows three rises.
- The handshake loop of 36 cycles is a reading of the RTL and not a
  figure of the interface. If it changes, the 16 resets spread
  differently, and the count copy check prints where they fell.
- The check files run beside the sign-off bench and had no make
  target of their own at the time of this run. ``make sim-eco`` and
  ``make sim-eco-fault`` run them since b450bf1 (R26 and R27).

.. ------------------------------------------------------------------
.. verification.rst
.. Top-level testbench and reference model of Velan-MCS
.. ------------------------------------------------------------------

==========================
Velan-MCS verification
==========================

1. Testbench
============

The top-level testbench ``mcs_top_tb`` drives ``mcs_top`` only at its
ports. It was written from *Velan-MCS interface* and *Velan-MCS
specification* without reference to the RTL, instantiates the design
once as ``dut`` with its own parameters, and uses no DPI and no file
output. A run is chosen with ``+test=NAME`` and ``+seed=N``, and
``+period_ns`` sets the ``clk_core`` period. ``+trace`` prints every
request sent and every command released.

The bench is built from the parts below.

=====================  =====================================================
Part                   Function
=====================  =====================================================
``mcs_top_tb``         clocks, resets, traffic, the runs and the verdict
``mcs_link_driver``    mesh end of one request link, counts its credits
``mcs_backend``        back end of one lane, drives the status lane and
                       checks the command lane
``mcs_ring_driver``    sends ring frames and checks the frames that return
``mcs_model_pkg``      reference model and scoreboard
=====================  =====================================================

The clocks run at the periods below. Each subchannel clock has its own
phase, so that no two domains are aligned.

============  ==========  ============================================
Clock         Period      Note
============  ==========  ============================================
clk_core      1.176 ns    or the value of ``+period_ns``
clk_ch0..7    1.666 ns    phase offset of 0.193 ns per lane
clk_ring      10 ns
scan_clk      10 ns       toggles in ``reset_ring`` only, with
                          ``scan_mode`` low
============  ==========  ============================================

Inputs change on the falling edge of their clock and outputs are
sampled there. The status lane therefore changes 833 ps after the
``clk_ch`` rise, inside the window in which the status lane may change.
A reset pin changes just after a clock rise, so that the next rise is
the first cycle after the reset ends.

2. Reference model
==================

The scoreboard keeps every request sent on a link and predicts its
fate from the address map, the reset state of its subchannel and the
time at which it was sent. Each request carries a serial number in its
column and tag, so that every command is unique in its lane.

===========  ==========================================================
Fate         Meaning
===========  ==========================================================
PENDING      must be released exactly once on its lane
DISCARD      sent while its subchannel reset was low, must never be
             released, and is counted in ``discard_count``
EDGE         sent within 40 core cycles after a subchannel reset
             ended, is either released or counted, never both
MAYBE_CORE   undelivered when ``rst_core_n`` fell, may be released
             from the batch table once
MAYBE_CHAN   undelivered when ``rst_ch<i>_n`` fell, becomes CLEARED
             when the reset ends
CLEARED      must never be released
===========  ==========================================================

A request is DISCARD only when it is sent 10 or more core cycles after
the subchannel reset pin fell. The runs send no request to a subchannel
in the 40 core cycles before its reset, so the discard count is
predicted exactly.

3. Checks
=========

The checks below run in every run. A failure prints ``BENCH ERROR``
with the time, and the run ends with ``BENCH FAIL`` instead of
``BENCH PASS``.

====================  ====================================================
Check                 Rule
====================  ====================================================
Delivery              every PENDING request is released once, on the
                      lane of its address, with the command word of
                      interface section 6
Row order             requests of one link to one bank and row leave in
                      link order
Core reset            no credit while ``rst_core_n`` is low, the first
                      credit no earlier than 256 core cycles after it
                      ends, exactly six per link, no command later than
                      12 subchannel cycles after it falls, and the
                      requests released from a batch table afterwards
                      are a prefix of their link's order, at most 72 per
                      lane
Subchannel reset      no command later than 4 cycles after
                      ``rst_ch<i>_n`` falls, none of its old requests
                      after it ends, ``discard_count<i>`` as predicted
Link credits          never more than six held, all six back when idle
Command credits       commands since the last subchannel reset never
                      exceed ``credit_init`` plus the credits returned
                      in good status words
Bank readiness        a command goes to a bank that a good status word
                      without refresh showed ready in the 7 cycles before
Bank hold             a second command to a bank follows a good ready
                      word after the bank showed not ready, or comes
                      ``hold_cycles - 1`` or more cycles after the first
Lane format           ``cmd_parity`` even over valid and data in every
                      cycle, no unknown ``cmd_valid``, ``clk_fwd`` the
                      inverse of ``clk_ch``
Ring                  every frame returns with its hop count less nine,
                      a read returns the register value, and no frame is
                      broken
====================  ====================================================

A status word with injected bad parity shows every bank ready. The
partition must ignore it as a whole, so a command that only such a word
could justify fails the bank readiness check.

4. Runs
=======

The runs below make up the sign-off bench. Each has the plusargs
``+test=NAME``.

=============  ===========================================================
Run            Stimulus and run-specific checks
=============  ===========================================================
workload       link 0 to lanes 0 to 3 and link 1 to lanes 4 to 7, a
               request every cycle, all 256 threads, rows used four
               times, refresh windows. Prints ``accepted_per_kcycle``.
release        160 requests to lane 0 over 32 banks with all banks held
               not ready, then every bank ready and credits returned
               after one cycle. Prints ``release_per_kcycle`` over the
               first 100 releases.
reset_core     lane 6 filled with its banks not ready, ``rst_core_n`` in
               mid-traffic, a request in the first cycle a credit is
               held. At least 32 of lane 6's requests must survive.
reset_chan     thread 201 at stride 255 drives lane 5 ahead,
               ``rst_ch5_n`` alone with requests during it, a request in
               the first cycle after it, row hits to two always-ready
               banks, then threads 201 and 202 of equal stride, which
               must stay within four releases of each other.
reset_ring     reset values and write-back over the ring,
               ``rst_ring_n`` alone in mid-traffic, a frame in the first
               cycle after it, ``credit_init`` kept by the partition until
               its own reset and then taken from the ring register.
held_chan      lane 2 held in reset while the others carry traffic
               (at least 1,500 requests per 1,000 core cycles), then
               ``rst_core_n`` while lane 2 stays held, which must not hold
               back the credits, then lane 2 released.
back_to_back   one thread back to back to one subchannel, four threads to
               one subchannel from both links, one thread from both links.
single_credit  ``credit_init`` 1 on lane 1 and 2 on lane 4, exact credit
               counts with credits held back, then traffic to two and four
               banks.
bank_hold      bank 0 of lane 6 held not ready for 200 subchannel cycles
               while thread 255 at stride 255 sends row misses, a write
               then a read to one row before and after, refresh windows.
miss_only      every request a row miss on lanes 0 and 7. Prints
               ``miss_release_per_kcycle``.
parity         4% bad status words on lane 3, credits returned after 12
               cycles, up to three credits lost, ``parity_errors`` read
               over the ring, then a subchannel reset that restores eight
               credits.
row_starve     a request to another row of a bank behind a stream of 60
               row hits of the same thread, on two banks. No hit sent
               after it may leave before it.
=============  ===========================================================

5. Running the bench
====================

``tb/mcs_top_tb.f`` lists the RTL, the project's macro models, the
kit's cell models and the bench. The Verilator build goes to
``build/tb/``:

.. code-block:: sh

   verilator --binary --timing --top-module mcs_top_tb -f tb/mcs_top_tb.f -Mdir build/tb/verilator
   build/tb/verilator/Vmcs_top_tb +test=workload +period_ns=1.176

The four-state simulator takes the same file list. Its command line is
given in ``tools/``.

6. Results
==========

The results below were taken on the RTL that the bench was first run
against, in Verilator and in the four-state simulator, which agree on
every run. Figures are rounded down.

=============  ======  ==================================================
Run            Result  Figure or finding
=============  ======  ==================================================
workload       pass    ``accepted_per_kcycle`` 2000 (goal 1,900)
release        pass    ``release_per_kcycle`` 757 (goal 950, not met)
reset_core     pass    32 requests survive in lane 6
reset_chan     pass    first request after the reset discarded and counted
reset_ring     fail    frame in the first cycle after the reset, below
held_chan      pass    2000 requests per 1,000 core cycles
back_to_back   pass
single_credit  pass
bank_hold      pass
miss_only      pass    ``miss_release_per_kcycle`` 241
parity         pass
row_starve     pass
=============  ======  ==================================================

In ``reset_ring`` a frame that starts in the first ``clk_ring`` cycle
after ``rst_ring_n`` rises loses its first two bytes, because the ring
nodes are still held by their reset synchronizers. The nodes then take
the last two bytes as the start of a frame, and every later frame comes
back two bytes out of step until the next ring reset. Either the nodes
must accept a frame in that cycle or the interface must state how many
cycles after a reset a frame may start. The run is listed in
``tb/pending``.

After ``rst_core_n`` with one lane full and all of its banks not ready,
no link credit is returned until those banks become ready, which points
to the slice's sync word waiting behind the full batch table. The
interface sets no bound on that delay, so ``reset_core`` releases the
banks 356 core cycles after the reset and then waits for the credits.

With row misses only, a subchannel releases almost nothing while intake
of different threads holds the virtual-clock port, and 241 requests per
1,000 subchannel cycles over the whole burst. This is below the cap of
about 700 that the design review states for miss-heavy traffic.

In the four-state simulator every run also reports the RTL assertion
``port_single_use`` of each slice at the first ``clk_core`` rise, while
the synchronized reset is still unknown, so that the simulator exits
with status 1 although the bench passes.

The twelve runs simulate 24.7 us together. On a shared machine they took
41 to 52 s in Verilator, against 40 s allowed, so the sign-off bench
time is not met yet.

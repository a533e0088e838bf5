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
sampled there. ``clk_fwd`` is checked on its own edges, so that the
check adds no time step to the simulation. The status lane therefore changes 833 ps after the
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
DISCARD      sent 10 or more core cycles after its subchannel reset
             pin fell and before it rose, must never be released
EDGE         sent within 40 core cycles after a subchannel reset
             ended, may be released once or discarded
MAYBE_CORE   undelivered when ``rst_core_n`` fell, may be released
             from the batch table once
MAYBE_CHAN   undelivered when ``rst_ch<i>_n`` fell, or sent in the
             first 10 core cycles of that reset, becomes CLEARED when
             the reset ends
CLEARED      must never be released
===========  ==========================================================

Every request is either released once or counted in ``discard_count<i>``,
never both. The one exception is a request that a subchannel reset finds
inside the partition, which is cleared and not counted. The expected
count is therefore the number of requests of the lane sent since the
last core reset that were never released. The runs assert a subchannel
reset only when every earlier request of that lane has been released,
or while the slice sweeps, when every request that is not yet released
still waits in a link buffer. The count is then predicted exactly. Had a
reset found requests that may be in the partition, the model would allow
the count to fall short by their number. The runs hold a subchannel
reset for at least 12 of its cycles, so that the link buffers dispatch
every old entry of that lane into the reset.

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
                      after it ends, ``discard_count<i>`` equal to the
                      requests never released (section 2)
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
                      inverse of ``clk_ch`` with one rise per cycle
Link format           no unknown ``link<k>_credit`` in any cycle
Ring                  every frame returns with its hop count less nine,
                      a read returns the register value, no frame is
                      broken, no frame arrives that was not sent, and
                      ``ring_out_valid`` is never unknown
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
               times, refresh windows. Prints ``accepted_per_kcycle``
               over 600 core cycles after 100 cycles of warm-up.
release        160 requests to lane 0 over 32 banks with all banks held
               not ready, then every bank ready and credits returned
               after one cycle. Prints ``release_per_kcycle`` over the
               first 100 releases.
reset_core     lane 6 filled with its banks not ready and lane 7 loaded
               with row misses whose banks become ready 20 core cycles
               before ``rst_core_n``, so that lane 7 releases at full
               rate as the reset comes and its partition holds a return
               message. A request in the first cycle a credit is held.
               Lane 6's banks become ready 30 core cycles after the
               reset, so that its kept entries leave while its slice
               sweeps. At least 32 of lane 6's requests must survive, and
               no command may be released twice.
reset_chan     thread 201 at stride 255 drives lane 5 ahead, then
               ``rst_ch5_n`` alone with 20 requests during it. A second
               reset while the slice sweeps finds four requests in the
               link buffer, and a request follows in the first cycle
               after it. Then row hits to two always-ready banks, and
               threads 201 and 202 of equal stride, which must stay
               within four releases of each other.
reset_ring     reset values and write-back over the ring while the slices
               sweep after start-up, then two ``rst_ring_n`` pulses in
               mid-traffic. A write frame one ring cycle before the reset
               ends must be dropped whole and a read that follows it
               directly must come back intact. A write frame in the first
               cycle after the reset ends must come back and take effect.
               ``credit_init`` of lane 2 is written while ``rst_ch2_n``
               is low, and after the release with the links idle and 12
               ring cycles for the copy, exactly five commands must leave
               with credits held back.
held_chan      lane 2 held in reset while the others carry traffic
               (at least 1,500 requests per 1,000 core cycles), then
               ``rst_core_n`` while lane 2 stays held, which must not hold
               back the credits, then lane 2 released while requests for
               it and for other lanes share the link buffers.
back_to_back   one thread back to back to one subchannel for 48 requests,
               one row miss in two, so that charges of that thread are in
               flight. Six groups of four back-to-back requests of four
               threads to one subchannel after idle gaps of 3 to 23 core
               cycles, then four threads and one thread from both links.
single_credit  ``credit_init`` 1 on lane 1 and 2 on lane 4, exact credit
               counts with credits held back, then traffic to two and four
               banks.
bank_hold      bank 0 of lane 6 held not ready for 200 subchannel cycles
               while thread 255 at stride 255 sends row misses, a write
               then a read to one row before and after, refresh windows.
miss_only      every request a row miss on lanes 0 and 7. Prints
               ``miss_release_per_kcycle``.
parity         6% bad status words on lane 3, credits returned after 12
               cycles, up to three credits lost, ``parity_errors`` read
               over the ring, then a subchannel reset that restores eight
               credits.
row_starve     a request to another row of a bank behind a stream of 60
               row hits of the same thread, on two banks. No hit sent
               after it may leave before it.
=============  ===========================================================

The cases of *Velan-MCS design review*, section 3, are driven as
follows. The latency bounds themselves are checked by the RTL
assertions.

======  ===================================================================
Case    Run and stimulus
======  ===================================================================
M-1     ``reset_chan``, thread 201 at stride 255 for 300 core cycles
        brings slice 5 into the scrub stall, for 476 core cycles as seen
        once with a probe outside the bench. Whether the stall carries
        over a pass boundary is not observed.
M-2     ``reset_chan``, requests of thread 201 keep arriving as the
        stall begins
M-3     ``reset_core``, lane 7 releasing as ``rst_core_n`` falls
M-4     ``reset_core``, lane 6's kept entries released during its sweep
M-5     ``back_to_back``, one-thread stream of 48 with charges of the
        thread in flight
======  ===================================================================

The bound for four back-to-back requests of four threads is driven by
the groups of ``back_to_back``.

5. Running the bench
====================

``tb/mcs_top_tb.f`` lists the simulator options, the RTL, the project's
macro models, the kit's cell models and the bench. The bench's own files
build without a warning, so the build below needs no ``-Wno-fatal``:

.. code-block:: sh

   verilator --binary --timing --assert -j 4 -Mdir build/tb/verilator --top-module mcs_top_tb -f tb/mcs_top_tb.f -o bench
   build/tb/verilator/bench +test=workload +period_ns=1.176

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a
run at 12 us of simulated time, about one and a half times the longest
run. ``+period_ns`` sets the period of ``clk_core``, or of every
``clk_ch<i>`` where ``+level=chan`` is also given, as in the
partition's own sign-off configuration.

6. Results
==========

The results below were taken in Verilator, in the sign-off command's
build with split output, in one pass with all twelve runs at once on a
loaded machine. Figures are rounded down.

=============  ======  =======  ===================================================
Run            Result  CPU (s)  Figure or finding
=============  ======  =======  ===================================================
workload       pass    2.1      ``accepted_per_kcycle`` 2000 (goal 1,900)
release        pass    2.8      ``release_per_kcycle`` 990 (goal 950); 32 banks of
                                every lane leave in stride order
reset_core     pass    2.5
reset_chan     pass    4.8      request after the second reset discarded and counted
reset_ring     pass    12.7     every register of all nine nodes written and read
                                back both ways
held_chan      pass    2.6      2000 requests per 1,000 core cycles
back_to_back   pass    1.4
single_credit  pass    1.8
bank_hold      pass    3.8      every repeat pick of a ready bank exactly 20 cycles
                                after the last
miss_only      pass    2.0      ``miss_release_per_kcycle`` 320
parity         pass    3.6      parity errors read back in all eight partitions
row_starve     pass    1.3
=============  ======  =======  ===================================================

The twelve runs took 41 s of CPU time together on the loaded machine
and 37 s in an earlier pass, against the 40 s that the sign-off command
allows for them. ``reset_ring`` takes most of it, because the register
check passes 150 ring frames while every other clock runs.

The release-order, hold-time, ring and parity checks were added for
mutants that survived the first draw. Re-run by hand, survivors 1 (a
selection tree of partition 1), 5 and 9 (ring decode of partitions 3
and 1) are now caught. Survivors 2 and 6 (the choice between requests
inside one bank) and 3 (a hold-counter bit of one bank) still survive.

In ``reset_ring`` a write frame one ring cycle before the reset ends is
dropped whole, the read that follows it returns the reset value, and a
write frame in the first cycle after the reset comes back and reads
back. Lane 2 is held in reset across that ring reset while
``credit_init`` is written to 5, and then sends exactly five commands
with credits held back.

The links are drained before lane 2 is released, because a request
that reaches the slice just after a subchannel reset waits for the end
of the sweep, about 300 ns. It can then reach the back end after the
credits are held back and take one of the five. The partition also counts against the reset value 8 for about six ring
cycles after its reset ends, until the copy of ``credit_init``
arrives, so the burst starts 12 ring cycles after the release.

With row misses only, a subchannel releases 320 requests per 1,000
subchannel cycles over the whole burst, below the cap of about 700 that
the design review states for miss-heavy traffic.

The first request after the second subchannel reset of ``reset_chan``
is always discarded, because the slice still sees the reset in that
cycle. The interface allows it, since it leaves open in which core cycle
a subchannel reset ends for the links.

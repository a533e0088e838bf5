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
request sent and every command released, and ``+charge`` adds the check
of a charged clock to ``release`` (section 6).

The bench is built from the parts below.

=====================  =====================================================
Part                   Function
=====================  =====================================================
``mcs_top_tb``         clocks, resets, traffic, the runs and the verdict
``mcs_link_driver``    mesh end of one request link, counts its credits
``mcs_backend``        back end of one lane, drives the status lane and
                       checks the command lane
``mcs_ring_driver``    sends ring frames and checks the frames that return
``mcs_model_pkg``      reference model, slice model and scoreboard
=====================  =====================================================

The clocks run at the periods below. Each subchannel clock has its own
phase, so that no two domains are aligned.

============  ==========  ============================================
Clock         Period      Note
============  ==========  ============================================
clk_core      1.176 ns    or the value of ``+period_ns``, stopped in
                          the last part of ``reset_ring``
clk_ch0..7    1.666 ns    phase offset of 0.193 ns per lane, stopped
                          with clk_core
clk_ring      10 ns
scan_clk      10 ns       toggles in ``reset_ring`` only, with
                          ``scan_mode`` low
============  ==========  ============================================

Inputs change on the falling edge of their clock and outputs are
sampled there. The status lane therefore changes 833 ps after the
``clk_ch`` rise, inside the window in which the status lane may change.
``clk_fwd`` is checked on its own edges, so that the check adds no time
step to the simulation. A reset pin changes just after a clock rise, so
that the next rise is the first cycle after the reset ends.

2. Reference model
==================

The scoreboard keeps every request sent on a link and predicts its
fate from the address map, the reset state of its subchannel and the
time at which it was sent. Each request carries a serial number in its
column and tag, so that every command is unique in its lane. Each
request is given one of the fates below.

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

The slice model (``mcs_slice_model``) predicts finish times from the
rules of *Velan-MCS interface*, section 5. It keeps each thread's stride
and eight bank-group clocks in plain integers counted from the VT at
which a prediction starts, so VT itself need not be known. Stamping is
predicted exactly while VT stands still, which the bench ensures by
holding every bank of the lane not ready. A clock is kept as a range,
because the ports do not show the VT of the cycle in which a charge
runs, nor whether a scrub raised the clock to VT first. The stamping
plan (``mcs_stamp_plan``) draws one request per bank from the model and
predicts the order in which the banks must leave.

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
                      ends, exactly six per link, at most five commands
                      per lane from its second ``clk_ch<i>`` rise after
                      the fall until the pin rises, and the requests released
                      from a batch table afterwards are a prefix of their
                      link's order, at most 72 per lane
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
               times, refresh windows. Prints each of three windows of
               1,000 core cycles after 3,000 cycles of warm-up, and the
               worst as ``accepted_per_kcycle``.
release        ``hit_cost`` 7 in every node and ``miss_cost`` 20 to 511
               by lane. Each lane gets one request per bank with all
               banks held not ready, from six threads in chains within
               a bank group, back to back or interleaved, one of them
               climbing to the saturation limit. Once the banks turn
               ready together, each lane must release them in the
               finish order of the slice model. A second burst reads
               back one thread's clocks in all eight groups, left ahead
               of VT through a scrub pass, and with ``+charge`` brackets
               the climbing thread's charged clock between fresh threads
               7 apart. Then 160 requests to lane 0 over 32 banks held
               not ready, then every bank ready and credits returned
               after one cycle. Prints ``release_per_kcycle`` over the
               first 100 releases.
reset_core     lane 6 filled with its banks not ready and lane 7 loaded
               with row misses whose banks become ready 20 core cycles
               before ``rst_core_n``, so that lane 7 releases at full
               rate as the reset comes and its partition holds a return
               message. A request in the first cycle a credit is held.
               The reset lasts 40 core cycles, so that every partition
               stalls within it, and the commands of each lane while it
               is low are counted. Lane 6's banks become ready 30 core
               cycles after the reset, so that its kept entries leave
               while its slice sweeps. At least 32 of lane 6's requests
               must survive, and no command may be released twice. With
               ``+sync_in_flight`` twelve short core resets follow, each
               while every lane releases row misses at full rate, so
               that sync words meet releases in flight.
reset_chan     threads 201 and 203 at stride 255 drive lanes 5 and 3
               ahead with a request every 8 core cycles, while threads
               that send once in each quarter of the race fall idle.
               Each idle thread must then leave ahead of a thread
               stamped after the race with twice its stride, and so must
               one request of each of 16 threads, one in every 16, that
               never used those lanes. Then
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
               with credits held back. The final register pattern runs
               with clk_core and the subchannel clocks stopped. Last, in
               ``scan_mode`` with every clock following clk_ring, each
               node is read once and every frame must leave the ring 8
               cycles after it enters.
held_chan      lane 2 held in reset while the others carry traffic
               (at least 1,500 requests per 1,000 core cycles), then
               ``rst_core_n`` while lane 2 stays held, which must not hold
               back the credits, then lane 2 released while requests for
               it and for other lanes share the link buffers. Last,
               every lane is reset at once with 256 to 263 requests
               dispatched into the reset, and all eight discard
               counters are read.
back_to_back   three pairs per lane sent on both links in one cycle to
               one bank and row, which must reach the queue with link 0
               first after reset, then link 1, then link 0. Then
               one thread back to back to one subchannel for 48 requests,
               one row miss in two, so that charges of that thread are in
               flight. Six groups of four back-to-back requests of four
               threads to one subchannel after idle gaps of 3 to 23 core
               cycles, then four threads and one thread from both links.
single_credit  ``credit_init`` 1, 3, 6, 7, 2, 10, 11 and 14 on lanes 0
               to 7, written at start-up and equal to the back ends'
               depths. Exact credit counts on every lane at once with
               credits held back, once on the copies of those writes and
               once after a reset of every lane, then traffic to two
               banks of lane 1 and four of lane 4.
bank_hold      bank 0 of lane 6 held not ready for 200 subchannel cycles
               while thread 255 at stride 255 sends row misses, a write
               then a read to one row before and after, refresh windows.
               Then ``hold_cycles`` 40 and six row hits on each of four
               always-ready banks per lane, each bank picked exactly
               every 40 cycles. Last, the VT hold on every lane
               (section 8), also with the waiting request queued 27th
               into an empty table (section 10).
miss_only      every request a row miss on lanes 0 and 7. Prints
               ``miss_release_per_kcycle``. Then 16 charged row misses of
               one thread on every lane (section 8).
parity         6% bad status words on lane 3, credits returned after 12
               cycles, up to three credits lost, ``parity_errors`` read
               over the ring, then a subchannel reset that restores eight
               credits.
row_starve     a request to another row of a bank behind a stream of 60
               row hits of the same thread, on two banks. No hit sent
               after it may leave before it. Then ``hit_cost`` 1 and the
               row choice and row-hit checks on every lane (section 8).
=============  ===========================================================

The cases of *Velan-MCS design review*, section 3, are driven as
follows. The latency bounds themselves are checked by the RTL
assertions.

======  ===================================================================
Case    Run and stimulus
======  ===================================================================
M-1     ``reset_chan``, threads 201 and 203 at stride 255 move VT of
        slices 5 and 3 by more than half the range, and threads idle
        through it must start from VT again. Whether the stall carries
        over a pass boundary is not observed.
M-2     ``reset_chan``, requests of threads 201 and 203 keep arriving as
        the stall begins
M-3     ``reset_core``, lane 7 releasing as ``rst_core_n`` falls
M-4     ``reset_core``, lane 6's kept entries released during its sweep
M-5     ``back_to_back``, one-thread stream of 48 with charges of the
        thread in flight
======  ===================================================================

The bound for four back-to-back requests of four threads is driven by
the groups of ``back_to_back``.

The runs below cover the cases found in the review of the model and
bench changes (*Velan-MCS design review*). They run in ``make sim`` at
the top only and are not part of the sign-off bench.

======================  ======================================================
Run                     Stimulus and run-specific checks
======================  ======================================================
reset_core, reset_chan  both with ``+sync_skew``, built with the
                        synchronizer model ``tb/mcs_sync_skew.sv`` in place of
                        the RTL one (file list ``tb/mcs_top_tb_skew.f``). Each
                        synchronizer instance draws from its name and
                        ``+seed`` whether it resolves in two cycles or three,
                        so the two synchronizers of a two-clock FIFO reset
                        can differ by one cycle. Lanes 0 to 5 go idle after
                        traffic before the core reset, and every lane is
                        idle before the reset of lane 5, so that queues meet
                        a reset empty at equal pointers other than zero. No
                        command may be released twice or lost, and the
                        discard counts stay exact.
charge_bound            an uncontested one-thread stream of 16 to lane 3
                        sets the credit delay of a request dispatched in its
                        first cycle. Then 120 row misses of 64 threads, each
                        to a new row, are queued with the banks not ready and
                        released at full rate, and after 60 core cycles
                        thread 9 streams 48 requests to lane 3 on the other
                        link. The link credit leaves as an entry is
                        dispatched, so each request's wait is timed from its
                        credit. No request may wait more than three core
                        cycles longer than in the uncontested stream, which
                        with the five intake stages is the stream's bound of
                        8 core cycles from the link pins to the queue write.
                        The first request waits at I3, where the bench cannot
                        see it, and each later one waits as long in the link
                        buffer. At least one row miss must still be
                        unreleased when the stream has been sent. Prints
                        ``charge_bound_worst_wait``.
dispatch_edge           on each lane in turn, three requests reach the link
                        pins from the core rise at which ``rst_ch<i>_n``
                        falls, and six from the rise at which it rises. The
                        requests are dispatched one a cycle from the rise at
                        which they are sampled. The scoreboard gives each its
                        fate from its send cycle. A request dispatched from
                        the third core rise after the rise must be released,
                        and each discard counter must equal the requests of
                        its lane that were not released.
ring_back_to_back       three ``rst_ring_n`` pulses in mid-traffic. A write
                        of the top's ``hit_cost`` starts one ring cycle
                        before the reset ends, a read of a partition node
                        follows at once, and a read of ``hit_cost`` follows
                        after one idle cycle. The write must be dropped whole
                        and never take effect, both reads must come back
                        intact with the reset values, and three reads of
                        other nodes follow in step.
======================  ======================================================

5. Running the bench
====================

``tb/mcs_top_tb.f`` lists the simulator options, the RTL, the project's
macro models, the kit's cell models and the bench, and
``tb/mcs_chan_tb.f`` does the same for the partition's own bench. The
commands below run every run in the project's simulator, which is
named in ``tools/``. The sign-off command builds both benches itself in
Verilator.

=================  =============================================================
Command            Runs
=================  =============================================================
``make sim``       the twelve sign-off runs of ``mcs_top_tb`` at the top and
                   again with ``+level=chan``, ``release`` with ``+charge``,
                   and the review runs of section 4 at the top
``make sim-chan``  the twelve sign-off runs of ``mcs_chan_tb``,
                   ``reset_core`` with ``+sync_in_flight`` and
                   ``ring_back_to_back``
=================  =============================================================

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a
run at 12 us of simulated time, about one and a half times the longest
run.

The simulator inlines every task into the process that calls it and
unrolls loops of constant length. With the stamping plan written as
tasks, the release run alone compiled to one function of more than
150,000 lines, which took over 20 minutes to build. The plan is
therefore a class of the model package, whose methods are compiled once,
and each run is started from a process of its own. The bench now builds
in about a minute.

``+period_ns`` sets the period of ``clk_core``, or of every
``clk_ch<i>`` where ``+level=chan`` is also given, as in the
partition's own sign-off configuration.

6. Results
==========

The results below are those of the sign-off command's bench check of
the top in run R35, on the bench of release 1.3, with the CPU time that
the simulator printed for each run. Figures are rounded down.

=============  ======  =======  ===================================================
Run            Result  CPU (s)  Figure or finding
=============  ======  =======  ===================================================
workload       pass    2.7      ``accepted_per_kcycle`` 1,570 (goal 1,900), a listed
                                miss
release        pass    0.9      ``release_per_kcycle`` 1000 (goal 950), and both
                                bursts leave in the predicted finish order on
                                every lane
reset_core     pass    0.4
reset_chan     pass    0.8      request after the second reset discarded and counted
reset_ring     pass    0.8      every register of all nine nodes written and read
                                back both ways
held_chan      pass    1.2      2000 requests per 1,000 core cycles, and every
                                discard counter past 256 and exact
back_to_back   pass    0.4      link turns as stated on all eight lanes
single_credit  pass    0.8      exact credit counts for eight values of
                                ``credit_init``, on the copies of the start-up
                                writes and after lane resets between two ring rises
bank_hold      pass    1.3      every repeat pick of a ready bank exactly 40 cycles
                                after the last
miss_only      pass    0.6      ``miss_release_per_kcycle`` 335
parity         pass    0.7      parity errors read back in all eight partitions
row_starve     pass    0.7
=============  ======  =======  ===================================================

The twelve runs took 11.6 s of CPU time together, against the 40 s that
the sign-off command allows for them.

Coverage, measured by the sign-off command over all twelve runs in
R35, is given below.

=========  ======================  ======================
Level      Lines                   Branches
=========  ======================  ======================
mcs_top    99.7% (765 of 767)      99.3% (331 of 333)
mcs_chan   100% (381 of 381)       100% (181 of 181)
=========  ======================  ======================

What the top leaves out is the saturation of a discard counter, which
needs 65,535 discards, and a read of an unused address of the top node.
No exclusion is needed.

Each check added in this round was seen to fail on one fault planted
by hand in a scratch copy of the RTL, with the design's own assertions
switched off. The faults and the runs that failed are listed below.

===========================  ============================================  =============
Check                        Planted fault                                 Failing run
===========================  ============================================  =============
stamping order               slice 4 takes the SRAM word instead of the    release
                             bypass
stamping order               slice 2's SRAM clock held low                 release
stamping order               partition 6, group 3, one pairwise finish     release
                             compare forced
clocks through a scrub pass  slice 6 scrub raises group 1 clocks that are  release
                             ahead of VT instead of behind
charged clock (+charge)      slice 4 return FIFO reloads its head instead  release
                             of holding it
scrub after the race         slice 3 never enters the scrub stall          reset_chan
link turns                   the turn never changes                        back_to_back
credit counts                partition 1 credit compare, bit 1 of the      single_credit
                             count stuck at 0
discard counters             bit 8 of the sum stuck at 0 (lane 2 and       held_chan
                             lane 5), lane 3 copy synchronizer stuck
hold time 40                 partition 6, bank 7, bit 4 of the hold count  bank_hold
                             ignored
read-only write              a write to an unused partition address        reset_ring
                             loads ``hold_cycles``
===========================  ============================================  =============

The sign-off command's mutant draw at the top and the checks added for
it are described in section 8.

In ``reset_ring`` a write frame one ring cycle before the reset ends is
dropped whole, the read that follows it returns the reset value, and a
write frame in the first cycle after the reset comes back and reads
back. Lane 2 is held in reset across that ring reset while
``credit_init`` is written to 5, and then sends exactly five commands
with credits held back.

The links are drained before lane 2 is released, because a request
that reaches the slice just after a subchannel reset waits for the end
of the sweep, about 300 core cycles (353 ns). It can then reach the back end after the
credits are held back and take one of the five. The partition also
counts against the reset value 8 for about six ring
cycles after its reset ends, until the copy of ``credit_init``
arrives, so the burst starts 12 ring cycles after the release.

With row misses only, a subchannel releases 335 requests per 1,000
subchannel cycles over the whole burst, within the miss-only cap of
*Velan-MCS specification*, section 9.

The first request after the second subchannel reset of ``reset_chan``
is always discarded, because the slice still sees the reset in that
cycle. The interface allows it, since it leaves open in which core cycle
a subchannel reset ends for the links.

The review runs of section 4 were run in the project's simulator, one
at a time per run, on the RTL with the fixes for review cases 2 and 4
and the partition's sync word fix. Their results are below.

============================  ======  ================================================
Run                           Result  Figure or finding
============================  ======  ================================================
charge_bound                  pass    ``charge_bound_worst_wait`` 0, with 82 of 120 row
                                      misses still unreleased when the stream had
                                      been sent
dispatch_edge                 pass    none released at the fall, and at the rise
                                      those sampled at rises 0 and 1 discarded and
                                      those from rise 2 on released, on all eight
                                      lanes, with exact discard counts
ring_back_to_back             pass    the write one cycle before the reset ends never
                                      took effect in three rounds
reset_core                    pass    at most 4 commands per lane from the second
                                      ``clk_ch`` rise after the fall
reset_core +sync_in_flight    pass    twelve short resets, no command released twice
reset_core +sync_skew         pass    seeds 1 to 3, lanes 0 to 5 idle at the reset
reset_chan +sync_skew         pass    seeds 1 to 3, every lane idle at the reset of
                                      lane 5
============================  ======  ================================================

With the RTL before the fix for review case 2, ``charge_bound`` failed:
46 of the 48 stream requests waited longer than allowed, the worst by 30
core cycles. The skewed synchronizers did not bring out review case 1 on
the RTL, also with two cycles of extra latency in the late instances.
As the RTL reads, each side of a two-clock FIFO takes the other side's
reset from the pin through its own synchronizer, well ahead of the
pointer that the reset clears. The message model with synchronizer
delays found an order at the end of a reset that the RTL held only by
the ratio of its clocks, and the live flags were delayed for it. These
runs did not show that order on the RTL before that change, with
``clk_core`` at 0.6, 1.176, 2.5 and 3.0 ns and with ``clk_ch`` at
4.0 ns, so the bench does not cover it and the model does.

Each new check was seen to fail once on the bad input below, run once
from a scratch copy and then restored.

===============================  ==========================================  ======================
Check                            Bad input                                   Failing run
===============================  ==========================================  ======================
stream wait at dispatch          the RTL before the fix for review case 2    charge_bound
window after the rise            window of 0 core cycles in place of 2       dispatch_edge
exact discard count              expected count one higher                   dispatch_edge
commands during a core reset     three allowed in place of five (lane 2      reset_core
                                 sent four)
commands before the sync word    one allowed in place of four (three sent)   reset_core (partition)
first frame after a ring reset   the frame sent one cycle early, in the      reset_ring (partition)
                                 last cycle of the reset (reads 2, not 7)
frame behind a dropped frame     the review's drop-to-idle rule in place of  ring_back_to_back,
                                 the interface's (the frame came back)       both benches
skewed synchronizers             eight cycles of extra latency in the late   reset_core and
                                 instances (43 requests lost, a discard      reset_chan with
                                 counter 84 against 25)                      ``+sync_skew``
===============================  ==========================================  ======================

7. Partition bench
==================

The top's bench reaches a partition only through a slice, so the
choice among one bank's requests and other orders inside the partition
show at the top's ports only when a run happens to set them up. The
partition therefore has a testbench of its own, ``mcs_chan_tb``, which
drives one ``mcs_chan`` only at its ports and stands in for the slice
(queue words, sync words and sweeps, ``ret_ready`` with back-pressure)
and for the back end (``mcs_backend``). A small ring sender and
receiver replace the ring driver, which expects nine nodes. The port
checker ``mcs_chan_checker`` sits on the same signals. It keeps a
model of the batch table and checks the items below.

======================  ========================================================
Item                    Check
======================  ========================================================
release choice          no eligible bank and no waiting row head with a lower
                        key, the open batch first on a tie
hold and credits        ``hold_cycles`` between commands to one bank, never more
                        than ``credit_init`` outstanding
release bound           a command leaves when a bank is surely eligible and
                        credits and return space are free
command lane            parity, no unknown bit, each command one queued request,
                        rows of one bank in arrival order
queue port              ``q_ready`` low in reset, at most ``BATCH_DEPTH`` held,
                        sync word taken in its first cycle
return port             one message per command in order, thread, group and
                        occupancy, VT bounds, one time-only answer per sync word
ring                    hop count and forwarding, register read-back, copies in
                        the functional domain within 14 ring cycles
======================  ========================================================

The twelve sign-off runs are workload, release, reset_chan, reset_ring,
reset_core, single_credit, bank_hold, miss_only, parity, row_order,
backpressure and random (seed 3). Each took under 0.3 s of CPU time.
The bench is the partition's extra bench in sign-off, where with the
top's bench it caught 30 of 30 mutants and 19 of 20 in control logic
(24 and 16 with the top's bench alone).

The run ``reset_core`` with ``+sync_in_flight`` raises ``ret_ready``
three cycles after the sync word, so that a release already in R3 or R4
when the sync word is read meets the answer. Its return message must not
leave ahead of the time-only answer. The sign-off runs hold ``ret_ready``
low three cycles longer. In every run the partition may release at most
4 commands from the reset of the slice's return FIFO to the sync word.

The port checker takes a ring byte from the third ``clk_ring`` rise
after ``rst_ring_n`` rises, which is the first cycle after the reset
ends, and a frame that starts there is checked like any other. A frame
whose first byte arrives in reset is dropped whole and must not leave
the node. ``reset_ring`` writes ``hit_cost`` in the first cycle after a
ring reset and reads it back with no other write in between.
``ring_back_to_back`` sends a write one cycle before the reset ends, a
read directly behind it and a read after one idle cycle, three times in
mid-traffic. The write must be dropped and both reads must come back.

Both benches hold the ring rule in one constant,
``RING_DROP_TO_IDLE``. Set, it makes a node also drop every byte up to
its first idle cycle after a reset, the rule that the review proposed
for case 5, and then only the read after the idle cycle may come back.
The RTL follows the interface, so both ``ring_back_to_back`` runs fail
with it set (the read directly behind the write comes back).

8. Mutants at the top
=====================

The sign-off command draws 30 mutants over all modules of the top's
RTL, the eight partition copies included, and 20 more in control logic.
The top's bench must catch 26 and 14 of them. The draw is the
command's own and was never changed. Every survivor was read, and
where a run from the top's ports can set up the order that a mutant
changes, a check was added to one of the twelve runs. The checks are
listed below. Each runs on every lane, because a mutant sits in one
partition copy or one slice only.

================================  ============  =================================================
Check                             Run           Rule
================================  ============  =================================================
next row after a release          row_starve    with ``hit_cost`` 1, a bank that has released row
                                                X and offers the head of row Y at VT + s leaves
                                                before a bank of a lower group at VT + s + 1,
                                                for s = 10 and 61
new row of lower finish           row_starve    a row's first request, arriving behind another
                                                row's request 3 later in the same bank, leaves
                                                first, at four finish positions 8 apart
row hit without charge            row_starve    a row hit in each of the 32 banks, each behind
                                                another bank's release that followed the one
                                                that opened its row, carries no charge. The
                                                next request of each group's thread falls
                                                between fresh requests one finish below and
                                                one above.
charges of a burst                miss_only     16 row misses of one thread in one group, with
                                                the charge queue full, add exactly
                                                16 x (``miss_cost`` - ``hit_cost``) to its clock
VT held behind a waiting request  bank_hold     after a race of thread 255 at stride 255 past a
                                                waiting request, a fresh request leaves before a
                                                saturated request sent in mid-race
ring in scan_mode                 reset_ring    with every clock root on ``scan_clk``, each node
                                                answers, and each frame leaves the ring 8 cycles
                                                after it enters (one register stage per node)
================================  ============  =================================================

VT itself is not visible at the ports, so each finish-time case is set
up while every bank of the lane is held not ready and VT stands still,
in pairs or fours that differ in the parity or position of the finish.

The survivors of the draw on 76d20fc and their outcome are listed
below. Each check was first seen to fail on the same change planted in
a scratch copy of the RTL in the project's simulator, and then on the
mutant itself in the sign-off command's model.

===========================================  =========================================  ===============
Place                                        Change                                     Outcome
===========================================  =========================================  ===============
partition 0, search for the next candidate   finish bit 0 of the search result stuck    row_starve
                                             at 1
partition 6, candidate of a bank             bit 5 of the current key cleared in the    row_starve
                                             compare with a new row
partition 0, row-hit test                    row bit 0 of the release stuck at 1 in     row_starve
                                             the compare with the open row
partition 2, least pending finish            merge of the entries read stuck at 0       bank_hold
slice 7, return FIFO                         valid flag inverted while held             miss_only
lane 1, ring clock multiplexer               ``scan_clk`` inverted                      reset_ring
slice 4, return FIFO (control)               head reloaded while held                   miss_only
partition 0, open row of bank 21 (control)   loaded on every release                    row_starve
slice 3, scrub stall (control)               never entered                              reset_chan
slice 1, charge issue (control)              bypass taken from the request's match      survives
partition 5, least pending finish (control)  pass-valid term of the merge stuck at 1    survives
partition 0, intake room test                bit 3 of the count stuck at 1              survives
slice 4, scrub address after a sweep         bit 5 inverted, so the first pass starts   survives
                                             at thread 32
slice 0, live flag of the core side          stuck at 1                                 survives
partition 1, configuration copy              dirty flag set whenever no write arrives   survives
partition 6, ring node (control)             frame start taken from any byte            survives
partition 4, sync answer (control)           port held invalid one cycle more           survives
===========================================  =========================================  ===============

The scrub-stall mutant is caught by the race of ``reset_chan`` since the
charge write became a case over the eight groups. Before that, the
command's model of the RTL read the variable part-select of the charge
write as zero, so every charge cleared its clock, the race did not move
VT far enough to stall, and ``release`` with ``+charge`` failed on that
model. Both now run in the model as in the RTL.

The survivors that no run catches change nothing that the ports show,
for the reasons below.

* The intake room test compares the table count with 32. Only bit 5 of
  a six-bit count decides that compare, so bit 3 never changes
  ``q_ready``.
* After a sweep the scrub starts its first pass at thread 32, ends it at
  thread 255, and visits threads 0 to 31 at the start of the second
  pass. The stall rule bounds the movement of VT between two visits of
  any thread, wherever a pass starts, so no clock comes near 16,384
  behind VT in either case.
* The core side of a two-clock FIFO always leaves reset before the
  subchannel side, because ``clk_core`` is the faster clock and both
  take the reset through two-stage synchronizers. A core live flag
  stuck at 1 only lets the subchannel side start two of its cycles
  sooner, which moves the sync word and nothing that the interface
  times.
* A configuration copy whose dirty flag stays set keeps copying the
  current value. The destination loads the value that it already holds,
  and a written value still arrives within the 12 ring cycles that the
  interface allows.
* Every ring node's reset ends in the same ring cycle, so no node after
  the top's sees the tail of a frame whose first byte came during its
  reset, and the frame-start term of the partitions' nodes never acts.
* Partition 4's answer to a sync word, held off the port one cycle
  longer, only starts the sweep one subchannel cycle later, and the
  interface gives no time for that answer.
* The bypass choice of a charge issued behind an intake of its own
  thread, and the pass-valid term of the least-pending search, act only
  in cycle-exact orders inside one slice or partition copy that the runs
  did not set up. Planted in the RTL, the second failed ``bank_hold`` in
  the project's simulator but not in the command's model. Both are
  control mutants, and the control bar is met without them.

The results of the draw are given below.

=========  ========  ========  ========  ========  ====
Draw       76d20fc   1fb263e   0528f77   065e580   Bar
=========  ========  ========  ========  ========  ====
all        20 of 30  25 of 30  26 of 30  26 of 30  26
control    14 of 20  15 of 20  15 of 20  16 of 20  14
=========  ========  ========  ========  ========  ====

The run on 1fb263e had ``+charge`` in ``release`` and lacked the charges
of a burst in ``miss_only``, which catch the return FIFO mutants. The
row-hit check covers every bank from 949fcfb on, which catches the
open-row mutant. The other runs ran the sign-off plusargs as committed.
The draw on 065e580 has one control mutant that the earlier draw did
not hold, in partition 4's answer to a sync word, which survives.

9. Release 1.2 bench
====================

The bench and model of release 1.2 are the 1.1 bench and model with
``eco/bench.patch`` applied, which make does in a copy of the sources.
The patch was written from *Velan-MCS interface*, sections 9.2 and 9.3,
without the RTL patch. It tightens the configuration copy bound from
14 to 12 ``clk_ring`` cycles, counted from the rise at which the target
node takes byte 3 of a write and from the end of the functional
domain's reset, and it adds the checks below. Run R22 gives the bound
on the 1.1 RTL and run R23 every new check with the bad input that it
was seen to fail on.

=============================  =====================================================
Check                          Rule
=============================  =====================================================
count model                    every answer to a read of 0x10 or 0x11 is a value that
                               its count held within the 15 ``clk_ring`` cycles before
                               byte 3 of the answer left the node
idle and lost credits          an idle lane reads 0, and a lane that lost credits reads
                               their number until ``rst_ch<i>_n``
lane reset held                from 16 cycles after ``rst_ch<i>_n`` falls, both counts
                               read 0 for as long as the reset lasts
ring reset held                the first read after ``rst_ring_n`` held for 100 cycles
                               under traffic is within the age bound (release 1.3:
                               or zero, when its answer leaves within 8 cycles of
                               the end of the reset, and a second read 9 cycles
                               after the end is within the age bound)
resets across the handshake    16 subchannel resets over the copy loop, each read in the
                               first ring cycle after it ends
count copy check               bound into every counter copy: the held value is stable
                               from the rise of a request until the load that answers
                               it, and the destination changes only at a load
configuration copy check       bound into every configuration copy: every copy arrives
                               within 12 cycles and the destination changes only at a
                               load
=============================  =====================================================

The two bound checks reach inside the design, which the sign-off bench
may not, so they run beside it in the project's simulator (``make
sim-eco``, 44 runs in R26), and ``make sim-eco-fault`` showed each of
five bad cases in ``tests/cases`` fail its run in R27. The sign-off configurations run
the bench without them.

Three mutants of the counter and configuration copies survive the
sign-off bench in some draws: a destination or hold register that
loads in every cycle. They only move a load earlier, within the age
rule, so no port shows them. The bound checks fail all three. The
partition's default draw keeps one of them, in ``u_parity_cdc``, as
its single control survivor. With the seeds 2 and 3 the top's bench
alone catches 76.7% and 80% of the partition's 30 mutants, below the
release bar of 85%, and the partition's own bench lifts them to 100%
and 93.3%.

10. Release 1.3 bench
=====================

The bench and model of release 1.3 add ``eco/bench_1_3.patch`` to those
of release 1.2. The patch was written from *Velan-MCS interface*,
sections 7 to 10, and *Velan-MCS specification*, sections 4 and 9, by
an author other than the RTL's. Each new run below failed on the RTL of
release 1.2 and passes on that of 1.3.

==================  =========  ===================================================
Run                 Bench      Stimulus and checks
==================  =========  ===================================================
config_copy         partition  ``credit_init`` 3, ``hit_cost`` 5, ``miss_cost`` 40
                               and ``hold_cycles`` 9, traffic to every bank with
                               credits returned 10 to 30 cycles late, then
                               ``rst_ring_n`` low for 6 ring cycles in mid-traffic
                               and one write of ``hit_cost``. No more than 3
                               commands may be outstanding, and no bank may be
                               picked again within 9 cycles.
config_copy         top        the same on all eight lanes with ``hold_cycles`` 11
                               and every lane's ``hit_cost`` written again
batch_order         partition  four orders of one bank's rows and of two banks,
                               each queued with the banks not ready and released
                               at once, against the batch rule of *Velan-MCS
                               interface*, section 10
vt_release          partition  three rounds of bursts stamped within 4,096 of the
                               last ``vt``, each released whole. Every message's
                               ``vt`` must be the largest released finish time,
                               held to at most 4,095 above the least finish time
                               still pending.
discard_copy        top        160 core resets of six cycles at random phases with
                               discard count copies in flight, and reads through
                               the resets, with the count load check bound in
==================  =========  ===================================================

The count load check (``tb/mcs_count_load_check.sv``) is bound into
every counter copy. It fails when the held value changes within one
source clock period of a load, and sets a load aside that the
destination's reset follows within three cycles. The partition's port
checker now keys each request by its own finish time, lets the open
row win a tie, and bounds the virtual time by the largest finish time
released up to each message.

The sign-off benches hold twelve runs each, so the new runs run in
``make sim-eco`` with the bound checks, and in CI.

The top's draw on release 1.3 caught 26 of 30 mutants over all modules
and 14 of 20 in control logic in sign-off runs R32 to R34, both at their
bars. One mutant was set aside by the command. With the checks added
in 92a2b3e, the same draw caught 27 of 30 and 16 of 20 in R35 and R36. The
survivors of R32's draw are listed below, with the run that fails on
each mutant where a check was added.

=====  ==========================================  =====================================  ===============================
Draw   Place                                       Change                                 Outcome
=====  ==========================================  =====================================  ===============================
all    partition 0, least pending tree of group 3  one node never takes its right input   bank_hold
all    slice 4, scrub address after a sweep        bit 5 inverted                         section 8, no port shows it
all    partition 0, intake room test               bit 3 of the count stuck at 1          section 8, no port shows it
all    slice 0, live flag of the core side         stuck at 1                             section 8, no port shows it
ctrl   slice 1, charge issue                       bypass taken from the request's match  section 8
ctrl   partition 6, ring node                      frame start taken from any byte        section 8, no port shows it
ctrl   partition 4, sync answer                    port held invalid one cycle more       section 8, no port shows it
ctrl   partition 4, ring registers                 a write of ``credit_init`` starts no   single_credit
                                                   copy
ctrl   partition 0, ``miss_cost`` copy             source hold loads in every cycle       no port shows it (below)
ctrl   slice 3, scrub stall                        never entered                          reset_chan
=====  ==========================================  =====================================  ===============================

The fresh flag of partition 1's ``credit_init`` copy, cleared one cycle
after its reset, is caught by ``single_credit``, which resets every
lane for four cycles between two ring rises, once the copies of
start-up have arrived, and checks exact command counts on every lane.
The checks below were added to three of the twelve runs for the other
survivors. Each follows a rule of the interface or the specification
and runs on every lane, or on both lanes of the race.

==============================  =============  ====================================================
Check                           Run            Rule
==============================  =============  ====================================================
counts on the start-up copies   single_credit  ``credit_init`` written at start-up, before any
                                               traffic, reaches its lane by its own copy
                                               (*Velan-MCS interface*, section 9.2), so the exact
                                               command counts hold before the lane resets as well
                                               as after them
threads new to the race lanes   reset_chan     after the race, one request of each of threads 8,
                                               24 and so on to 248, which never used lanes 3 and 5,
                                               leaves ahead of the recent thread of twice its
                                               stride, because no clock falls 16,384 behind VT
                                               (*Velan-MCS specification*, section 3.3)
VT held deep in the table       bank_hold      the VT hold of section 8, with the waiting request
                                               queued 27th into an empty table behind 26 requests
                                               that leave before the race, two of them at
                                               VT + 4096. VT stays within 4,095 of the waiting
                                               request (*Velan-MCS specification*, section 4), so
                                               a fresh request of stride 1 sent after the race
                                               leaves before one of stride 255 sent before it.
==============================  =============  ====================================================

In ``single_credit`` each back end has the depth that the start-up
write gives its lane, from the first reset on. The 1.3 bench reset
every lane before its first count, so the copy that follows a reset
stood in for the copy of the write. The race of ``reset_chan`` moves
the VT of an unstalled slice by about the whole range in one scrub
pass, so the idle threads of the race, raised near its end, came
back within range and hid the missing stall. The threads new to the
lanes were last raised at points spread over the pass, and four of the
16 on lane 3 leave after the recent thread without the stall. The table
fill of ``bank_hold`` puts the waiting request behind entries of a
higher finish in the same group of the least pending tree.

The mutant bench of R32, built again with these runs, failed on each of
the three mutants in the run named above and on no other run, still
failed on each of the 40 mutants that the draw had caught, in the same
run, and passed every run unmutated. The lines below are from those
runs. In R35 and R36 the sign-off command's bench check passed all
twelve runs (section 6), and ``make sim-eco`` passed all 49 runs in the
project's simulator.

::

  lane 4: command 3 since reset exceeds 2 credits plus 0 returned
  lane 3: thread 24, never sent to the lane before, left after a recent thread of twice its stride
  lane 0: with the held request queued 27th, a fresh request sent after the race left as release 198, after one of stride 255 sent before it (197)

The ``miss_cost`` copy's source hold that loads in every cycle differs
from a hold that loads at the capture only while a copy waits for its
destination. While the destination's clock runs and its reset is high,
it loads the hold within three ``clk_ch`` cycles of the capture, well
inside one ``clk_ring`` cycle, and the ring register changes no sooner
than one frame after a write. A ring reset clears the request at the
edge at which it resets the register, so the destination never loads
the reset value. A destination in reset loads the hold when its reset
ends, and then takes a value written during the reset one copy early.
The interface allows either value until 12 ring cycles after the end of
the reset, so no run at the ports can tell the two apart.

The ``workload`` run prints each window as a ``WINDOW`` line. The
windows on the RTL of release 1.3 are given below, each seed a run of
its own (``+seed``). The sign-off bench takes the default seed, 1.

====  ========  ========  ========  =====
Seed  Window 0  Window 1  Window 2  Worst
====  ========  ========  ========  =====
1     1,570     1,611     1,963     1,570
2     1,074     1,894     1,279     1,074
3     1,872     1,528     1,863     1,528
4     1,501     1,269     1,218     1,218
====  ========  ========  ========  =====

Only slices 3 and 7 stall. They carry thread 255, which the bench
gives stride 255, one from each link. Their VT moves about 6,000 in a
scrub pass of about 1,370 core cycles at full load, so the stall rule
trips every 1,500 to 2,000 cycles and holds their intake for 330 to
560 cycles. Within 15 to 30 cycles the link buffer is full of requests
for the stalled slice, and the link stops. In every window the
requests lost on a link equal its stalled slice's stall cycles less
about 15.

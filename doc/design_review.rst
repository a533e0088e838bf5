.. ------------------------------------------------------------------
.. design_review.rst
.. Review findings on the Velan-MCS plan and their cover
.. ------------------------------------------------------------------

===========================
Velan-MCS design review
===========================

1. Findings
===========

The plan was reviewed against the requirements by reviewers who had no
part in it, in two rounds. Each finding below gives the failing case,
its severity, the fix that the plan now carries and the run that covers
it. Bench runs are named by their plusarg, and the models are those of
*Velan-MCS specification, section 10*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the read at I3 and the write at I6 on the one SRAM port, the
       fourth of four back-to-back requests to one subchannel reached the
       queue nine cycles after the pins, and two links streaming to two
       subchannels gave one request per cycle instead of two.
     - serious
     - Five stages (read at I3, write at I5), bypass from I4 and I5 that
       skips the read, a write dropped when a younger write of the thread
       follows. Different threads sustain 0.5 per core cycle per
       subchannel.
     - slice model (two-cycle wait, seven-cycle bound), RTL latency
       assertion, ``+test=back_to_back``
   * - DR-2
     - With in-order link buffers a head request for a busy slice, a full
       queue or a subchannel in reset stopped its link, and the workload
       fell to about 1,530 requests per 1,000 cycles against 1,900.
     - serious
     - A link dispatches its oldest entry whose slice can take it,
       entries of one subchannel keep their order, requests for a
       subchannel in reset are discarded and counted.
     - ``+test=workload`` (``accepted_per_kcycle``), ``+test=held_chan``
   * - DR-3
     - With the busy flag set at R4, a bank picked at R3 could be picked
       again two cycles later and its entry released twice, and with one
       back-end credit left three commands could go out.
     - serious
     - The pick at R3 sets the busy flag and takes the credit. R3 uses a
       group's second-best bank in place of the pick in flight and tests
       the credit count less that pick.
     - ``+test=single_credit``, ``+test=release``, RTL assertions (no pick
       while busy, no command without credit)
   * - DR-4
     - A 14-bit virtual time clamped only at intake let large charges
       alias to a credit, let a request held back by refresh fall half
       the range behind so that a read overtook a write to its row, and
       left old tags in the batch tables after a core reset.
     - serious
     - 15-bit clocks with an 8-bit stride, every update saturated at
       4,096 above VT, 20-bit finish times in the partition with VT held
       to 4,095 above the least pending one, arrival order within a bank
       and row, a scrub of stale clocks.
     - slice model (window invariant), ``+test=bank_hold``
   * - DR-5
     - A core reset that cleared only the write pointer of a queue made
       the reader release up to 216 stale commands again, and the return
       FIFO replayed old messages after either reset.
     - serious
     - Each two-clock FIFO is reset as one unit with each side's reset
       synchronized into the other, no transfer until both sides are out
       of reset, and the partitions stall releases during a core reset.
     - message model (the write-pointer variant fails),
       ``+test=reset_core``, ``+test=reset_chan``, ``+test=reset_ring``,
       both resets with ``+sync_skew``
   * - DR-6
     - With a slice above every partition the farthest ``clk_core``
       register was about 400 um from the north root, an estimated
       420 ps of insertion against 350 ps.
     - serious
     - The 16 SRAMs and eight slices form one cluster above partitions 2
       to 5 and the intake area, within about 280 um of the root. Queue
       and return paths run on ``clk_ch<i>``, registered at both ends.
     - insertion and skew script on a trial clock tree and after routing
   * - DR-7
     - The command budget of +/-0.180 ns against ``clk_fwd`` checks only
       the back end's setup and hold, so a bit 200 ps out of the 50 ps
       window still passed with 400 ps of slack.
     - serious
     - The window and the ``clk_fwd`` placement are measured at the
       partition pins of every placement at both corners, and a miss is
       listed as pending with its figure.
     - lane-window script, seen to fail once on a layout with one bit
       moved out of the window
   * - DR-8
     - 50 command flip-flops of 1.35 um need 68 um against a partition
       52 um wide.
     - moderate
     - Two adjacent rows of 25 on one leaf buffer under the lane pins.
     - floorplan check in CI, lane-window report
   * - DR-9
     - Rows under 14 um beside a macro get no tap cells, so a 6 um south
       strip and 12 um channels left port buffers about 190 um from a
       tap.
     - moderate
     - South strip 15 um high, channels between partitions free of
       cells.
     - ``signoff run --early`` tap rule, floorplan check in CI
   * - DR-10
     - A charge needs two port slots, so a miss-heavy burst at one
       release per subchannel cycle fills the return FIFO and caps
       releases near 700 per 1,000 cycles.
     - moderate
     - None to the design. The release figure's burst reuses rows about
       four times, and the cap for miss-only traffic is stated.
     - ``+test=release``, ``+test=miss_only``
   * - DR-11
     - The partition's shift constraints time ``clk_ch`` and
       ``clk_ring`` as one ``scan_clk``, but the top feeds them through
       separate muxes, so hold on a chain hop between them was checked at
       neither level.
     - moderate
     - A chain never mixes flip-flops of two clock pins.
     - scan check in CI, scan shift simulation through every chain
   * - DR-12
     - A credit pulse arrives under one parity bit, so ignoring a bad
       word loses a credit and using it can create one.
     - moderate
     - A bad word is ignored and counted, and ``rst_ch<i>_n`` restores
       the credit count on both sides.
     - ``+test=parity``
   * - R2-1
     - After a core reset the credits wait for every slice to sweep, so a
       subchannel held in reset keeps both links without credits.
     - serious
     - Slices whose subchannel is in reset are left out of the credit
       condition, and their sweep runs when their own reset ends.
     - message model (credit liveness, the wait-for-all variant fails),
       ``+test=held_chan``
   * - R2-2
     - A stream of row hits to the open row keeps its batch first, so a
       request to another row of that bank never leaves and virtual time
       stops at its finish time.
     - serious
     - The open batch is closed to new requests once a request to
       another row of the bank has a lower finish time.
     - ``+test=row_starve``
   * - R2-3
     - The number of link credits held by the mesh after a core reset was
       not defined, so the mesh could overrun a buffer or wait for ever.
     - serious
     - The mesh end resets to zero credits with ``rst_core_n``, and the
       block returns exactly six credits per link after the sweeps.
     - message model (credit invariant), ``+test=reset_core``
   * - R2-4
     - A subchannel reset clears its virtual time, but the slice keeps
       clocks measured against the old one, so new requests are stamped
       far ahead or behind.
     - serious
     - After ``rst_ch<i>_n`` the slice sends the sync word, takes the
       time-only message and sweeps its 256 words before it stamps.
     - message model (stamp and charge epoch checks), slice model
       (sweep), ``+test=reset_chan``
   * - R2-5
     - Under sustained intake the scrub gets no idle SRAM slot, so an
       idle thread's clock falls half the range behind VT.
     - serious
     - One reserved read and write slot pair every 16 core cycles. Intake
       of the slice stalls until the pass ends once VT has moved 8,192
       since the pass began. The slice model refined this (section 3).
     - slice model (window invariant, stall liveness),
       ``+test=bank_hold``

2. Findings not taken
=====================

The findings below were not taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Reason for no change
     - Covered by
   * - NT-1
     - The cell ceilings in the sign-off limits (24,000 for the top and
       48,000 for the partition) are looser than the planned 12,000 and
       24,000.
     - minor
     - They stay at twice each estimate, because synthesis settings
       alone move the count by about half and the check is a ceiling.
       At RTL freeze the top's plan was corrected to 36,000 cells and
       its ceiling to 72,000.
     - the project's cell count against the planned size, and
       ``BATCH_DEPTH``
   * - NT-2
     - The limits carry no goals for clock insertion and skew.
     - minor
     - The sign-off figures count one level's own registers, not the
       insertion from the partition pin that the requirement states.
     - insertion and skew script at each level

3. Changes from the protocol models
===================================

The Murphi models changed the plan in the points below. M-1 to M-4 are
counterexamples of the models. M-5 was found by working a stream
through the slice schedule while the model was written, since the model
has no link buffer. The changes are in the specification and await the
same review as any other change to the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - ID
     - Counterexample
     - Change
     - Covered by
   * - M-1
     - With the stall of R2-5 measured from the start of the current
       pass, a word raised early in one pass and late in the next fell
       half the range behind VT.
     - The stall is measured from the start of the previous pass and
       carries over a pass boundary while it holds.
     - slice model, ``+test=bank_hold``
   * - M-2
     - Requests already in I3 and I4 when the stall began were stamped
       4,096 above a VT that kept moving, and VT passed the window.
     - The saturation ceiling is frozen while the stall lasts.
     - slice model, ``+test=bank_hold``
   * - M-3
     - A return message held in the partition across a core reset
       reached the slice ahead of the time-only message.
     - The partition holds its unsent return messages until the sync
       word and then drops them. The slice keeps ``ret_ready`` low from
       the FIFO reset until two cycles after the sync word, so the
       partition needs no sign of the reset and releases at most five
       commands after it, four for the slots of its return queue and one
       whose message can still leave.
     - message model, ``+test=reset_core`` (count) and
       ``+test=reset_core +sync_in_flight`` in both benches
   * - M-4
     - An entry kept through a core reset was released after the
       time-only message and its return message reached a slice that was
       still sweeping.
     - The slice leaves return messages in the FIFO while it sweeps.
     - message model, ``+test=reset_core``
   * - M-5
     - The reserved scrub slot, taken once in 16 cycles, held a
       one-thread stream at one request per cycle, so each slot it met
       added a cycle to every later request.
     - The reserved slot yields to a request that will take its word
       from the bypass.
     - slice model, ``+test=back_to_back``

4. Changes from the bench and the layout
========================================

The bench runs and the first layouts changed the plan in the points
below. Like M-1 to M-5 they are in the specification and await the same
review as any other change to the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - ID
     - Failing case
     - Change
     - Covered by
   * - L-1
     - After a core reset, a partition whose batch table was full and
       whose banks were not ready kept ``q_ready`` low, so the sync word
       could not enter, no time-only message came back and no link
       credit returned.
     - The partition takes a sync word in any cycle in which it is
       valid, whatever ``q_ready`` says, and the slice holds it valid
       for one cycle only.
     - ``+test=reset_core``
   * - L-2
     - A ring frame that started in the first cycle after ``rst_ring_n``
       rose lost two bytes in nodes still held by their synchronizers,
       and every later frame was read two bytes out of step.
     - A reset ends two cycles after its pin rises, and a frame may start
       in the next cycle. A node restarts its byte count in any idle
       cycle and drops whole a frame that began while it was in reset.
     - ``+test=reset_ring`` (first frame checked by itself) and
       ``+test=ring_back_to_back``, in both benches
   * - L-3
     - The top's flip-flops sit on ten clock roots in shift mode
       (``clk_core``, ``clk_ring`` and the eight ``clk_ch<i>``
       multiplexers), and the plan gives the top four chains, so a top
       chain cannot keep to one root.
     - Top chains cross roots only through a lockup latch at each root
       change, and the top's shift constraints time every hop, because
       all ten multiplexers sit in the top. Partition chains still never
       mix clock pins (DR-11).
     - floorplan and scan check (top), scan shift simulation
   * - L-4
     - Under miss-only traffic, intake of different threads held the
       virtual-clock port, charges waited, the return FIFO filled and the
       partitions stalled at 241 releases per 1,000 cycles.
     - Charges go ahead of intake while the return FIFO is at least half
       full. Superseded by RV-2.
     - ``+test=miss_only``
   * - L-5
     - The group select and the charge write of the virtual-clock word
       used a variable part-select, which the sign-off command's model of
       the RTL reads as zero, so there every charge cleared the wrong
       clock and the release run with ``+charge`` failed.
     - Both are a case over the eight groups, which every tool reads
       alike.
     - ``+test=release +charge``
   * - L-6
     - In the partition's own bench, a release already in R3 or R4 when
       the sync word was read queued its return message, which left
       ahead of the time-only answer once ``ret_ready`` rose (22 checker
       errors in ``reset_core`` with ``+sync_in_flight``).
     - ``ret_valid`` is low from the sync word until the answer has
       replaced the partition's return queue (*Velan-MCS interface*,
       section 8).
     - ``+test=reset_core +sync_in_flight``

5. Review of the changes from the models, the bench and the layout
==================================================================

The changes M-1 to M-5 and L-1 to L-4 were reviewed in one round by
reading. Each finding below names the run or model step that covers
it, and its resolution says whether the design or only the documents
changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - RV-1
     - When ``rst_core_n`` clears the write pointer of an empty queue (37
       to 0), several Gray bits change at once. If the reader's pointer
       and reset synchronizers resolve a cycle apart, the ``clk_ch<i>``
       side could see the pointers differ before its own reset and
       release an old command again (DR-5). The same holds for
       ``rst_ch<i>_n`` and for the return FIFO.
     - serious
     - Already handled as stated, because the pointer copy is taken one
       register behind its synchronizer, so the reset arrives no later
       than the cleared pointer. The message model with synchronizer
       delays then found the fault at the end of the reset instead. A
       pointer cleared late in the reset could arrive after the other
       side's live flag, which the design held only by the ratio of the
       two clocks. Fixed. The live flag passes two more registers
       (*Velan-MCS specification*, section 2.2). The ``sync_skew`` runs
       pass before and after the fix, so only the model shows the
       fault.
     - message model with its crossing steps (by hand) and its two
       crossing variants, ``+test=reset_core +sync_skew``,
       ``+test=reset_chan +sync_skew``
   * - RV-2
     - Partition 3 releases row misses faster than charges drain, so the
       charge queue stays full, every I3 slot went to a charge and a
       one-thread stream to subchannel 3 waited at I2 for as long as the
       return path stayed full, against the seven-cycle bound. The
       specification gave no order for a charge and a request of one
       thread.
     - serious
     - Fixed. Requests that need a read take turns at I3 with charges and
       reserved scrub steps, a bypassed request passes both, and a charge
       never passes a request of its own thread. The rule is in
       *Velan-MCS specification*, section 3.2, and the bounds and the
       miss-only cap are in *Velan-MCS interface*, section 5, and
       *Velan-MCS specification*, section 9. The reference model orders
       a charge and a request of one thread by the rule.
       ``charge_bound`` failed before the fix with 30 core cycles of
       extra wait at dispatch and passes with none.
     - ``+test=charge_bound``, slice assertions on the wait at I3
   * - RV-3
     - The specification stalled releases from the moment the return
       FIFO enters reset, M-3 says the partition cannot see that moment,
       and the interface gave no count.
     - moderate
     - Fixed in the documents, as the RTL already behaved. The partition
       releases while its return queue has room, at most five commands
       after the fall of ``rst_core_n`` (*Velan-MCS interface*,
       section 8). The
       message model now lets the partition release during the reset
       while its output has room.
     - ``+test=reset_core`` (count) in both benches, message model
   * - RV-4
     - A request dispatched near either edge of ``rst_ch<i>_n`` has two
       outcomes, because the core side sees the edge through a
       synchronizer, and the interface promised delivery just after the
       rise.
     - moderate
     - Fixed in the documents, as the RTL already behaved.
       *Velan-MCS interface*, section 4.4, gives the outcome by dispatch
       cycle. At the fall none is open, and at the rise one core cycle
       is open. The reference model
       uses the same windows.
     - ``+test=dispatch_edge``, ``+test=reset_chan``
   * - RV-5
     - Frames are sent back to back through the end of ``rst_ring_n``. A node
       that sees bytes 1 to 3 of frame A without its start cannot find
       A's end, so it either reads frame B's data as a header or drops
       every later frame.
     - moderate
     - Already handled. A node's byte count runs through its reset, so
       it drops A whole and takes B. *Velan-MCS interface*, section 9.1,
       now says so, and asks for one idle cycle on ``ring_in_valid`` after
       power-on, because the count has no reset.
     - ``+test=ring_back_to_back``, ``+test=reset_ring``
   * - RV-6
     - The specification's scan section kept every chain to one clock
       pin, while the top's chains cross roots through lockup latches
       (L-3).
     - moderate
     - Fixed in the documents. *Velan-MCS specification*, section 8,
       states the L-3 rule for the top and the one-pin rule for the
       partition.
     - scan check (top), scan shift simulation

6. Review of the release 1.2 ECO plan
=====================================

The ECO plan of *Velan-MCS specification*, section 12, was reviewed
against the requirements in one round, by reading, with the 1.1 RTL,
flow and sign-off configurations for facts. The review worked the 1.1
configuration copy through and found it within 12 ring cycles (about
8.5 from the write's last byte, 10.5 with both synchronizers late), so
the bench could tighten its bound from 14 to 12 with no RTL fix. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - Run through the 1.1 scripts, the ECO would save into the 1.1
       folder, so the closure, finish and view stages would overwrite
       the frozen final database and views, the top would be rebuilt
       from its floorplan, and the next ``make signoff`` would sign the
       ECO layout as 1.1. Under another level name the views would carry
       a cell name that the top's netlist cannot bind.
     - serious
     - Stages of the ECO's own read the 1.1 databases and write only to
       ``build/mcs_chan_eco`` and ``build/mcs_top_eco``. The views keep
       the cell name ``mcs_chan``, no 1.1 stamp names an ECO file, and
       the partition's abstract is checked equal to 1.1's.
     - digests of the 20 frozen files before and after the ECO targets
       in the clean run R26, ``make -n signoff`` after it, and the top
       ECO's timing logs in R25 and R26, which read the ECO partition's
       Liberty
   * - ER-2
     - The 1.1 finish stage fills the whole core, so no site is free
       beside the ring node, each removed fill cell counts as a removed
       start cell, and the 1.1 closure stage legalizes with no cell
       locked, so that neighbours can move.
     - serious
     - Fill is removed only inside a stated window, every start cell
       stays locked through placement, repair and legalization, the
       window is refilled, and the 263-cell ceiling counts cells other
       than fill. The frozen check leaves fill out of its placement
       comparison, so fill needs no entry under its exceptions.
     - the empty-patch ECO run (R24), and the frozen check and the ECO
       cell report of R25 and R26
   * - ER-3
     - With the new copy's source on ``rst_ch_n``, a lane held in reset
       keeps its last read for the whole reset, a subchannel reset
       inside a handshake lets the held value change while the ring
       side loads it, and the first read after a ring reset alone can
       be about 100 ring cycles old. The ``parity_errors`` copy has the
       last two faults in 1.1.
     - serious
     - The subchannel side of both count copies is reset by
       ``rst_ring_n`` synchronized into ``clk_ch``, with the shared
       wrappers unchanged. *Velan-MCS interface*, section 9.3, gives the
       age of a read, the idle rule and the top's discard counts across
       ``rst_core_n``.
     - the bench runs for ``outstanding`` and ``parity_errors`` across
       each reset, and the held-value check at 16 phases of
       ``rst_ch_n`` (R23), each seen to fail on the 1.1 RTL
   * - ER-4
     - The bench that signs off the ECO lies outside the lock and would
       be written with the RTL change.
     - moderate
     - The bench and model part of the patch is written from the
       interface by an author other than the RTL's, adds runs and
       checks, and changes the copy bound from 14 to 12. It also widens
       one 1.1 check to the interface's age rule: a read of
       ``parity_errors`` may return the largest count of the last 16
       ring cycles, where 1.1 bounded it by the count at the read. The
       1.1 RTL, bench and model stay locked.
     - the lock check of both ECO configurations in CI, the copy
       bound's diff in R22, and the widened check in R23, section 1
   * - ER-5
     - A top ECO would lose hold margin, because the top's closure
       repairs hold to 1 ps while 1.1 has +9.2 ps.
     - moderate
     - The shared wrappers stay unchanged, so the top is frozen whole.
       Were it ever patched, its repair margin would be at least 4.2 ps.
     - the top ECO's hold in both modes at FF in R25 and R26 against
       R20

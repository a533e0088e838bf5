.. ------------------------------------------------------------------
.. interface.rst
.. Ports, formats and registers of Velan-MCS
.. ------------------------------------------------------------------

==========================
Velan-MCS interface
==========================

1. Overview
===========

Velan-MCS takes memory requests from two credited links of the mesh,
stamps each with a virtual finish time and queues it for one of eight
DDR5 subchannels. Each subchannel partition (``mcs_chan``) groups row
hits per bank and sends one command per subchannel cycle to its back
end. Every port, word format, register and ordering rule that can be
seen from outside the block is given here. The floorplan and clocking
are given in *Velan-MCS specification*.

2. Clocks and resets
====================

The clocks below are asynchronous to each other.

============  =========  ====================================================
Port          Frequency  Clocks
============  =========  ====================================================
clk_core      850 MHz    links, intake, virtual-clock pipelines, queue writes
clk_ch<i>     600 MHz    partition i, queue read and return write of slice i
clk_ring      100 MHz    configuration ring nodes
scan_clk      100 MHz    every scan flip-flop in shift mode
============  =========  ====================================================

Each reset input is active low and is synchronized inside each level
that uses it. Logic is reset synchronously. A reset input must be held
low for at least 4 cycles of its own clock, and the clock must run
while it is low. A reset ends two cycles of its clock after its pin
rises, which is the synchronizer's latency, when the pin changes with
the input timing of the ports of its clock. A port may be used from the
first cycle after that, and a ring frame may start in that cycle. A pin
that changes at any other time can end its reset one cycle later, and
a ring frame that starts in the cycle before is dropped whole.

3. Top-level ports
==================

The ports are listed by interface. Lane ``i`` uses the digit ``i``
in each name.

=============================  ===  =====  ==========================================
Port                           Dir  Width  Description
=============================  ===  =====  ==========================================
link<k>_req_valid              in   1      request word valid, k = 0, 1
link<k>_req_data               in   128    request word (section 4)
link<k>_credit                 out  1      one-cycle pulse returns one credit
cmd<i>_data                    out  48     command word (section 6)
cmd<i>_valid                   out  1      command valid
cmd<i>_parity                  out  1      even parity over data and valid
clk_fwd<i>                     out  1      inverted clk_ch<i>, sent with the lane
clk_ch<i>                      in   1      subchannel clock
rst_ch<i>_n                    in   1      subchannel reset
sts<i>_ready                   in   32     bank ready, bit b for bank b
sts<i>_refresh                 in   1      refresh in progress
sts<i>_credit                  in   1      one-cycle pulse returns one command credit
sts<i>_parity                  in   1      even parity over the status word
clk_core                       in   1      core clock
rst_core_n                     in   1      core reset
clk_ring                       in   1      ring clock
rst_ring_n                     in   1      ring reset
ring_in_data, ring_in_valid    in   8, 1   ring input
ring_out_data, ring_out_valid  out  8, 1   ring output
scan_clk                       in   1      scan shift clock
scan_en                        in   1      scan shift enable
scan_mode                      in   1      selects scan_clk at every clock root
scan_in                        in   36     chain inputs
scan_out                       out  36     chain outputs
=============================  ===  =====  ==========================================

Chains 0 to 3 are the top's own. Chains ``4 + 4i`` to ``7 + 4i`` are
those of partition ``i``.

4. Request link
===============

4.1 Word format
---------------

The request word is sampled on every ``clk_core`` rise at which
``link<k>_req_valid`` is high. Its fields are given below.

=========  =======  ===============================================
Bits       Field    Meaning
=========  =======  ===============================================
[37:0]     address  byte address (section 4.2)
[38]       write    1 for a write, 0 for a read
[46:39]    thread   thread, 0 to 255
[54:47]    stride   the thread's stride, the inverse of its share
[64:55]    tag      request tag, returned to the back end unchanged
[127:65]   --       reserved, ignored
=========  =======  ===============================================

4.2 Address map
---------------

The address field is decoded as below.

==========  ===============
Bits        Field
==========  ===============
[5:0]       byte in the 64-byte line, ignored
[8:6]       subchannel
[11:9]      bank group
[13:12]     bank in the group
[20:14]     column
[37:21]     row
==========  ===============

The bank number used everywhere below is ``{bank group, bank}``, 0 to 31.

4.3 Credits
-----------

Each link has a buffer of six entries and works by credit. The mesh may
send one request per credit that it holds. A credit pulse is returned
when an entry leaves the buffer, whether dispatched or discarded, at
most one per link per cycle.

``rst_core_n`` resets the mesh end of each link with the block, to zero
credits. After ``rst_core_n`` is released, the block returns exactly
six credit pulses on each link, one per buffer entry, once every slice
whose subchannel is out of reset has finished its sweep (section 8).
A slice whose subchannel is held in reset does not hold back these
credits.

4.4 Dispatch and order
----------------------

A link dispatches its oldest entry whose slice can take it. Requests
of one link for one subchannel keep their order. When both links
offer a request to the same subchannel in one cycle, they take turns,
starting with link 0 after reset. The top accepts two requests per
core cycle when they go to different subchannels.

A request for a subchannel whose ``rst_ch<i>_n`` is low is discarded
when it is dispatched, as is every request that the reset clears from
that subchannel's queue and stamping pipeline, and each is counted in
that subchannel's discard counter (section 9). A request for a
subchannel whose slice is sweeping stays in the buffer.

The core side sees ``rst_ch<i>_n`` through a two-stage synchronizer,
so the outcome of a request dispatched near either edge depends on the
``clk_core`` rise at which the synchronizer resolves the edge. The
rises are counted from the edge at the pin. Rise 1 is the first at or
after the edge, and rise 0 is the one before it. A request is dispatched
at the earliest in the cycle that begins at the rise at which its link
pins are sampled, later when older entries or the other link go first.
The outcome by the cycle of dispatch is given below.

=====  ===================  ===============================================
Edge   Dispatch cycle       Outcome
       begins at
=====  ===================  ===============================================
fall   rise -3 or earlier   as any queued request: delivered, lost with the
                            batch table, or cleared and counted
fall   rise -2 to rise 1    taken into the slice, cleared by the reset and
                            counted, never delivered
fall   rise 2               discarded at dispatch, or taken into the slice
                            and cleared, counted once, never delivered
fall   rise 3 or later      discarded at dispatch and counted
rise   rise 1 or earlier    discarded at dispatch and counted
rise   rise 2               discarded and counted, or kept
rise   rise 3 or later      kept in the buffer until the sweep has ended,
                            then delivered
=====  ===================  ===============================================

At the fall, every request dispatched from rise -2 on is therefore
counted exactly once and never delivered, whichever rise resolves the
edge. At the rise, the outcome is open for requests dispatched in one
core cycle, the one that begins at rise 2.

5. Stamping
===========

Virtual time and virtual clocks are 15 bits and are compared modulo
2^15, so ``a`` is later than ``b`` when ``(a - b) mod 2^15`` lies in 1
to 16,383. Each slice keeps the subchannel virtual time ``VT`` from the
newest return message, and one word per thread in its virtual-clock
SRAM, which holds an 8-bit stride and eight 15-bit bank-group clocks.

For a request of thread ``t`` to bank group ``g`` with stride ``s``:

- ``start`` is the later of clock ``g`` of thread ``t`` and ``VT``;
- ``finish = start + s * hit_cost``, where ``hit_cost`` is a ring
  register, saturated at ``VT + 4096``;
- the word is written back with clock ``g`` set to ``finish`` and the
  stride set to ``s``;
- the queue word carries ``finish``.

A return message of thread ``t`` and bank group ``g`` with occupancy
``occ`` charges ``(occ - hit_cost) * s`` to clock ``g`` when ``occ``
exceeds ``hit_cost``, where ``s`` is the stride held in the word,
saturated at ``VT + 4096``. A charge never lowers a clock. Every return
message updates ``VT``.

A scrub raises every clock that is earlier than ``VT`` to ``VT``,
visiting the 256 words in order. It takes idle port slots and one
reserved read and write slot pair in every 16 core cycles. The reserved
pair is taken when no scrub step has had a slot in the last 16 core
cycles. It yields to a request that takes its word from the bypass, and
to a waiting request whose turn it is (see below).
When ``VT`` has moved 8,192 or more since the start of the previous
scrub pass, intake of that slice stalls and the scrub takes every slot.
While the stall lasts, every update saturates at the value ``VT + 4096``
had when it began. The condition is checked again at each pass boundary,
and the stall ends at the first boundary where it no longer holds. No
clock then falls 16,384 behind ``VT``.

A request reaches the queue write five core cycles after its link pins
are sampled, plus the cycles that it waits in the link buffer and at
stage I3 of its slice, where it shares the SRAM port with charges and
scrub steps (*Velan-MCS specification, section 3.2*). A request at I3
whose thread has an intake or scrub operation in I4 takes its word from
the bypass and does not wait. Any other request waits at I3 at most
three cycles: up to two for the writes of the operations ahead of it,
and one when a charge or a reserved scrub step passes it. A request is
passed at most once, and only when the operation that last left I3
before the pass, of the requests that need a read, the charges and the
scrub steps, was a request that needs a read. The bounds below
follow from this. They do not apply while the slice sweeps, while the
scrub stall lasts or while its queue is full.

============================================================  ==================
Request                                                       Link pins to queue
                                                              write, core cycles
============================================================  ==================
dispatched in the cycle in which it is sampled, not passed    at most 7
dispatched in the cycle in which it is sampled, passed        at most 8
any of a stream of one thread at one request per cycle        as the stream's
                                                              first request
============================================================  ==================

Every request of a stream takes the latency of its first request,
because each later one waits in the link buffer only while the one
ahead of it waits at I3, and then takes its word from the bypass. A
request that waits in the link buffer behind requests of other threads
for the same subchannel adds their waits. While the charge queue is
full, the turns give such requests one I3 slot in four core cycles.

6. Command lane
===============

The partition sends at most one command per subchannel cycle.
``cmd<i>_data`` and ``cmd<i>_valid`` change on the ``clk_ch<i>`` rise,
and ``cmd<i>_parity`` makes the 50 bits even
(``cmd_parity = ^{cmd_valid, cmd_data}``). The command word is given
below.

=========  =======  ====================================
Bits       Field    Meaning
=========  =======  ====================================
[47]       write    from the request
[46:42]    bank     ``{bank group, bank}``
[41:25]    row      from the request address
[24:18]    column   from the request address
[17:10]    thread   from the request
[9:0]      tag      from the request
=========  =======  ====================================

``clk_fwd<i>`` is ``clk_ch<i>`` inverted. At the partition pins all 50
bits fall in a 50 ps window, and the ``clk_fwd`` rise sits 833 +/- 60 ps
after the window's centre.

7. Status lane
==============

The status word is sampled on every ``clk_ch<i>`` rise. It is valid
from 450 ps before to 450 ps after that rise at the pins, and its
fields are given below.

===================  ====================================================
Field                Meaning
===================  ====================================================
sts<i>_ready[b]      bank b can take a command
sts<i>_refresh       refresh in progress, no bank can take a command
sts<i>_credit        one command credit returned
sts<i>_parity        ``^{sts_ready, sts_refresh, sts_credit}``, even parity
===================  ====================================================

A word with bad parity is ignored as a whole, including its credit, and
counted in the partition's parity error counter. A credit lost this way
is recovered by ``rst_ch<i>_n``, which sets the command credit count of
the partition to the ring register ``credit_init`` and is also applied
to the back end.

The partition sends a command only while its credit count, less the
pick still in flight, is above zero. The back end returns a credit only
for a command that it holds. A picked bank stays busy until the status
lane shows it not ready or ``hold_cycles`` subchannel cycles have
passed since the pick, and in any case for six subchannel cycles.

A command is picked on the status word sampled at the third
``clk_ch<i>`` rise before the rise that drives it. The first status
word in use after ``rst_ch<i>_n`` is the one sampled at the second
``clk_ch<i>`` rise after the pin rises.

8. Partition port (inside the block)
====================================

Partition ``i`` connects to slice ``i`` of the top on ``clk_ch<i>``
through the ports below. Both sides use valid and ready, and a word
moves in a cycle in which valid and ready are both high. Every valid,
ready and data signal is driven from a register at its own end.

===============  ===  =====  =============================================
Port             Dir  Width  Description
===============  ===  =====  =============================================
q_valid          in   1      queue word valid
q_data           in   64     queue word
q_ready          out  1      partition can take a queue word
ret_valid        out  1      return message valid
ret_data         out  36     return message
ret_ready        in   1      slice can take a return message
===============  ===  =====  =============================================

The queue word is laid out as below.

=========  ========  ==================================================
Bits       Field     Meaning
=========  ========  ==================================================
[47:0]     command   as in section 6
[62:48]    finish    15-bit finish time
[63]       sync      1 for a sync word, which carries no request
=========  ========  ==================================================

The return message is laid out as below.

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
[35]       time_only   1 for a time-only message
[34:20]    vt          subchannel virtual time
[19:11]    occupancy   bank and bus occupancy in subchannel cycles
[10:8]     bank group  of the released request
[7:0]      thread      of the released request
=========  ==========  ==================================================

A time-only message has zero in bits [19:0].

The partition sends one return message per released command, in
release order, and the occupancy is ``hit_cost`` for a row hit and
``miss_cost`` for a row miss, both ring registers of the partition. It
does not release a command while its return message cannot be queued.

After its two-clock FIFOs of subchannel ``i`` leave reset, the slice
sends one sync word, valid for one cycle. The partition takes a sync
word in any cycle in which it is valid, whether ``q_ready`` is high or
not, so that a full batch table cannot hold it back. The slice holds
``ret_ready`` low from the reset of its return FIFO until two cycles
after it has sent the sync word. On the sync word the partition drops
the messages that it holds and answers with one time-only message.
``ret_valid`` is low from the second cycle after the sync word is on
``q_valid`` until the answer is queued. The message of a release that
was already in R3 or R4 is therefore dropped with the others, and the
answer is the first message after the sync word.

The slice then sweeps. It writes every one of its 256 words with the
stride 0 and every clock equal to the message's ``vt``, before it stamps
any request for that subchannel. While the sweep runs, the slice leaves
return messages in the return FIFO.

The partition is not told of a core reset. It holds every return
message that it has not yet sent, and goes on releasing commands while
its return queue of four messages has room, counting the releases in
flight. ``ret_ready`` is low from the third or the fourth ``clk_ch<i>``
rise after ``rst_core_n`` falls at its pin (two synchronizer stages and
the ``ret_ready`` register). The return message of a command leaves no
earlier than the second rise after the command appears on ``cmd<i>``.
Of the commands that appear from the second rise after the fall, at
most one therefore has its message leave, and at most four more fit in
the queue. At most five commands appear on ``cmd<i>`` from the second
``clk_ch<i>`` rise after the fall of ``rst_core_n`` until the partition
has answered the sync word, which comes after ``rst_core_n`` has risen.
The messages that leave in that time are cleared with the return FIFO.

9. Configuration ring
=====================

9.1 Frames
----------

The ring carries frames of four bytes on consecutive ``clk_ring``
cycles with ``ring_in_valid`` high. It passes the top's node and then
partitions 0 to 7 in order, one register stage in each node, and
leaves on ``ring_out_data`` and ``ring_out_valid``. The bytes of a
frame are given below.

=====  ==========================================================
Byte   Content
=====  ==========================================================
0      [7:4] hop count, [3] write, [2:0] zero
1      register address
2      data [15:8]
3      data [7:0]
=====  ==========================================================

A node takes a frame whose hop count is zero. Every node passes the
frame on with the hop count less one (modulo 16). The top's node is
hop 0, and partition ``i`` is hop ``i + 1``. The target of a write
frame loads its register. The target of a read frame replaces bytes 2
and 3 with the register's value.

A node counts the bytes of each frame, and a cycle without a byte
starts a new count. Frames must therefore be sent whole, and one may
follow another directly. A frame whose first byte reaches a node while
that node is in reset is dropped whole by that node.

The byte count runs through a node's reset, so a node that drops a
frame whose first byte came in reset still finds its end, and takes a
frame that follows it directly. The count has no reset of its own, so
``ring_in_valid`` must be low for at least one ``clk_ring`` cycle after
power-on before the first frame. Every other node sees idle cycles
from the node before it, whose output is idle while it is in reset.

9.2 Registers
-------------

Registers are 16 bits. Unused bits read as zero. A register that the
ring writes is copied into its functional domain after each write and
after each reset of that functional domain, so that a functional
domain keeps its last copy while ``rst_ring_n`` is low. After
``rst_ring_n`` the registers read their reset values, and a later reset
of a functional domain copies those values, so every register must be
written again. The top's and each partition's ``hit_cost`` must be
equal.

The top's node holds the registers below.

=======  ===================  =======  ==================================
Address  Name                 Reset    Meaning
=======  ===================  =======  ==================================
0x01     hit_cost             2        charge of one request, 1 to 15
0x10+i   discard_count<i>     0        requests discarded for subchannel
                                       i, saturating, read only, cleared
                                       by rst_core_n
=======  ===================  =======  ==================================

Each partition's node holds the registers below.

=======  ===================  =======  ==================================
Address  Name                 Reset    Meaning
=======  ===================  =======  ==================================
0x01     hit_cost             2        occupancy of a row hit, 1 to 15
0x02     miss_cost            20       occupancy of a row miss, up to 511
0x03     hold_cycles          6        bank busy time after a pick, 8
                                       bits, values below 6 act as 6
0x04     credit_init          8        back-end command credits, 1 to 15
0x10     parity_errors        0        status words with bad parity,
                                       saturating, read only
0x11     outstanding          0        commands sent and not yet
                                       credited back, 5 bits, read only
=======  ===================  =======  ==================================

A copy reaches its functional domain within 12 ``clk_ring`` cycles. The
count starts at the ``clk_ring`` rise at which the target node takes
byte 3 of the write frame, and at the end of the functional domain's
reset, which is the second rise of its clock after its reset pin rises
(section 2). From the rise 12 cycles after either point, the domain
uses the value written last. After ``rst_ch<i>_n`` the slice's sweep
holds the lane's requests for longer than that.

A ring reset that begins within 12 ``clk_ring`` cycles of a write, or
of the end of a functional reset, leaves that domain with its old value
or the new one. A read of an address that holds no register returns
zero, and a write to it is ignored.

``credit_init`` is a static setting. The partition compares its
outstanding commands with it at every pick, so it must equal the back
end's buffer depth, and it is written before traffic starts or while
``rst_ch<i>_n`` of that lane is low.

9.3 Counts read over the ring
-----------------------------

``discard_count<i>``, ``parity_errors`` and ``outstanding`` are counted
in a functional domain and copied into the ring domain in a loop that
repeats by itself. The value a read returns is therefore the count as
it stood at one rise of the counting clock, within the age given
below. The age is counted back from the ``clk_ring`` rise at which the
node puts byte 3 of the answer on its ring output.

===================  ============  =========  ==========================
Register             Counted in    Age        Cleared by
===================  ============  =========  ==========================
discard_count<i>     clk_core      15 cycles  rst_core_n
parity_errors        clk_ch<i>     15 cycles  rst_ch<i>_n
outstanding          clk_ch<i>     15 cycles  rst_ch<i>_n
===================  ============  =========  ==========================

The age allows for one extra cycle in each of the four synchronizers
of the loop. It holds for every read taken by a node out of reset,
except in the first cycles after ``rst_ring_n``. The copies restart
with the ring reset, so a read whose answer leaves within 8
``clk_ring`` cycles of the end of the ring reset can return zero.

``outstanding`` rises by one at the ``clk_ch<i>`` rise that drives a
command on ``cmd<i>``, and falls by one at the rise after the one that
samples a status word with good parity and ``sts<i>_credit`` high. A
command and a credit at the same rise leave it unchanged. It is at
most ``credit_init``. A credit lost to a word with bad parity (section
7) leaves it one higher until ``rst_ch<i>_n``. A lane with no command
in flight therefore reads zero when no credit has been lost since its
last subchannel reset.

The count copies keep running while the reset that clears their count
is low, because their counting side is reset by ``rst_ring_n``, taken
after the ring side's synchronizer. A count is zero from the second
rise of its counting clock after ``rst_ch<i>_n`` or ``rst_core_n``
falls, so a read whose answer leaves 16 or more ``clk_ring`` cycles
after that fall returns zero, for as long as the reset is held. An
earlier read follows the age rule, so it returns the count from before
the reset or zero. After the reset ends the count starts from zero.

A frame that is in the ring when ``rst_ring_n`` falls may be lost, leave
cut short, or return any value.

10. Ordering rules
==================

The block keeps the ordering rules below.

- Requests to one bank and one row leave in arrival order at the
  partition.
- A bank's batch is its pending requests to one row. The open row's
  batch goes first, unless a request to another row of that bank has
  a lower finish time than the batch's oldest request. The open row
  wins a tie. The batch is then closed to new requests, later
  hits to that row form a new batch, and the least finish time chooses
  between batches.
- Across banks, the eligible bank whose next request has the least
  finish time goes first. The order of requests to different banks or
  rows is otherwise free.
- Requests of one link to one subchannel reach the queue in link order.
  The order between the two links is free.

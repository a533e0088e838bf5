.. ------------------------------------------------------------------
.. specification.rst
.. Design, floorplan and clocking of Velan-MCS
.. ------------------------------------------------------------------

===========================
Velan-MCS specification
===========================

1. Design
=========

Velan-MCS is the front-end scheduler for eight DDR5-4800 subchannels in
ASAP7 at 850 MHz. Requests arrive on two credited 128-bit links from the
mesh. The top level (``mcs_top``) maps each address to subchannel, bank
and row, stamps the request with a virtual finish time from its thread's
virtual clock and share, and writes it into the queue of its
subchannel. One hardened partition (``mcs_chan``), placed eight times,
serves each subchannel on its own clock. It groups row hits per bank in
a flop batch table and releases one request per subchannel cycle in
least-finish-time order across the 32 banks that report ready. For
every release it returns the bank and bus occupancy, which the top
charges to the thread's virtual clock.

Everything that is seen at the ports and registers is given in
*Velan-MCS interface*. This document gives the structure, the budgets
and the reasons for them.

The levels and the sizing parameter are listed below.

==============  ============  ==================================================
Item            Name          Content
==============  ============  ==================================================
Top level       mcs_top       links, intake, eight slices, 16 SRAM macros,
                              about 36,000 cells of its own
Partition       mcs_chan      one per subchannel, ``u_chan0`` to ``u_chan7``,
                              about 24,000 cells each
Modes           func, shift   shift is scan shift on ``scan_clk``
Parameter       BATCH_DEPTH   batch-table entries, 32 (planned 48, accepted 32 to 64)
==============  ============  ==================================================

2. Clocks and resets
====================

2.1 Clocks
----------

All functional clocks are asynchronous to each other. The setup
uncertainty is 3% of each period and the hold uncertainty 8 ps. The
clocks are listed below.

==========  =====================  =========  =======  =================  ==========================
Clock       Source                 Frequency  Period   Setup uncertainty  Clocks
==========  =====================  =========  =======  =================  ==========================
clk_core    SoC clock generator    850 MHz    1176 ps  35.3 ps            links, intake, slices,
                                                                          queue write sides
clk_ch<i>   back end of lane i     600 MHz    1666 ps  50 ps              partition i, queue read and
                                                                          return write side of slice i
clk_fwd<i>  partition i, inverted  600 MHz    1666 ps  50 ps              command lane i
            clk_ch<i>
clk_ring    SoC                    100 MHz    10 ns    300 ps             ring nodes
scan_clk    tester                 100 MHz    10 ns    300 ps             every scan flip-flop in shift
==========  =====================  =========  =======  =================  ==========================

2.2 Resets
----------

Each domain has its own active-low reset, synchronized inside each level
that uses it. Logic is reset synchronously because no ASAP7 scan
flip-flop has an asynchronous reset. Each two-clock FIFO (the queue and
the return FIFO of every slice) is reset as one unit. Each side's reset
is synchronized into the other side, both pointers and the registers
behind their synchronizers are cleared, and neither side accepts a
transfer until both sides are out of reset.

Two orders keep a side from moving a word on a pointer from before the
reset, even where two synchronizers resolve a cycle apart, and at any
ratio of the two clocks. A side's copy of the other side's pointer is
taken one register behind its synchronizer, so the cleared pointer
arrives no earlier than the reset that cleared it. Each side raises a
live flag in the first cycle after its reset ends, and the other side
takes that flag through its synchronizer and two more registers, one
stage more than the pointer passes, so the flag arrives no earlier than
the cleared pointer. The message model checks both orders at queue 0
(section 10.2).

A reset of one domain alone has the effects below.

``rst_core_n``
  Clears the links, the link buffers, every slice pipeline, every queue
  and every return FIFO. The mesh end of each link resets to zero
  credits with it. The partitions keep their batch tables and their
  virtual time. A partition is not told of the reset. The slice holds
  ``ret_ready`` low from the reset of its return FIFO, so the partition
  keeps the return messages that it has not yet sent and releases
  commands only while its return queue has room, at most five after the
  reset pin falls (*Velan-MCS interface, section 8*). After the FIFOs
  leave reset, each slice sends its sync word, the partition drops its
  unsent return message and answers with one time-only message, and the
  slice sweeps its 256 words to the message's virtual time. The block
  then returns exactly six credits on each link. Slices whose
  subchannel is in reset are left out of that condition, and their
  sweep runs when their own reset ends.

``rst_ch<i>_n``
  Clears partition ``i`` (batch table, virtual time, credit count) and
  queue ``i`` and return FIFO ``i``. Slice ``i`` discards the requests
  in its pipeline and every request dispatched to it while the reset is
  seen, and counts them in ``discard_count<i>``. Requests for other
  subchannels go on. When the reset ends, slice ``i`` sends the sync word
  and sweeps to the virtual time of the time-only message before it
  stamps any request, because its old clocks belong to a virtual time
  that the partition no longer holds. Link credits are not affected.

``rst_ring_n``
  Resets the ring nodes. The functional domains keep their last copy of
  every register, and no transfer on a link, queue, return FIFO or lane
  is stalled or changed.

While the sweep of a slice runs, requests for its subchannel stay in
the link buffer and the slice leaves return messages in the return FIFO,
so a partition with a full return FIFO stalls its releases.

3. Top level
============

3.1 Intake pipeline
-------------------

The intake takes two requests per core cycle when they go to different
subchannels. Its five stages are listed below.

=====  ============================================================  ====================
Stage  Work                                                          Place
=====  ============================================================  ====================
I1     link input register, 128-bit request and valid                intake area
I2     address map, dispatch of the oldest buffer entry whose slice  intake area to slice
       can take it
I3     virtual-clock SRAM read, address = thread, skipped when the   slice
       bypass holds the word
I4     clock select, start = later of clock and VT, add stride x     slice
       hit_cost, saturate, build the SRAM and queue words
I5     virtual-clock SRAM write and queue SRAM write                 slice
=====  ============================================================  ====================

Each link buffer has six decoded entries, enough to cover the credit
loop through the mesh at one request per cycle. A request for a
subchannel whose reset is seen is discarded at dispatch and counted. A
request for a slice that is sweeping, stalled by the scrub, or whose
queue has no room counting the requests in I3 to I5, stays in the
buffer.

3.2 SRAM port schedule and bypass
---------------------------------

The virtual-clock SRAM has one port and no write mask, so every
operation reads and rewrites the whole 128-bit word. Three kinds of
operation pass through I3 to I5: intake requests, charges and scrub
steps. Each cycle the port serves one access in this order of priority:

1. the I5 write, unless a younger operation of the same thread is in I4,
   in which case the write is dropped;
2. the I3 read, skipped when an operation of the same thread is in I4 or
   I5.

An operation entering I4 takes its word from the youngest older
operation of its thread: the I4 result if one is in I4, otherwise the
I5 word, otherwise the SRAM read. A charge in I4 has no final word
yet, so an operation of its thread waits for it. A request whose word
comes from an intake or scrub operation in I4 needs no read slot and is
called bypassed below.

Requests that need a read take turns at I3 with charges and reserved
scrub steps. The turn passes to the charges when such a request enters
I4, and back to the requests when a charge or a scrub step enters I4.
I3 is filled in this order of priority:

1. a scrub step, while the scrub stall lasts;
2. the reserved scrub step, unless a bypassed request waits or a
   request waits whose turn it is;
3. a charge, while the charge queue is full and the turn is the
   charges', unless the waiting request is bypassed or of the charge's
   own thread;
4. the waiting request;
5. a charge;
6. an idle scrub step.

The reserved step is due when no scrub step has entered in the last 16
core cycles. Without the turns, a return path kept full by row misses
would take every slot and hold intake without bound. Because a charge
never passes a waiting request of its own thread, a request and a
charge of one thread that wait at I3 together are applied in that
order, and the charge uses the stride that the request wrote.

A request that needs a read therefore waits at I3 for the writes of at
most two operations ahead of it, and is passed at most once, by one
charge or one reserved scrub step, which costs it one more cycle. A
bypassed request does not wait. The bounds from the link pins to the
queue write are given in *Velan-MCS interface, section 5*.

Requests of different threads need a read and a write each, so one
subchannel sustains 0.5 of them per core cycle, which is 425 million per
second against 600 million releases per second, or about 71%. While the
charge queue is full and such requests keep arriving, the turns give
them and the charges 0.25 per core cycle each.

3.3 Virtual time
----------------

Virtual time is 15 bits and is compared modulo 2^15, so a clock is
compared correctly while it lies less than 16,384 from VT. Every update
is saturated at 4,096 above VT, so a clock is never more than 4,096
ahead. The scrub keeps clocks from falling 16,384 behind. It visits the
256 words in order, one step at a time, and raises every clock of the
word that is earlier than VT to VT.

The stall rule below was decided from the slice model (section 10.3).
Intake of the slice stalls when VT has moved 8,192 or more since the
start of the previous scrub pass, and the scrub then takes every slot.
While the stall lasts, every update saturates at the ceiling taken when
it began (VT then + 4,096). The check is repeated at every pass
boundary, and the stall ends at the first boundary where it no longer
holds.

The margin follows from three terms. A word is raised at least once per
two consecutive passes, so the movement between two raises of a word is
at most the movement since the start of the previous pass. Before the
stall begins that is at most 8,191 plus one step of VT. One step is at
most 4,096, because VT is the largest released finish time and every
finish time is at most 4,096 ahead of the VT it was stamped against.
After the stall begins VT cannot pass the frozen ceiling, which is at
most 4,096 further. The total is 8,191 + 4,096 + 4,096 = 16,383, one
less than half the range.

The partition extends each finish time to 20 bits on arrival against
its own virtual time. A queued finish time is at least the slice VT it
was stamped against, and the partition VT is at most 4,096 above that,
so the extension is exact.

3.4 Charges
-----------

The partition returns one message per release with the occupancy in
subchannel cycles. Where the occupancy exceeds ``hit_cost``, the excess
times the stride is added to the thread's bank-group clock by a charge,
which takes a read and a write slot. A charge that would pass the
saturation limit is clamped and never lowers a clock.

Return messages leave the two-clock FIFO at up to one per core cycle
into a charge queue of four entries, so a row miss waiting for its port
slots never holds back the messages behind it. While the queue is full,
its charges take turns with intake (section 3.2).

4. Partition
============

The partition releases one request per subchannel cycle. A command is
picked on the status word sampled at the third ``clk_ch<i>`` rise
before the rise that drives it. The stages are listed below.

=====  ================================================================
Stage  Work
=====  ================================================================
R1     status lane input register at the pins, parity check
R2     per bank, eligible = ready, no refresh, not busy, entries
       pending. Best and second-best bank of each of the 8 groups
R3     least finish time across the groups, using a group's second-best
       bank where its best is the bank picked in the previous cycle.
       The pick sets the bank's busy flag and takes a back-end credit,
       tested as the count less the pick in flight
R4     read the picked bank's next entry, send the return message
R5     command lane output register, at the pins
=====  ================================================================

A picked bank stays busy until the status lane shows it not ready or
``hold_cycles`` have passed, and in any case for six subchannel
cycles. A status word with bad parity is ignored,
credit included, and counted. The batch table, the batch rules and the
order of release are those of *Velan-MCS interface, section 10*.

The partition's virtual time is the largest released finish time, held
to at most 4,095 above the least finish time still pending.

5. Memories
===========

Each slice holds the two macros listed below. Both have typical-corner
Liberty only, so timing through them carries a 10% derate and is marked
as an estimate.

========================  ==================  ===========  ===================  ===============================
Instance                  Macro               Size (um)    Ports and clocks     Content
========================  ==================  ===========  ===================  ===============================
u_slice<i>.u_vc_ram       fakeram_256x128     16.72 x 84   one port, clk_core   per thread: 8-bit stride and
                                                                                eight 15-bit bank-group clocks
u_slice<i>.u_queue_ram    fakeregfile_128x64  8.36 x 33.6  write clk_core,      48-bit command, 15-bit finish,
                                                           read clk_ch<i>       sync bit
========================  ==================  ===========  ===================  ===============================

The virtual-clock word uses 8 + 8 x 15 = 128 bits. The queue is an
asynchronous FIFO with Gray-coded pointers and the register file as its
storage. The project supplies its own model of ``fakeregfile_128x64``,
because the kit's model has the wrong ports. The pins of both macros
are on one vertical M4 edge, so the macros are placed R0 or MY, in pairs
whose pin edges face the slice logic, and never rotated.

Each SRAM clock pin is driven by its own clock gate inside the wrapper,
enabled by that port's access (``ce_in``, ``wen_in`` or ``ren_in``), so
a macro sees a clock edge only when it is accessed. The macros change
neither a word nor the read data on an edge without the enable, so the
gates change no function. Their test enables are tied low, because no
scan flip-flop follows them. The gates are
``u_slice<i>.u_vc_ram.u_clock_gate``,
``u_slice<i>.u_queue_ram.u_write_clock_gate`` and
``u_slice<i>.u_queue_ram.u_read_clock_gate``.

The table below gives the accesses of each port of one slice in the
workload run, and the clock edges at its pin without and with the
gates (slice 0, four-state RTL simulation of 1,109 core cycles). The
virtual-clock SRAM is accessed in almost every cycle, because the scrub
takes every idle port slot.

==================  ===========  ==============  =============  ============
Port                Per request  Per idle cycle  Edges ungated  Edges gated
==================  ===========  ==============  =============  ============
vc_ram clk          2.65         1.00            1,109          1,046
queue_ram wclk      1.00         0               1,109          177
queue_ram rclk      1.00         0               783            178
==================  ===========  ==============  =============  ============

6. Floorplan
============

6.1 Outline
-----------

The partition outline follows from its cell count. With an average
ASAP7 cell of about 0.151 um^2 (an estimate, to be redone from the first
synthesis), 24,000 cells take 3,620 um^2, and at 58% utilization the
partition needs 6,240 um^2, which is 52 x 120 um. The die is built up
from the partition row.

The widths along the south edge add up as follows.

==============================  =====  ========
Item                            Count  Width um
==============================  =====  ========
partitions                      8      416
plain channels, free of cells   6      72
intake area, partitions 3 to 4  1      80
west and east margins           2      16
die width                              584
==============================  =====  ========

The heights add up as follows.

===========================================================  =========
Region                                                       Height um
===========================================================  =========
south strip: port buffers, partition clock muxes, tap cells  15
partition row                                                120
slice band: 16 macros and eight slices                       100
north strip: core, ring and scan ports, ring node, roots     8
die height                                                   243
===========================================================  =========

The die is therefore 584 x 243 um, a ratio of 2.40 to 1. The south strip
is 15 um high because rows under 14 um beside a macro get no tap cells.

The first synthesis gave 22,789 cells for the partition. At 58%
utilization and with the core rounded to the placement rows, the
partition and the die came out as in the table below. These are the
outlines fixed at RTL freeze. From then on the layout settings give
both outlines as set values, the floorplan no longer derives them from
the netlist, and utilization is measured against them. The floorplan
check fails when an outline differs from the table by one database
unit.

==========  ========  =========  ==========
Level       Width um  Height um  Area um^2
==========  ========  =========  ==========
mcs_chan    55.782    125.820    7,018.5
mcs_top     597.942   249.210    149,012.9
==========  ========  =========  ==========

6.2 Slice band
--------------

The slice cluster sits above partitions 2 to 5 and the intake area, from
x = 136 to x = 448 um (312 um). The eight ``fakeram_256x128`` are 84 um
high and take 134 um of width as four facing pairs. The eight
``fakeregfile_128x64`` stack two to a column in 34 um. That leaves about
145 um of the cluster for slice logic between the pin edges. Every
``clk_core`` register lies in the cluster or the intake area, which
keeps the tree within about 280 um of the root at the middle of the
north edge. The queue read and return paths to partitions 0, 1, 6 and 7
run along the band on ``clk_ch<i>``, registered at both ends.

6.3 Pins and layers
-------------------

The south edge carries, from west to east, lanes 0 to 3, link 0, link 1
and lanes 4 to 7. Each lane has 88 pins (51 out, 37 in) under its
partition, a pitch of about 0.6 um, and the two links have 260 pins in
the 80 um intake area, about 0.3 um apart. The ring, ``clk_core``,
``rst_core_n`` and scan enter on the north edge. A partition has its lane
pins on its south edge and its queue, return, ring and scan pins on its
north edge.

Partitions route up to M6 and the top up to M7. Over a partition the
top can use only M7, which is vertical, so horizontal top wiring runs in
the slice band and the south strip.

7. Clock plan
=============

7.1 Trees
---------

The insertion and skew budgets below apply to each tree at its own
level.

=========  ===================================  =========  ======
Tree       Root and reach                       Insertion  Skew
=========  ===================================  =========  ======
clk_core   middle of the north edge, 280 um     350 ps     80 ps
clk_ch<i>  partition pin, whole partition       350 ps     80 ps
=========  ===================================  =========  ======

Each ``clk_ch<i>`` enters at lane ``i``, passes the partition's clock
mux in the south strip and feeds the partition pin. Over the partition
on M7 and along the band it also feeds the ``clk_ch<i>`` side of slice
``i``, whose registers are balanced to the partition's internal
insertion because the queue read and return paths cross the boundary
synchronously.

7.2 Command lane and clk_fwd
----------------------------

The 50 command flip-flops sit in two adjacent rows of 25 at the lane pins
on one leaf of the tree, since 50 cells of 1.35 um need 68 um against a
partition 52 um wide. ``clk_fwd`` is made from the same leaf through a
path that mirrors a flip-flop and its output buffer. The back end then
sees the margin below on each side.

==============================================  ======
Term                                            ps
==============================================  ======
clk_fwd edge after the centre of the window     833
half of the 50 ps window                        -25
clk_fwd placement tolerance                     -60
route to the back end                           -30
back-end setup or hold                          -150
margin                                          568
==============================================  ======

The window and the ``clk_fwd`` placement are measured by the project's
lane-window script at the partition pins of every placement, at the
slow and fast corners.

7.3 Port budgets
----------------

The status lane is valid from 450 ps before to 450 ps after each
``clk_ch<i>`` rise, which gives input delays of 0.450 ns (minimum) and
1.666 - 0.450 = 1.217 ns (maximum) against the pin. Command data is
constrained at the pin against ``clk_fwd<i>`` with +/-0.180 ns, which is
150 ps of setup or hold plus 30 ps of route. The links have 530 ps of
input delay and the credits 470 ps of output delay, which leaves
1176 - 530 - 35 = 611 ps from a link pin to I1 and 671 ps from the
credit register to its pin.

8. Scan, clock gating and power
===============================

Each partition has four scan chains and the top has four, 36 in all.
A chain stays within one level. A partition chain also stays on one
clock pin, because the partition's two clock pins reach ``scan_clk``
through different muxes in the top.

The top's flip-flops sit on ten clock roots in shift mode (``clk_core``,
``clk_ring`` and the eight ``clk_ch<i>`` muxes), so two of its chains
cross roots. Chains 0 and 1 run on ``clk_core``. Chain 2 starts on
``clk_core`` and goes on through ``clk_ch0`` to ``clk_ch3``, and chain 3
starts on ``clk_core`` and goes on through ``clk_ch4`` to ``clk_ch7``
and then ``clk_ring``. The ``clk_core`` flip-flops are shared out so
that the four chains are of near equal length. At each change of root
the chain passes a lockup latch on the clock of the flip-flop before
it, which holds that bit for half a cycle. Once the clock tree is
built, each root's part of a chain is ordered leaf by leaf of the
tree, so that neighbours in a chain share a leaf or a near branch. All ten muxes sit in the top, so the top's shift
constraints time every such hop. The scan check in CI and the scan
shift simulation must judge the chains by this rule.

The partition's shift constraints time its two pins as two clocks of
one waveform (``scan_clk`` on ``clk_ch``, ``scan_ring`` on
``clk_ring``) with 150 ps of hold uncertainty between them, so hold
between the two domains is closed for up to 142 ps of skew between the
pins either way. The top's shift tree is balanced to the registers
behind the pins, not to the pins, and flat timing of the first routed
top put 106 ps between them at the fast corner.

Synchronizer flip-flops are not scanned. With about 4,700 flip-flops in
a partition (3,400 of them in the batch table) a chain holds about
1,200, which shifts in 12 us at 100 MHz (an estimate).

The batch-table entries, the link buffers and the slice pipeline
registers are clock-gated by the kit's integrated clock gate behind
``mcs_clock_gate``, with the test enable on ``scan_en``. The SRAM clock
gates of section 5 have their test enables tied low.

The static IR-drop limit of 3% is shared out as 1% inside a partition
and 2% in the top, because the drops add. The partition grid runs from
M1 to M6 with its supply pins on M6. The top adds M7 straps, which join
the partitions' pins. The SRAMs are taken at 4 mW for each
``fakeram_256x128`` and 2 mW for each ``fakeregfile_128x64``, 48 mW for
the 16 macros, all in the slice band.

9. Size and throughput
======================

The planned size is about 228,000 placed cells: 36,000 in the top and
24,000 in each partition. ``BATCH_DEPTH`` is set after the first
synthesis to come nearest to 24,000 cells per partition. The first
synthesis gave 25,520 cells at 32 entries, 31,916 at 48 and 38,092 at
64, so ``BATCH_DEPTH`` is 32. The top was first planned at 12,000
cells. That estimate left out the width of the slices' 128-bit word
pipelines and the flop return FIFOs, and the complete function came to
about 36,000, which is now the plan. The project's cell count allows
25% over it.

The top's size by unit is given below. Each unit is synthesized alone
with the top's libraries and constraints by ``make unit-cells``, and
cells are counted without buffers and ties. A unit's own cells leave
out the units inside it. The last line is the top synthesized whole,
and the line above it holds what the units leave out, the clock
multiplexers and reset synchronizers with the difference of the two
syntheses.

=================================  ======  =========  ======
Unit                               Copies  Own cells  In all
=================================  ======  =========  ======
Link buffer                             2      1,040   2,080
Dispatch                                1        804     804
Registers                               1      2,012   2,012
Slice pipeline and charge queue         8      2,111  16,888
Stamp                                   8        630   5,040
Command queue pointers                  8        309   2,472
Return FIFO                             8        704   5,632
FIFO joint reset                        8         36     288
Clock multiplexers, resets, rest        1        503     503
Top, synthesized whole                                35,719
=================================  ======  =========  ======

The throughput goals are derived below.

``accepted_per_kcycle`` (goal 1,900)
  Both links offer one request per core cycle to different
  subchannels, so the peak is 2,000 per 1,000 cycles. The workload
  sends from all 256 threads, thread ``t`` at stride
  ``1 + (29 t mod 48)`` and thread 255 at 255, with rows used four
  times. Each slice then sees 0.25 requests per cycle on average
  against its 0.5, and needs 0.5 port slots for them plus 0.125 for
  charges (one miss in four, two slots each). The goal leaves 5% for
  two heads on one subchannel and for reserved scrub slots. Intake of a
  slice stops while its scrub stall lasts (section 3.3), and the
  stalls come more often as the strides grow, because VT then moves
  faster.

``release_per_kcycle`` (goal 950)
  The peak is one release per subchannel cycle. A bank is picked at most
  once per busy time, which runs from the pick until the status lane
  shows the bank not ready (or ``hold_cycles`` pass) and then ready
  again. The rate is therefore at most the number of banks with pending
  requests divided by the busy time. With every bank shown ready
  throughout and ``hold_cycles`` at its reset value of 6, at least six
  banks must hold requests.
  The goal leaves 5% for the start of the burst and the second-best
  rule.

Miss-only cap (DR-10)
  A charge takes two of the 850 million port slots per second. The
  scrub's reserved read and write take 2 of every 16 slots, so charges
  keep 14 of 16. When every release is a miss and intake is idle,
  charges keep up with 850 x 14 / 16 / 2 = 372 million releases per
  second, 62% of 600 million. The return FIFO then fills and releases
  settle near 620 per 1,000 subchannel cycles. While requests of other
  threads for that subchannel also need the port, the turns of section
  3.2 leave the charges half of it, and releases settle near 310 per
  1,000 subchannel cycles. No return message is lost, because the partition does not
  release while its message cannot be queued.

10. Protocol models
===================

10.1 Models and results
-----------------------

Two Murphi models were checked with Rumur before the slice RTL was
written. ``make model`` generates, compiles and runs them, and then
runs each variant in the project's test cases, each of which must fail
with its own message. The runs are listed below.

============================================================================  ================  =========  ========
Run                                                                           Result            States     Time (s)
============================================================================  ================  =========  ========
messages                                                                      no error          4,747,743  293
slice                                                                         no error          6,414,268  194
messages, queue reset clears write pointer only                               fails as planted  390        0
messages, return output not held until sync                                   fails             636        0
messages, credits wait for every slice                                        fails (liveness)  4,747,743  311
messages, crossing steps, reader compares the synchronizer output             fails as planted  1,120      0
messages, crossing steps, reader enabled straight from the live synchronizer  fails as planted  6,945      0
slice, bypass prefers the older word                                          fails as planted  7,794      0
slice, stall measured from the current pass                                   fails             1,310,612  11
slice, ceiling not frozen during the stall                                    fails             2,968,292  35
============================================================================  ================  =========  ========

Times are for four verifier threads on a shared machine, and the whole
set takes about 12 minutes. About half of each passing run is the
liveness proof after the search. The crossing state added to the
message model makes its runs slower than their state count suggests.
On this shared machine the model before the crossing took 176 s and the
model with it 293 s, the second under a somewhat higher load. The
passing run and the credits variant (311 s) are therefore at the
five-minute time-out of ``make model`` and can fail there on a busy
machine. The message model with its crossing steps set was run by
hand on two threads beside another run, and found no error in 4,772,155
states and 582 s.

10.2 Message model
------------------

The message model has two links and two subchannels. It holds the mesh
credits, the link buffers (two entries) with dispatch, the slice states
around the sync word and sweep, the queues (two words, with their
pointers and storage), the batch table (one entry), the partition's
return output, the return FIFOs (one message) and three request tags.
It allows up to two reset events of any domain, a subchannel reset may
be held for ever, and request identities are symmetric. A message that
a state does not expect is an error. It checks that credits are
conserved, that the mesh never meets a full buffer, that one subchannel's
requests leave a link in order, that no request is taken from the queue
or released twice, that no request reaches the partition ahead of the
sync word or stamped against another virtual time, and that no charge
reaches clocks of another virtual time. Its liveness checks are that
link credits come back, that every request leaves, and that every
subchannel out of reset runs again.

The model can also step a core reset through the crossing at queue 0.
With ``CROSSING_STEPS`` set, a first reset event that is a core reset
reaches the reader of queue 0 one ``clk_ch`` edge at a time, through the
reset and write pointer synchronizers, the register behind the pointer
synchronizer, and the live flag's synchronizer with its two more
registers. A first synchronizer stage that samples a changing input may
keep the old value, or a mix of old and new Gray bits, for one edge. The
writer clears its pointer at any point while ``rst_core_n`` is low, and
the pin rises only once every reader is in reset, because it is held for
at least four ``clk_core`` cycles. The writer sees the reader's live
flag at once, which lets it move earlier than the design does, and no
other reset starts until the reader of queue 0 has settled. The checks
are that no queue word is read again after it was taken or cleared, and
that the sync word comes first.

That run found no error, but its liveness proof takes it past the
five-minute limit (section 10.1), so ``make model`` runs the model with
``CROSSING_STEPS`` clear, where every reset reaches both sides of a
two-clock FIFO in one step, and only the two crossing variants set it.
In either run the model leaves out the crossing of a second core reset,
of ``rst_ch<i>_n`` and of the return FIFO, which use the same joint
reset with the two clocks swapped, and the turn-taking between links,
since the order between the links is free.

10.3 Slice model
----------------

The slice model runs the slice cycle by cycle: the I2 request, I3 to I5
with the single SRAM port, the bypass, dropped writes, charges with
their slot, the scrub with its reserved slot and stall, and the sweep
after a reset. Time values are scaled by 1/4096 with the same ratios
(saturation 1, stall 2, half range 4) and held as offsets from VT. It
has three threads and one bank group. A reference copy of every word is
updated in operation order, and each operation entering I4 must see
exactly that word, so no clock update can be lost. It also checks the
two-cycle wait at I3, the seven-cycle bound for a request not held at
I2 behind another thread, that no live clock falls half the range behind
VT, that a stored word is current whenever no write of it is pending,
and that every stall ends.

Bank groups are cut to one because the word moves whole through the
bypass and the group only selects which clock I4 changes. A run with two
threads and two groups passed 13 million states without an error and
had not finished after 280 s. Three threads are needed because only a
word in the middle of a pass shows the stall fault. The link buffer is
not in the model, so the bound for a stream of one thread is shown by
the argument in section 3.2 and by the ``back_to_back`` bench run. The
model has a single charge and no charge queue, so a charge enters I3
only when no request waits and the turns of section 3.2 are not in it.
They are covered by the argument there, by the slice's wait assertions
and by the ``charge_bound`` bench run.

10.4 Decisions from the models
------------------------------

The models led to the rules below, all of which are now in section 2.2
and section 3.

* Stall measure. With the stall measured from the start of the current
  pass, a word raised early in one pass and late in the next fell half
  the range behind VT. The stall is measured from the start of the
  previous pass.
* Frozen ceiling. Requests already in I3 and I4 when the stall begins
  were still stamped 4,096 above the moving VT, and VT passed the window.
  The ceiling is frozen for the length of the stall.
* Return output after a FIFO reset. A return message held in the
  partition across a core reset reached the slice before the time-only
  message. The partition holds its output until the sync word arrives,
  and then drops it. It is not told of the reset, so it goes on
  releasing while its output has room.
* Return messages during the sweep. A release of an entry kept through
  a core reset sent a message while the slice was sweeping. The slice
  leaves messages in the return FIFO until the sweep ends.
* Credits after a core reset. Waiting for every slice left both links
  without credits while one subchannel was held in reset.
* Reserved scrub slot. It yields to a request that will take its word
  from the bypass, so a stream of one thread is never held by it.

11. Verification plan
=====================

The self-checking testbench is written from this specification and
*Velan-MCS interface*, not from the RTL, with a reference model as its
scoreboard. The sign-off runs are listed below. *Velan-MCS
verification* lists them with the runs that were added for the review
cases.

=============  ================================================================
Run            Checks
=============  ================================================================
workload       both links every cycle to different subchannels, rows reused
               about four times, prints ``FIGURE accepted_per_kcycle``, gives
               the activity for power
release        partition 0 burst as in section 9, prints
               ``FIGURE release_per_kcycle``
reset_core     rst_core_n alone in mid-traffic, then an access in the first
               cycle after it. No command is released twice or after its
               queue was cleared, and six credits per link return after the
               sweeps.
reset_chan     rst_ch<i>_n alone in mid-traffic at high virtual time, then two
               threads. Discards are counted, and the order after the sweep
               is fair.
reset_ring     rst_ring_n alone in mid-traffic. No transfer is disturbed, and
               the registers read their reset values.
back_to_back   back-to-back requests of one thread, and four threads to one
               subchannel, checking delivery, order and the latency of
               section 3.2
held_chan      one subchannel held in reset while others carry traffic, and
               across a core reset. The others get their credits.
single_credit  one back-end credit. Commands never exceed credits, and no bank
               gets two commands within its hold time.
bank_hold      a bank not ready for 200 subchannel cycles under a thread of
               the largest stride, then a write and a read to one row in
               arrival order
miss_only      every release a row miss, and every request delivered
parity         injected status parity errors, with the counter read over the
               ring
row_starve     a stream of row hits while another row of the bank waits with a
               lower finish time. The waiting request goes out.
=============  ================================================================

The RTL carries assertions for what the ports cannot show: the wait
of a request at I3 of section 3.2, no bank picked while busy, no
command without a credit, and no entry released twice.
Each counterexample of section 10 is covered by a run or an assertion
(see *Velan-MCS design review*).

Project scripts cover the targets that the sign-off command does not
measure: the lane-window report per placement, clock insertion and skew
from the partition pin, the floorplan and scan check in CI, the scan
shift simulation through every chain and the four-state simulation after
reset.

12. Release 1.2 ECO
===================

12.1 Change
-----------

A credit that a status word with bad parity carried is lost, and only
``rst_ch<i>_n`` recovers it (*Velan-MCS interface*, section 7). In
release 1.1 nothing showed the loss until the lane slowed. Release 1.2
adds the read-only register ``outstanding`` at address 0x11 of each
partition's ring node. It holds the partition's count of commands sent
and not yet credited back, the 5-bit count that ``mcs_chan_credit``
already keeps, and is copied into the ring domain by a second instance
of the counter copy wrapper ``mcs_count_cdc``.

In release 1.1 the subchannel side of the ``parity_errors`` copy was
reset by ``rst_ch_n``. The source request was reset and the held value
was not, so a subchannel reset inside a handshake could change the
held value while the ring side loaded it, and the first read after a
ring reset alone could be about 100 ring cycles old. In release 1.2
the subchannel side of both count copies is reset by ``rst_ring_n``,
synchronized into ``clk_ch`` by a reset synchronizer of its own
(``u_ring_ch_reset_sync``). The copies run on through a subchannel
reset, the held value changes only at a capture, and a lane held in
reset reads zero within one copy loop. The shared wrappers do not
change, so the top's netlist stays that of release 1.1. The behaviour
at the ports is given in *Velan-MCS interface*, section 9.3.

The partition gains 18 flip-flops: the two stages of the new reset
synchronizer, two synchronizer stages on each side of the new copy,
and the new copy's request, acknowledge, five held bits and five
ring-side bits. The synchronizer stages stay plain flip-flops, as in
release 1.1, and the other twelve are scan flip-flops.

12.2 Method
-----------

Release 1.1 is frozen. Its RTL, bench, reference model and layout
scripts stay as they are, and make rebuilds its databases, views and
GDS byte for byte. The change is a patch in ``eco/`` that make applies
to a copy of the sources (``build/mcs_chan_eco/src``): ``rtl.patch``
for the RTL, and ``bench.patch`` for the bench and model, which was
written from the interface by an author other than the RTL's.

The ECO has stages of its own (``flow/patch_*.tcl``, driven by
``flow/patch.mk`` and ``flow/patch_top.mk``). They read the 1.1 final
databases and views and write only to ``build/mcs_chan_eco`` and
``build/mcs_top_eco``, and no 1.1 stage or stamp names an ECO file. In
the partition, the patched RTL is synthesized again, and the new and
changed registers' fan-in cones and the ring read multiplexer are
copied into the 1.1 routed database by register name. The cells they
replace are removed and dead gates are swept. Fill is removed only
inside a window around the ring node, every start cell stays locked
through placement, repair and legalization, new scan flip-flops join a
chain of their own clock pin, and routing is incremental. The 1.1
closure repairs then run with the partition's margins, and the window
is refilled. The partition keeps the ports, pins, outline and abstract
of release 1.1, checked byte for byte, and its timing views are
written again under the cell name ``mcs_chan``.

The top ECO is the 1.1 top database, netlists and parasitics, with the
ECO partition's timing views and its GDS merged into the eight
instances in place of the old. Nothing of the top's own layout
changes.

12.3 Layout of the change
-------------------------

The window is the box from (4.05, 115.02) to (30.0, 124.74) um at the
partition's north edge, where the ring node, both count copies and the
credit counter lie. The command flip-flops are at the south edge, about
113 um away, so no lane cell is near it. The cells of the change in
the layouts of R25 and R26 are listed below by kind.

=====================================  =====
Cells of the ECO                       Count
=====================================  =====
flip-flops of the change               18
gates of the copied cones              105
hold buffers of the closure repairs    25
gates removed from the old cones       15
start cells moved or resized           0
=====================================  =====

The new and changed registers are found by register name in both
syntheses, and the cones are copied with their names prefixed
``eco_``, which the frozen table's ``except`` list names. The read
multiplexer of ``read_low[5]`` to ``read_low[7]`` is shared with the
old cones and stays. The closure repairs of release 1.1 run with its
margins, but hold repair mends only the ends that miss the margin.
Without that restriction the repair also pads ends that meet the margin
narrowly, which added 199 buffers to unchanged paths with the empty
patch and would have passed the 263-cell bound with the real one.

The twelve new scan flip-flops join the chains of their clock pins.
Chain ``4 + 4i`` grows from 1,816 to 1,822 flip-flops (``clk_ch``)
and chain ``7 + 4i`` from 110 to 116 (``clk_ring``), and chains
``5 + 4i`` and ``6 + 4i`` keep 1,817.

12.4 Sign-off
-------------

Each level has an ECO sign-off configuration with the same limits as
its 1.1 configuration and a frozen table against the 1.1 database of
its level, read from the 1.1 final DEF because the sign-off command
cannot read the layout tool's database. The partition keeps its ports,
pins, pin order, outline, placement and clock tree, with only the
ECO's own flip-flops and the 15 removed gates excepted. Fill is not
listed, because the frozen check leaves fill out of its placement
comparison and fails an ``except`` entry that matches no change. The
top keeps everything, its routing layers included. The ECO's own
targets are listed below.

==========================================  ===============================
Target                                      Bound
==========================================  ===============================
start cells moved                           none
cells added to the partition, not fill      at most 263 (1% of 26,315)
setup and hold, each level, mode, corner    at most 5 ps below release 1.1
lane window, each lane and corner           within 1 ps of release 1.1
``clk_fwd`` after the window's centre       833 +/- 60 ps
==========================================  ===============================

The ECO's rules and scripts stay in the tree, and run at commit
258efb1, whose ``make signoff`` built both ECO levels. ``make
signoff-1.1`` keeps the sign-off of release 1.1.

13. Release 1.3
===============

13.1 Changes
------------

Release 1.3 mends four faults of release 1.2 and changes no port. The
partition's changes are listed below.

- Each of ``hit_cost``, ``miss_cost``, ``hold_cycles`` and
  ``credit_init`` has a copy of its own into ``clk_ch``
  (``u_ring.u_hit_cost_cdc`` and the like), started by a write to its
  own address and by each subchannel reset. A write to one register
  after a ring reset no longer copies the reset values of the others.
- A batch successor competes with its own finish time, read from the
  table in the scan's first stage, and no longer with the finish time
  of the request that opened the batch. The tie bit of a key marks a
  request to the bank's open row. The released row's next request
  takes it, and so does a new row list to the bank's open row, so that
  the open row wins a tie (*Velan-MCS interface*, section 10).
- The least pending finish time comes from a registered tree over the
  table in groups of eight, fed with the valid bits after the release
  of the cycle, and a register holds the largest released finish time.
  VT is that register, held to at most 4,095 above the least pending
  finish time, and rises again as soon as the hold ends.

The counting side of every count copy, the partition's two and the
top's eight discard counts, is reset by the ring reset taken after the
ring side's synchronizer (``u_ring_ch_reset_sync`` in the partition,
``u_regs.u_ring_core_reset_sync`` in the top). A core or subchannel
reset no longer cuts a handshake, and the counting side enters and
leaves reset only between two ``clk_ring`` rises at which the ring
side can load nothing. The behaviour at the ports is given in
*Velan-MCS interface*, section 9.3.

13.2 Method
-----------

Release 1.1 stays frozen, and make rebuilds it byte for byte. The RTL
change is ``eco/rtl_1_3.patch`` and the bench and model change
``eco/bench_1_3.patch``, which make applies after the patches of
release 1.2 to a copy of the sources (``build/mcs_chan_eco/src``).
The partition grows by about 2,000 synthesized cells, too many for a
change within the placed 1.1 database, so both levels are laid out
again. The release tree (``build/release_1_3``) holds a copy of the
project's flow, constraints and scripts with the patched sources in
place of ``rtl``, ``tb`` and ``model``, and its make runs the 1.1 flow
in it, with the 1.1 settings and floorplans. The partition keeps the
ports, pins, outline and abstract of release 1.1, checked byte for
byte, so the top's floorplan and pins stay those of 1.1.

13.3 Sign-off
-------------

Each level's sign-off configuration (``mcs_chan_eco``,
``mcs_top_eco``) has the limits of its 1.1 configuration and a frozen
table against the 1.1 final DEF of its level, which keeps the ports,
pins, pin order and outline. The top keeps the setup target of
release 1.1, at least +19.3 ps at SS in functional mode.

``make signoff`` rebuilds release 1.1, checks its 20 databases, views
and GDS against the digests of its clean rebuild (GDS with their time
stamps hashed as zero) before and after the release tree is laid out,
lays out both levels of release 1.3, and runs the sign-off command on
both release configurations side by side, then the project's checks,
the partition's equivalence and the benches on release 1.3.

.. ------------------------------------------------------------------
.. r09_make_signoff.rst
.. make signoff from a clean checkout of ae4fb2c
.. ------------------------------------------------------------------

==================================================
R09: make signoff from a clean checkout of ae4fb2c
==================================================

``make -j2 signoff`` ran in a fresh clone of commit ae4fb2c with an empty
build folder. It synthesized and laid out both levels, ran the
partition's whole sign-off beside the top's layout, then the top's whole
sign-off. This was the first build with two shift clocks in the
partition's constraints (9a64db2). The partition took 3 minutes from RTL
to views at 8 threads and the top 10 minutes.

1. Layout
=========

The flow's own timing after extraction is given below, in ps.

==========  ========  ========  ========  ========  ======  ==========
Level       Setup SS  Hold SS   Hold FF   Shift FF  Cells   Area um^2
==========  ========  ========  ========  ========  ======  ==========
mcs_chan    +62.9     +37.7     +13.1     +13.1     26,425  4,197.2
mcs_top     +6.5      +29.5     +11.3     +11.3     62,656  8,489.4
==========  ========  ========  ========  ========  ======  ==========

The partition's ECO stage added 333 cells, most of them delay cells on
the crossings between ``clk_ring`` and ``clk_ch`` that the new shift
constraints time with 150 ps of hold uncertainty. Both levels routed
with no router violation.

2. Partition sign-off
=====================

``SIGNOFF FAIL``, with 25 checks passed. Setup slack was +88.2 ps at SS
and hold slack +13.0 ps at FF, the static IR drop 0.184% on VDD and
0.159% on VSS, and power 2.88 mW. The lines that did not pass are quoted
below.

.. code-block:: text

   OPEN  mutants  fail all: 80 % (at least 85), 24 of 30 caught
                  (2 others proved equivalent)
   FAIL  goals    fail pending/bench_release_per_kcycle: nothing fails
                  under the pending row mcs_chan:goals:bench_release_per_kcycle

The release goal measured 990 against 950, so its pending row was
removed (7778769).

3. Top sign-off
===============

``SIGNOFF FAIL``, with 24 checks passed, after 3 hours and 10 minutes at
7 cores, two thirds of it in the DRC deck (300 of 1,500 windows) and
the single-threaded audits of the constraints. Every layout, deck,
logic, power and IR check passed. Setup slack was +9.2 ps at SS, on a
status input into partition 6, and the static IR drop 1.02% on VDD and
1.90% on VSS, against the top's 2%. Three checks failed, and mutants
and levels were open (levels because the partition's run had failed).
The report reads as follows.

.. code-block:: text

   FAIL  gatesim  0 of 24 items passed
         %Error: mcs_chan_return.sv:88: Assertion failed in
         mcs_top_tb.dut.u_u_chan0.u_return.return_no_overflow
   FAIL  slack    fail hold/shift/FF: -0.003792 ns, ring_in_data[2] to
                  u_regs.u_ring_node.reg_wdata[2]$_DFFE_PP_/D
   FAIL  clocks   fail slew/func/TT: 84.854 ps (at most 60),
                  u_slice0.u_queue.write_pointer[6]$_SDFFE_PP0P_/CLK;
                  11 of 9478 pins over
   OPEN  mutants  fail all: 43.333 %, 13 of 30 caught
                  fail control: 65 %, 13 of 20 caught

The gate-level runs hold the partition as RTL. They start every register
at random or at one, and the partition's synchronized reset can read
high for a cycle before the raw reset reaches it, so its assertions
fired at 1 ns. They now wait for the first low reset (b3d077b), which
leaves the partition's netlist unchanged byte for byte, and a gate-level
run of the top with that change passed 24 of 24.

The hold miss is on an input in shift mode. Sign-off takes the input
budget against the mean clock arrival of one corner at a time, while
the flow loads both corners and picks one reference register for both.
At FF the two references differ, so the flow read the path as met. Four
more inputs had under 3 ps. The top's shift constraints now close every
input 20 ps below its budget (65b9e19).

The clock slew miss is on one leaf of the ``clk_core`` tree. The clock
tree stage takes the SRAMs' clock pins off before the tree is built and
hangs each on the nearest register leaf afterwards. Two SRAMs of slice 0
(``u_queue_ram`` and ``u_vc_ram``, 25 fF each) landed on the same leaf
of 17 registers, one of them 60 um from its buffer, and the leaf's pins
reached 85 ps at TT. A trial layout in which each leaf took one SRAM
pin at most brought the worst pin to 69 ps at TT by the project's own
measurement, now on a leaf that carries the ``u_vc_ram`` clock pin of
slice 5 over 54 um. That is still over the limit, so the change was
not kept. The next step is a buffer of its own beside each SRAM clock
pin, so that no register leaf carries an SRAM pin and its long wire.

4. Project checks
=================

On the same build, flat timing passed in both modes at both
corners (shift hold +11.3 ps at FF, against -12.3 ps before the second
shift clock), and so did the lane window on all eight placements
(23.5 ps at SS, 9.8 ps at FF at most), the SLVT share (2.3%), the
utilization, the four-state run and the scan shift through all 36
chains. The top's own cell count failed as before (35,782 against a
limit of 15,000).

.. ------------------------------------------------------------------
.. r13_top_mutants.rst
.. Top mutant survivors and charges at gate level
.. ------------------------------------------------------------------

===================================================
R13: mutants at the top and charges at gate level
===================================================

1. Charges at gate level
========================

The charged-clock check (``release`` with ``+charge``) ran only on the
RTL, so no gate-level run had covered a charge. It was run in the
project's simulator on the top's synthesized netlist and on its final
netlist of the layout of 65b9e19 (R11), with the partition held as its
RTL as the sign-off command's gate-level runs hold it, the kit's cell
models without timing, and the project's SRAM models. The bench and the
partition's RTL were those of f820745, whose RTL is that of 65b9e19.
The LVT and SLVT cells took copies of the RVT models under their own
names, made in the build folder. The results are below.

==========  ===========  ======  ===================================
Netlist     Start        Bench   Note
==========  ===========  ======  ===================================
synthesis   unknown (X)  pass    680 requests, 680 released
synthesis   random 1     pass
synthesis   random 2     pass    partition assertions, see below
synthesis   random 3     pass    partition assertions, see below
final       unknown (X)  pass    680 requests, 680 released
final       random 1     pass
final       random 2     pass    partition assertions, see below
final       random 3     pass    partition assertions, see below
==========  ===========  ======  ===================================

Every run ended with ``BENCH PASS`` and ``release_per_kcycle`` 1000.
With random starts 2 and 3 the simulator also reported some of the
partition's assertions at 1.27 ns and 1.85 ns, before the first reset
had reached the partitions, and so exited 1:

.. code-block:: text

   ERROR: rtl/chan/mcs_chan_table.sv:202: [ProcAssertFail] concurrent assertion failed
          Time: 1269  Scope: mcs_top_tb.dut.u_chan2.u_table.release_of_valid_entry

Those assertions wait for a flag that is set at the first reset and is
declared with the value 0. The simulator's random start, a trial option,
also sets that flag at random, so the checks were armed before any
reset. They did not fire in the sign-off command's gate-level runs of
R11, which start from random values too.

These netlists come from the slice RTL with the charge written through
a part-select at a variable position, the form that the command's
model of the RTL read as zero. Synthesis read it as the RTL does. To
see that the check works on a netlist, the head slot of slice 4's
charge queue (its nine excess bits) was forced to one value in the
synthesized netlist. ``release`` then passed without ``+charge`` and
failed with it:

.. code-block:: text

   BENCH ERROR 3002.916 ns: lane 4, charge: thread 160 with finish VT + 1015 left as release 0, expected 23
   BENCH FAIL test=release with 2 errors

The charge write has been a case over the eight groups since aa41c6d.
In the command's mutant step on 1fb263e, with ``+test=release +charge``
in place of ``+test=release`` in a scratch copy of the design file, the
run passed on the model with no mutant on (2.4 s of CPU), so ``+charge``
can join the sign-off runs. The netlists of that RTL were not built
here and were not simulated.

2. Mutant survivors
===================

The draw on 76d20fc caught 20 of 30 mutants over all modules and 14 of
20 in control logic, against bars of 26 and 14. The sources of f820745
are the same. Of the ten survivors, six changed an order or a clock
that a run from the ports can set up, but none of the runs did: three
choices inside a partition copy, the bound on a partition's VT, a lost
return message in a slice, and the ring's clock in ``scan_mode``. Six
checks were added to ``row_starve``, ``bank_hold``, ``miss_only`` and
``reset_ring``, each on every lane (*Velan-MCS verification*,
section 8). Each was seen to fail first on the same change planted in a
scratch copy of the RTL, and then on the mutant in the command's model
through its own bench build.

A first run of the mutant step on 1fb263e, with ``+charge`` in the
release run, caught 25 of 30:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1343 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

The return FIFO mutant of slice 7 had survived it. Its valid flag falls
for a cycle while a message waits, and a message stored behind is then
loaded over the one that waits, so a charge is lost. The release run's
charge check did not meet that case in the command's model, though it
did in the project's simulator, because the order of messages differed.
``miss_only`` now ends with 16 charged misses of one thread per lane,
which keep the charge queue full, and checks the summed charge, and the
mutant fails there. The row-hit check was then widened from one bank to
all 32, which caught the open-row mutant of bank 21 in control logic.

The last run, on 065e580 with the sign-off plusargs as committed, met
both bars:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1175 s
         fail pending/*: nothing fails under the pending row mcs_top:mutants: remove the row
         note: survivor 4 (all): rtl/top/mcs_slice.sv:297: bit 5 of the value after 'end else if (!run) begin' inverted ...
         note: survivor 8 (all): rtl/chan/mcs_chan_intake.sv:81: bit 3 of 'used_next + CW'(accept_request)' stuck at 1 ...
         note: survivor 18 (all): rtl/top/mcs_fifo_reset.sv:53: u_slice0.u_fifo_reset.core_live stuck at 1
         note: survivor 25 (all): rtl/common/mcs_cfg_cdc.sv:40: u_chan1.u_ring.u_config_cdc.src_update inverted ...

Its one failing item is the row ``mcs_top:mutants`` in
``signoff/pending``, under which nothing fails any more. The four
survivors over all modules and the four in control logic change nothing
that a port shows, for the reasons given in *Velan-MCS verification*,
section 8.

3. Results
==========

The before-and-after table is below.

=========  ========  ========  ========  ========  ====
Draw       76d20fc   1fb263e   0528f77   065e580   Bar
=========  ========  ========  ========  ========  ====
all        20 of 30  25 of 30  26 of 30  26 of 30  26
control    14 of 20  15 of 20  15 of 20  16 of 20  14
=========  ========  ========  ========  ========  ====

Only the 1fb263e column ran ``release`` with ``+charge``. The twelve
runs took 15.9 s of CPU time together in the command's model with no
mutant on and the bench of 0528f77, and ``row_starve`` took 1.8 s with
the bench of 949fcfb. Each of the three later runs ran from a copy of
its commit, the first with that one change in its design file, three
runs at a time.

4. Not covered
==============

The survivors left are those that no port shows, with the reasons in
*Velan-MCS verification*, section 8. The netlists of the current RTL
were not simulated here. The changed runs (``row_starve``,
``bank_hold``, ``reset_ring`` and ``miss_only``, bench of 949fcfb) ran
at gate level only on the two netlists of 65b9e19, from an unknown
start, and passed on both. ``+charge`` is not yet among the sign-off
plusargs.

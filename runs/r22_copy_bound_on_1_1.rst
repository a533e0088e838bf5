.. ------------------------------------------------------------------
.. r22_copy_bound_on_1_1.rst
.. Configuration copy bound of 12 on the release 1.1 RTL
.. ------------------------------------------------------------------

======================================================
R22: configuration copy bound of 12 on release 1.1 RTL
======================================================

1. Run
======

Release 1.2 holds the configuration copies to the interface's bound of
12 ``clk_ring`` cycles, counted from the rise at which the target node
takes byte 3 of a write and from the end of the functional domain's
reset (*Velan-MCS interface*, section 9.2). The bench of release 1.1
allowed 14. The bench patch of commit c4789e1, which makes only that
change, was applied alone to a copy of the 1.1 sources with
``make eco-source ECO_PATCHES=eco/bench.patch``, and the ``rtl/`` of
that copy was compared file by file with the 1.1 RTL and found equal.
Every run of both benches then ran on it.

The patch that ran is given below, without its banner.

.. code-block:: diff

   --- a/tb/mcs_chan_checker.sv	2026-12-23 05:39:21.631049658 +0000
   +++ b/tb/mcs_chan_checker.sv	2026-12-23 05:39:26.552336662 +0000
   @@ -66,9 +66,10 @@
      localparam longint STATUS_FIRST = 6;
      localparam longint STATUS_LAST  = 3;
    
   -  // A ring write reaches the functional copy within 12 ring cycles, and
   -  // two more cover the end of a subchannel reset.
   -  localparam longint COPY_CYCLES  = 14;
   +  // A ring write reaches the functional copy within 12 ring cycles,
   +  // counted from the rise at which the node takes byte 3 and from the
   +  // end of a subchannel reset.
   +  localparam longint COPY_CYCLES  = 12;
    
      // The least pending finish time that holds the virtual time may be up to
      // two table passes old, so requests released this recently still count.
   @@ -519,7 +520,8 @@
          if (reset_low == 4)
            clear_model();
        end else begin
   -      if (reset_age == 0)
   +      // The reset ends at the second rise after the pin rises.
   +      if (reset_age == 1)
            for (int r = 0; r < 4; r++) begin
              copy_pending(r, copy_value[r]);
              copy_pending(r, RESET_VALUE[r]);
   diff -ruN a/tb/mcs_chan_tb.sv b/tb/mcs_chan_tb.sv
   --- a/tb/mcs_chan_tb.sv	2026-12-23 05:39:21.631120752 +0000
   +++ b/tb/mcs_chan_tb.sv	2026-12-23 05:39:26.552597491 +0000
   @@ -335,7 +335,7 @@
      endtask
    
      task automatic ring_wait_copy();
   -    repeat (14) @(posedge clk_ring);
   +    repeat (12) @(posedge clk_ring);
      endtask
    
      // ================================================================
   diff -ruN a/tb/mcs_top_tb.sv b/tb/mcs_top_tb.sv
   --- a/tb/mcs_top_tb.sv	2026-12-23 05:39:21.631284859 +0000
   +++ b/tb/mcs_top_tb.sv	2026-12-23 05:40:18.069147164 +0000
   @@ -483,6 +483,42 @@
      endtask
    
      // ----------------------------------------------------------------
   +  // Copy bound
   +  // ----------------------------------------------------------------
   +  // A ring write reaches its functional copy within 12 ring cycles of the
   +  // rise at which the target node takes byte 3. Node n takes a byte n
   +  // rises after node 0 samples it on ring_in.
   +  localparam int COPY_CYCLES = 12;
   +
   +  longint     copy_ring_cycle  = 0;
   +  longint     copy_write_taken = 0;
   +  int         copy_in_bytes    = 0;
   +  logic [3:0] copy_node;
   +  bit         copy_write;
   +
   +  always @(posedge clk_ring) begin
   +    copy_ring_cycle++;
   +    if (ring_in_valid === 1'b1) begin
   +      if (copy_in_bytes == 0) begin
   +        copy_node  = ring_in_data[7:4];
   +        copy_write = ring_in_data[3];
   +      end
   +      if (copy_in_bytes == 3 && copy_write && copy_node < RING_NODES
   +          && copy_ring_cycle + copy_node > copy_write_taken)
   +        copy_write_taken = copy_ring_cycle + copy_node;
   +      copy_in_bytes = (copy_in_bytes + 1) % 4;
   +    end else
   +      copy_in_bytes = 0;
   +  end
   +
   +  // Called at a falling edge, returns at the first one from the rise
   +  // COPY_CYCLES after the last write was taken.
   +  task automatic wait_copy_write();
   +    while (copy_ring_cycle < copy_write_taken + COPY_CYCLES)
   +      @(negedge clk_ring);
   +  endtask
   +
   +  // ----------------------------------------------------------------
      // Traffic profile, one per link
      // ----------------------------------------------------------------
      bit          traffic_enable = 1'b0;
   @@ -804,7 +840,7 @@
            for (int lane = 0; lane < LANES; lane++)
              block_write(node_of(lane), REG_MISS_COST, STAMP_MISS_COST[lane]);
            block_check("hit_cost and miss_cost");
   -        repeat (12) @(negedge clk_ring);
   +        wait_copy_write();
          end
          default: ;
        endcase
   @@ -1045,7 +1081,7 @@
        for (int lane = 0; lane < LANES; lane++)
          block_write(node_of(lane), REG_HOLD_CYCLES, hold);
        block_check("hold_cycles");
   -    repeat (12) @(negedge clk_ring);
   +    wait_copy_write();
    
        foreach (bank_hold[lane]) begin
          hold_cycles_now[lane] = hold;
   @@ -2062,7 +2098,7 @@
        for (int node = 0; node < RING_NODES; node++)
          block_write(node, REG_HIT_COST, 1);
        block_check("hit_cost 1");
   -    repeat (12) @(negedge clk_ring);
   +    wait_copy_write();
    
        foreach (bank_hold[lane])
          bank_hold[lane] = '1;

The top's bench had no bound of 14 of its own. It waited 12
``clk_ring`` cycles after the write frames had come back from the ring,
which is later than 12 cycles after the target node took them, and the
patch counts those waits from the node instead.

2. Runs and verdicts
====================

The runs below were made, and every one passed.

============================================  =======================  ====================  =========
Bench and runs                                Description              Run by                Verdict
============================================  =======================  ====================  =========
Top bench, 12 runs at the top                 ``design_eco.json``      sign-off bench check  12 passed
Top bench, 12 runs with ``+level=chan``       ``mcs_chan_eco.json``    sign-off bench check  12 passed
Partition bench, 12 ``[[extra_bench]]`` runs  ``mcs_chan_eco.toml``    simulator             12 passed
Partition bench, 2 review runs                Makefile ``sim-chan``    simulator             2 passed
Top bench, the 24 runs and 4 review runs      both descriptions        simulator, age check  28 passed
Top bench with the skewed synchronizers       Makefile ``sim``         simulator, age check  2 passed
============================================  =======================  ====================  =========

The sign-off command ran ``--only lock,design,bench`` on each ECO
configuration, with its own output folder and six threads.

.. code-block:: text

   signoff run signoff/mcs_chan_eco.toml --only lock,design,bench -j 6 --out build/r22/step1_chan
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 85 s
   signoff run signoff/mcs_top_eco.toml --only lock,design,bench -D partition=rtl -j 6 --out build/r22/step1_top
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        25 of 25 items passed, 83 s

The bench check runs only the benches of the design descriptions, so
the partition bench's runs, which the sign-off command uses for
coverage and mutants alone, ran in the simulator from the copy, as
``make sim-chan`` runs them, with ``+period_ns=1.666`` added. The
partition's review runs are ``reset_core +sync_in_flight`` and
``ring_back_to_back``, and the top's are ``charge_bound``,
``dispatch_edge``, ``ring_back_to_back`` and
``reset_core +sync_in_flight``.

3. Copy age
===========

The port checks judge a copy by the values that the partition and the
top go on to use. To give the age itself, the copy age check
``tb/mcs_config_copy_age.sv``, which the bench patch adds later, was
bound into every instance of the configuration copy wrapper of the same
1.1 copy for the simulator runs. It times each load on the destination
side from the byte 3 rise of every write that the load carries, and
from the end of each destination reset. A write made while the lane is
held in reset is timed from the end of that reset. The destination
uses a load from its next rise on, so the bound holds when every load
comes less than 12 cycles after its start.

The largest ages are given below in ``clk_ring`` cycles.

==================================  ======  ==============  ==========  ==============
Runs                                Writes  Largest         Reset ends  Largest
==================================  ======  ==============  ==========  ==============
Partition bench, 14 runs            68      6.50            24          3.67
Top bench, 16 runs at the top       112     5.66            189         3.76
Top bench, 12 runs at ``chan``      112     5.66            132         3.67
Top bench, skewed synchronizers     0       --              21          4.83
==================================  ======  ==============  ==========  ==============

The largest age, 6.50 cycles, is that of the registers written while
the lane is still held in reset at start-up, timed from the end of the
reset. The first load after the reset takes the copy already in flight,
and the later writes follow one handshake behind it. The top's 5.66 is
of the same kind, for lane 2 held in reset in ``reset_ring``. A write
to a running lane loaded in 2.0 to 2.5 cycles, and in 3.3 and 4.5
cycles the two times that it met a copy in flight. In the top's
``reset_ring`` run, 66 loads came while ``scan_clk`` drove every clock
root for the ring's scan-mode reads. The bound is one of the functional
clocks, so those loads were not timed.

The simulator resolves each synchronizer in exactly two cycles. The
skew model of the top's bench delays some instances by one cycle, and
only the reset runs use it, so no write was timed with a late
synchronizer. The review's estimate of 10.5 cycles with both
synchronizers late still lies below 12.

4. Strength of the port check
=============================

In a copy of the patched checker with the bound lowered, the 14
partition runs passed at 6 and 4 cycles and failed only at 2 (one
error, in ``bank_hold``). The runs write the registers mostly while the
lane is idle or in reset, so a late copy shows at the ports only where
traffic uses the value at once. The bench patch therefore adds pairs of
back-to-back writes of ``miss_cost`` under sustained row misses to the
``miss_only`` run. The second write of a pair waits for the copy of
the first, and the return messages around it show its arrival within a
cycle. With that phase the run fails with the bound at 3
(``tests/cases/copy_bound_short.sed``) and passes at 12.

5. Result
=========

The bound of 12 holds on the 1.1 RTL in every run, with at least 5.5
cycles to spare in the simulator, so no RTL change is needed for it.

The lock check had no lock folder to compare with in the working copy
where these runs were made, and read N/A. It is not counted here as a
pass.

.. ------------------------------------------------------------------
.. r07_chan_signoff.rst
.. Whole sign-off run of the rebuilt partition
.. ------------------------------------------------------------------

==========================================
R07: sign-off run of the rebuilt partition
==========================================

The sign-off command ran whole, with ``--record``, on the partition of
R06 (commit 93903a9). It took 28 minutes and ended with ``SIGNOFF
FAIL``, with 25 checks passed and 2 failed.

Every layout, timing, logic and deck check passed, and so did the
bench, coverage and gate-level simulation. The main figures are given
below.

==========================  ===========
Figure                      Value
==========================  ===========
setup slack, func, SS       +103.0 ps
hold slack, func, FF        +12.3 ps
hold slack, shift, FF       +11.9 ps
clk_ch arrival, SS          199.8 ps
static IR drop              0.177%
power                       2.70 mW
placed cells                26,177
utilization                 63.6%
==========================  ===========

The two failures read as follows in the report.

.. code-block:: text

   FAIL  mutants  fail all: 70 % (at least 85), 21 of 30 caught
                  (2 others proved equivalent)
   FAIL  goals    fail bench_release_per_kcycle: 925 (at least 950)

The release figure of this run was measured with ``clk_core`` at the
partition's 1.666 ns period, because the sign-off command passes the
first clock's period of the level under test and the bench gave it to
``clk_core``. The top's run measures 990 with ``clk_core`` at 1.176 ns.
The partition's runs now carry ``+level=chan``, which gives that period
to ``clk_ch`` instead.

The surviving mutants sit in the finish-time extension, the stored rows
of single banks, the return queue's space test and the ring's decode.
The bench checks order, delivery and credits at the ports, which these
mutants do not always change within a run. Better tests for them are
the next work, and both misses stand in ``signoff/pending``.

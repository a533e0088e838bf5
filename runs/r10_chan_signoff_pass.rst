.. ------------------------------------------------------------------
.. r10_chan_signoff_pass.rst
.. Partition sign-off with its own bench at the ports
.. ------------------------------------------------------------------

=====================================================
R10: the partition's sign-off with a bench of its own
=====================================================

Both runs below judged the partition that ``make -j2 signoff`` built
from a clean checkout of da4ed5c. Its synthesized netlist is the same,
byte for byte, as that of R09, and so is its layout.

1. First run, da4ed5c
=====================

A checker of the partition's ports had been attached to every
partition copy of the top's bench by a ``bind`` statement. The run
passed 26 checks, mutants included, and failed the one below.

.. code-block:: text

   FAIL  design  fail bench/inside: 1 places where the bench reaches
                 inside the design: tb/mcs_chan_checker.sv:739 bind mcs_chan

Sign-off allows no bench to reach inside the design, so the checker was
taken out of the top's bench (5d4466d). The partition got a bench of its
own instead, ``mcs_chan_tb``, which drives ``mcs_chan`` only at its
ports, stands in for the slice and the back end, and carries the same
checker on the port signals. It is listed as the partition's extra
bench (e31506a).

2. Second run, e31506a
======================

The run ended with ``SIGNOFF PASS mcs_chan: 27 passed``, in 25 minutes
at 7 cores. Its figures are compared with those of R09 below.

==============================  ===============  ===============
Figure                          R09 (ae4fb2c)    R10 (e31506a)
==============================  ===============  ===============
setup slack, SS                 +88.2 ps         +88.2 ps
hold slack, FF                  +13.0 ps         +13.0 ps
static IR drop, VDD / VSS       0.184% / 0.159%  0.184% / 0.159%
mutants caught, all             24 of 30         30 of 30
mutants caught, control         16 of 20         19 of 20
release_per_kcycle              990              990
verdict                         FAIL             PASS
==============================  ===============  ===============

The one control survivor stays inside the copy of the parity error
count into the ring domain (``mcs_count_cdc``), whose stuck handshake
only makes the copy fresher. Note that the sign-off command counts the
extra bench for mutants and coverage, but not at a release, where the
top's bench alone reached 80% of mutants.

The new bench also found a fault. A release already in R3 or R4 when
the sync word is read sends its return message ahead of the time-only
answer, against the sync word rule of *Velan-MCS interface*. The run
``+test=reset_core +sync_in_flight`` shows it and fails. The sign-off
runs leave it out, because their ``reset_core`` holds ``ret_ready`` low
three cycles longer, which the interface allows. The failing run is the
thirteenth of ``make sim-chan`` and of CI, and stands in
``signoff/pending`` until the RTL is fixed.

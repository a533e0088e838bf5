.. ------------------------------------------------------------------
.. r15_chan_signoff.rst
.. Partition sign-off after the closure changes
.. ------------------------------------------------------------------

====================================================
R15: the partition's sign-off after the RTL changes
====================================================

The partition was rebuilt from its RTL on a12cfe8 with ``make chan``
and signed off with ``signoff run signoff/mcs_chan.toml -j 10
--record``. Since R10 its RTL holds the return port from the sync word
until the answer (f4aeb18), its outline is a set value of the layout
settings (163c784), and its command flip-flops are placed at their lane
pins (991f3c8). Its bench gained the first ring frame after
``rst_ring_n`` and ``ring_back_to_back``, and the top's bench gained
``release +charge``, a 40-cycle core reset with a release count, and
further checks against the top's mutant survivors.

``SIGNOFF PASS mcs_chan: 27 passed``, in 14 minutes at 10 cores.

==============================  ===============  ===============
Figure                          R10 (e31506a)    R15 (a12cfe8)
==============================  ===============  ===============
setup slack, SS                 +88.2 ps         +62.2 ps
hold slack, FF                  +13.0 ps         +12.7 ps
clock slew, TT                  --               31.5 ps
static IR drop, VDD / VSS       0.184% / 0.159%  0.188% / 0.168%
mutants caught, all             30 of 30         30 of 30
mutants caught, control         19 of 20         19 of 20
lines / branches covered        99.8% / 99.5%    100% / 100%
release_per_kcycle              990              1000
miss_release_per_kcycle         320              335
synthesized cells               22,789           22,782
cell area                       4,197.2 um^2     4,217.5 um^2
verdict                         PASS             PASS
==============================  ===============  ===============

The worst setup path now runs from ``q_data[63]`` into the intake word
register. It lost 26 ps against R10 because the fixed outline and the
lane placement moved the intake registers. Hold at FF is set by
``scan_in[3]`` into the ring node. Both are met in every mode and
corner.

The one control survivor is the same as in R10, the stuck handshake of
the parity error count's copy into the ring domain. With the top's
bench alone, which is what binds at a release, the command gives 90% of
all mutants and 80% in control logic.

The flow's own report of this layout read +53.8 ps of setup at SS and
+12.8 ps of hold at FF. The lane window of the eight placements is in
R16, since it needs the top's layout.

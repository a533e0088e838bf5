.. ------------------------------------------------------------------
.. r11_top_signoff.rst
.. Top rebuilt with the input hold fix, its sign-off
.. ------------------------------------------------------------------

============================================
R11: the top rebuilt with the input hold fix
============================================

``make top`` rebuilt the top from its clock tree stage on 65b9e19, with
the shift constraints that close every input 20 ps below its budget,
beside the partition of R10.

1. Layout
=========

The flow's own figures after extraction are given below.

==========  ========  ========  ========  ========  ======  ==========
Level       Setup SS  Hold SS   Hold FF   Shift FF  Cells   Area um^2
==========  ========  ========  ========  ========  ======  ==========
mcs_top     +34.2     +28.1     +11.3     +11.3     63,003  8,510.6
==========  ========  ========  ========  ========  ======  ==========

Global routing left 2 tracks of overflow on 2 edges with no edge short
of tracks, and detailed routing ended with no violation. ``clk_core``
reached 319.3 ps at most with 46.5 ps of skew at SS.

Flat timing of the whole hierarchy passed in both modes at both
corners. The worst slack by clock is given below, in ps.

===========  ========  =======  ========  =======
Clock        Setup SS  Hold SS  Setup FF  Hold FF
===========  ========  =======  ========  =======
clk_core     +34.2     +28.1    +423.2    +12.6
clk_ch0..7   +37.6     +37.7    +283.6    +11.3
clk_fwd0..7  +255.1    +709.1   +447.1    +675.8
clk_ring     +530.7    +44.9    +864.2    +14.9
scan_clk     +530.7    +26.4    +864.2    +11.3
===========  ========  =======  ========  =======

The lane window held on all eight placements, 23.3 ps at SS and 9.8 ps
at FF at most, with ``clk_fwd`` 824.2 to 834.8 ps after the window's
centre at SS and 830.7 to 835.6 ps at FF. SLVT cells were 2.5% of
274,403.

2. Sign-off
===========

The top's whole sign-off run on this layout (started on 5d4466d) was
killed by the kernel for lack of memory after 66 minutes, while the
partition's run of R10 went beside it. Its checks that had ended all
passed, or were open as listed: lock, size, structure, design, bench,
coverage, equiv, crossings, rtl, placement and grid passed, gate-level
simulation passed 24 of 24 with the assertion fix, and mutants were
open at 13 of 30 on that commit's bench. There was no time for a second
whole run before this landing, so the top has no verdict on this
layout. A run of ``slack``, ``clocks``, ``electrical`` and ``levels``
followed.

The timing sessions of that run ended as below. ``clocks`` and
``levels`` had not ended when the work landed.

.. code-block:: text

   PASS  electrical  13 of 13 items passed
   FAIL  slack       35 of 36 items passed
         fail hold/shift/FF: -0.005332 ns (at least 0), sts0_ready[31]
         to u_chan0/sts_ready[31]; 13 of 21173 endpoints miss, by
         0.05613 ns in all

The input fix cleared the ring inputs, and setup at SS read +41.0 ps in
func, against +9.2 ps in R09. The 13 misses are status inputs of lane 0
straight into the partition's pins, where the partition's fast view
asks for 74.9 ps of hold. The flow's constraints already closed them
against a minimum delay 20 ps below the budget, so the flow either read
them as met or left them unrepaired. Which of the two was not read
before this landing, and the miss stands in ``signoff/pending``. The
clock slew of R09 is expected here too, since the SRAM clock pins hang
on the leaves as before.

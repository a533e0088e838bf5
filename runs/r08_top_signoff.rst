.. ------------------------------------------------------------------
.. r08_top_signoff.rst
.. Top sign-off run without the bench group
.. ------------------------------------------------------------------

=============================================================
R08: sign-off run of the rebuilt top, without the bench group
=============================================================

The sign-off command ran on the top of R06 (commit 93903a9) with
``--only logic,timing,layout,decks,project``. The bench, coverage,
mutant and gate-level checks were left out because CI and the
partition's run R07 cover them on the same RTL, and a whole top run
would not have ended before this landing. The run had not ended either
when the work landed. The DRC deck was on window 90 of 300 after 50
minutes, so the drc, routing, power, ir, goals and level results are
missing, and the top has no verdict.

The checks that had ended all passed, as listed below.

=============  =====================
Check          Result
=============  =====================
lock           2 of 2 passed
size           2 of 2 passed
structure      7 of 7 passed
equiv          6 of 6 passed
rtl            6 of 6 passed
placement      4 of 4 passed
grid           7 of 7 passed
crossings      13 of 13 passed
lvs            7 of 7 passed
=============  =====================

The timing sessions had written their reports for the slow corner in
both modes and the typical corner in shift mode. The worst slack read
from those reports is given below, in ps.

======  ======  =======  ======
Mode    Corner  Setup    Hold
======  ======  =======  ======
func    SS      +50.2    +35.1
shift   SS      +629.5   +35.1
shift   TT      +814.6   +21.6
======  ======  =======  ======

These figures rest on the SRAMs' typical-only Liberty with its 10%
derate, so they are estimates. The fast corner had not been reported.
The flow's own extraction gave +11.9 ps of hold there (R06).

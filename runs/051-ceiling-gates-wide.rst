.. ===========================================================================
.. 051-ceiling-gates-wide.rst: release 4.0 ceiling trial with the spare gates
.. ===========================================================================

===============================================================
Run 051: release 4.0 ceiling trial with the spare clock gates
===============================================================

The ceiling trial of run 042 was made with the spare configuration of the
outline trials, before the spare clock-gate rule of run 048. Run 051 repeats
it with the release's configuration: ``flow/trials/spares_wide_ceiling.json``
is ``flow/spares_wide.json`` with the islands planned for four in reach
instead of two. It was built with ``make wide-trial-mid_gate_ceiling`` and
timed with ``make wide-trial-slack-mid_gate_ceiling`` (sign-off's ``slack``
check with its own ``--out``) on the working tree after commit 001bc64.

The plan places 138 islands, as in run 042, and 25 of their clock gates go on
the pixel clock by the 200 um rule (15 on the release layout)::

    spare plan 4.0: 138 islands (138 from 10173 windows, 3 closer than the spacing, 0 infill), 2760 cells (1932 spares), 44068 um2, 2.05% of the core

The table compares the trial with run 042 and with the release layout of
run 049. Class slacks are sign-off's, at the slow corner in ``func``.

==============================  ==================  ==================  ==================
Figure                          Run 042             Run 051             Release (run 049)
==============================  ==================  ==================  ==================
Final utilisation               72.3%               72.1%               71.1%
Cell area                       --                  706,564 um2         684,370 um2
Global route overflow           1 edge (Metal4)     1 edge (Metal2)     0
Detailed route markers          0                   0                   0
Sign-off setup, slow            +0.085 ns (filter)  +0.147 ns (encode)  +0.283 ns (SRAM read)
SRAM read                       +0.183 ns           +0.282 ns           +0.283 ns
Filter                          +0.085 ns           +0.266 ns           +0.378 ns
Decode                          +0.493 ns           +0.340 ns           +0.544 ns
Encode                          --                  +0.147 ns           +0.323 ns
Sign-off hold, fast             +0.068 ns           +0.059 ns           +0.045 ns
==============================  ==================  ==================  ==================

The trial routes through detailed routing with no marker and keeps
+0.147 ns of setup, above the 0.1 ns asked of a trial. Its global route
leaves one gcell edge one track over, on Metal2 at (1,771, 187) um in the
south of the east column, and the tightest area is in the west column at
(101, 806) um, where Metal2 runs beside a TopMetal1 strap. The detailed
router resolves both. The congestion map is ``runs/051-congestion.png``.

The utilisation check's ceiling becomes 72.1%, the figure of the release's
own configuration. The room for a base-layer fix is the 22,194 um2 of cells
that the trial adds to the release layout: about 1,540 cells at the layout's
mean cell area of 14.4 um2, or about 340 scan flip-flops, with the setup
margin falling toward +0.147 ns as it is used.

Not run on the trial: sign-off's DRC decks, LVS, power and IR. The single
overflowed edge was not removed, since the trial is a measure of the room
and not a layout to release.

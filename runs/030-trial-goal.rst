.. ===========================================================================
.. 030-trial-goal.rst: outline trial at the die-area goal
.. ===========================================================================

===========================================
Run 030: outline trial at the die-area goal
===========================================

The release 2.0 netlist on the die-area goal, 1,636.32 x 1,024.38 um
(1,676,213 um2, 80.0% of release 2.0), with a logic band of 619.0 um. Built
by ``make compact-trial-goal`` and timed by ``make compact-trial-slack-goal``
with the flow of commit 78a0d0c (``flow/trials/outline_goal.tcl``).

========================================  ==============================
Figure                                    Run 030
========================================  ==============================
Minimum placement density                 0.586 (target 0.64)
Spare islands                             63, 1,260 cells, 20,118 um2
Final utilisation                         71.7%
Global route overflow                     0 edges
Detailed route markers, antennas          0, 0
Flow after the tree, worst                +0.444 ns
Sign-off setup, slow ``func``             +0.346 ns (filter)
Sign-off setup, slow ``shift``            +1.018 ns (crossing)
Sign-off hold, fast                       +0.086 ns
========================================  ==============================

Sign-off's worst setup by class at the slow corner in ``func``, from
``scripts/timing_classes.py`` on ``timing/func/slow_1p08V_125C/sta.tsv``:
filter +0.346, decode +0.422, SRAM read +0.459, encode +0.634, settings
+0.817, SRAM input +0.979, crossing +1.018, window +1.180, scan ports
+1.291, control +1.355, pixel in and out +1.627 and +1.783, reset
+1.741 ns. No class misses.

The global route's tightest area is (100.8, 561.6) to (129.6, 590.4) um, in
the west column by the input pins, at 106% of what detailed routing can
fill. The congestion map (``runs/030-congestion.png``) has 6 tiles of 7.2 um
above 90% of their tracks, all on Metal4, and Metal2 at most 60%. The layout
is ``runs/030-goal.png``.

The outline routes and closes with room. It was not chosen because the
two-row outline of run 031 is 3.5% smaller and closes as well. A ceiling
trial on this outline (run 033) reached 72.9%.

.. ===========================================================================
.. 030-trial-goal.rst: outline trial at the die-area goal
.. ===========================================================================

===========================================
Run 030: outline trial at the die-area goal
===========================================

The release 2.0 netlist on the die-area goal, 1,636.32 x 1,024.38 um
(1,676,213 um2, 80.0% of release 2.0), with a logic band of 619.0 um. Built
by ``make compact-trial-goal`` and timed by ``make compact-trial-slack-goal``
with the flow of commit dc3ee74 (``flow/trials/outline_goal.tcl``).

========================================  ==============================
Figure                                    Run 030
========================================  ==============================
Minimum placement density                 0.586 (target 0.64)
Spare islands                             66, 1,254 cells, 20,597 um2
Final utilisation                         71.9% (686,268 um2 of cells)
Global route, usage and overflow          29.5%, 0 edges
Detailed route markers, antennas          0, 0
Flow after the tree, worst                +0.424 ns
Sign-off setup, slow ``func``             +0.260 ns (filter)
Sign-off setup, slow ``shift``            +1.104 ns (reset bypass)
Sign-off hold, fast                       +0.072 ns
========================================  ==============================

Sign-off's worst setup by class at the slow corner in ``func``, from
``scripts/timing_classes.py`` on ``timing/func/slow_1p08V_125C/sta.tsv``:
filter +0.260, decode +0.327, SRAM read +0.406, encode +0.613, settings
+0.979, crossing +1.104, SRAM input +1.109, scan ports +1.212, window
+1.223, control +1.248, reset +1.585 ns, pixel in and out +1.620 and
+1.809 ns. No class misses.

The global route's tightest area is (72.0, 532.8) to (100.8, 561.6) um, in
the west column by the input pins, at 101% of what detailed routing can fill.
The congestion map (``runs/030-congestion.png``) has 3 tiles of 7.2 um above
90% of their tracks, all on Metal4 along the band's middle, and Metal2 at most
62.5%. The layout is ``runs/030-goal.png``.

The outline routes and closes with room. It was not chosen because the
two-row outline of run 031 is 3.5% smaller and closes as well. A ceiling
trial on this outline (run 033) reached 73.4% with no overflow.

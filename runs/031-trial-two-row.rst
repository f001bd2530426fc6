.. ===========================================================================
.. 031-trial-two-row.rst: outline trial at the two-row band limit
.. ===========================================================================

================================================
Run 031: outline trial at the two-row band limit
================================================

The release 2.0 netlist on the smallest two-row outline that keeps the
flow's 600 um logic band, 1,608.48 x 1,005.48 um (1,617,294 um2, 77.2% of
release 2.0, band 600.1 um). Built by ``make compact-trial-two_row`` and timed
by ``make compact-trial-slack-two_row`` with the flow of commit dc3ee74. The
release layout (``build/compact/layout``) is this trial: its DEF has the same
sha256 (e3e02ee2...).

========================================  ==============================
Figure                                    Run 031
========================================  ==============================
Minimum placement density                 0.621 (target 0.64)
Spare islands                             63, 1,197 cells, 19,661 um2
Final utilisation                         74.6% (686,451 um2 of cells)
Global route, usage and overflow          31.0%, 0 edges
Detailed route markers, antennas          0, 0
Flow after the tree, worst                +0.438 ns
Sign-off setup, slow ``func``             +0.372 ns (filter)
Sign-off setup, slow ``shift``            +0.980 ns (reset bypass)
Sign-off hold, fast                       +0.085 ns
========================================  ==============================

Sign-off's worst setup by class at the slow corner in ``func``: filter
+0.372, decode +0.404, SRAM read +0.460, encode +0.640, SRAM input +0.978,
crossing +0.980, control +1.208, scan ports +1.285, window +1.307, settings
+1.569, reset +1.876 ns, pixel in and out +1.552 and +1.727 ns.

Before ``improve_placement`` (run 029) this outline's global route ended with
two edges one track over; with it, the tightest area is (72.0, 619.2) to
(100.8, 648.0) um at 96% of what detailed routing can fill. The congestion
map (``runs/031-congestion.png``) is the chosen outline's::

    layer     dir pitch wire mm wrong%  mean   p99    max  >80% >90%
    Metal2     V  0.48    ...          12.6% 43.5% 61.4%     0    0
    Metal4     V  0.48    ...          17.6% 68.8% 93.3%    41    2
    max        -     -      -     -    25.6% 71.4% 93.3%    50    3

The fullest tiles lie along the middle of the band where the window's buses
cross to the filters, and the west column carries the most vertical wire.
The layout is ``runs/031-two-row.png``.

This outline was chosen (``plan.rst`` section 14.2): the smallest trial that
routes with no overflow, signs off with more than 0.1 ns of setup and
0.05 ns of hold, and keeps the room of run 033.

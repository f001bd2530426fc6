.. ===========================================================================
.. 031-trial-two-row.rst: outline trial at the two-row band limit
.. ===========================================================================

================================================
Run 031: outline trial at the two-row band limit
================================================

The release 2.0 netlist on the smallest two-row outline that keeps the
flow's 600 um logic band, 1,608.48 x 1,005.48 um (1,617,294 um2, 77.2% of
release 2.0, band 600.1 um). Built by ``make compact-trial-two_row`` and timed
by ``make compact-trial-slack-two_row`` with the flow of commit 78a0d0c. The
release layout (``build/compact/layout``) is this trial: its DEF has the same
sha256 (e3e05cb6...).

========================================  ==============================
Figure                                    Run 031
========================================  ==============================
Minimum placement density                 0.621 (target 0.64)
Spare islands                             64, 1,280 cells, 20,437 um2
Final utilisation                         74.5% (685,390 um2 of cells)
Global route overflow                     0 edges
Detailed route markers, antennas          0, 0
Flow after the tree, worst                +0.432 ns
Sign-off setup, slow ``func``             +0.322 ns (filter)
Sign-off setup, slow ``shift``            +0.859 ns (crossing)
Sign-off hold, fast                       +0.063 ns
========================================  ==============================

Sign-off's worst setup by class at the slow corner in ``func``: filter
+0.322, SRAM read +0.461, decode +0.520, encode +0.556, crossing +0.859,
pixel in +1.037, scan ports +1.066, control +1.201, SRAM input +1.267,
settings +1.320, window +1.378, reset +1.483, pixel out +1.782 ns.

The global route's tightest area is (936.0, 374.4) to (964.8, 403.2) um at
97% of what detailed routing can fill. The congestion map of the chosen
outline (``runs/031-congestion.png``), from the routed DEF::

    layer      dir pitch  wire mm wrong %   mean    p99    max   >80%   >90%
    Metal2       V  0.48    449.1     6.5  12.5%  43.6%  70.6%      0      0
    Metal3       H  0.42    678.4     1.0  17.6%  62.6%  92.6%     13      3
    Metal4       V  0.48    590.2     0.6  17.5%  68.2%  92.0%     40      2
    max          -     -        -       -  25.5%  70.8%  92.6%     56      5

The fullest tiles lie on Metal3 along the pin edge of the north-west macro
(its read data), on a strip across the middle of the band where the window's
buses cross to the filters, and at the east end; the west column carries the
most vertical wire. The layout is ``runs/031-two-row.png``.

This outline was chosen (``plan.rst`` section 14.2): the smallest trial that
routes with no overflow, signs off with more than 0.1 ns of setup and
0.05 ns of hold, and keeps the room of run 033.

.. ===========================================================================
.. 041-trial-room-wide.rst: release 4.0 outline trial at the 3.0 logic room
.. ===========================================================================

======================================================
Run 041: release 4.0 outline trial at the 3.0 room
======================================================

The derivative's netlist on the outline that gives its logic the room of
release 3.0, 1,777.92 x 1,111.32 um (1,975,837 um2, band 415.7 um, columns of
213.9 um). The band and the columns hold 1,018,638 um2, below the flow's
limit of 1,065,000 um2 (``plan.rst`` section 15.3), so the trial file lowers
the limit to 1,015,000 um2 for this trial alone. Built by
``make wide-trial-room`` and timed by ``make wide-trial-slack-room`` with the
settings of commit 372f58a.

========================================  ==============================
Figure                                    Run 041
========================================  ==============================
Spare islands                             68
Final utilisation                         79.5%
Global route overflow                     6 edges (Metal2 2, Metal4 4)
Detailed route markers, antennas          0, 0
Sign-off setup, slow ``func``             +0.155 ns (filter)
Sign-off setup, slow ``shift``            +0.155 ns (crossing)
Sign-off hold, fast                       +0.076 ns
========================================  ==============================

Sign-off's worst setup by class at the slow corner in ``func``: filter
+0.155, crossing +0.155, SRAM read +0.269, encode +0.448, decode +0.548,
SRAM input +1.207, reset +1.918 ns. The register-read crossing runs from the
register port in the north-west corner to the held read data in the middle
of the band and comes within 0.16 ns of the 7 ns bound.

The congestion map (``runs/041-congestion.png``) has 31 tiles above 90%,
three times the release's, on Metal3 along the macros' pin edges and on
Metal4 and Metal5 in the middle of the band::

    layer      dir pitch  wire mm wrong %   mean    p99    max   >80%   >90%
    Metal3       H  0.42    694.4     1.0  14.7%  65.0%  95.7%     43      8
    Metal4       V  0.48    586.7     0.6  14.2%  72.2%  96.8%    127     19
    Metal5       H  0.42    584.7     0.5  12.4%  63.8%  99.2%     34      4
    max          -     -        -       -  22.5%  75.8%  99.2%    204     31

The outline was not chosen: its global route overflows, it fails the band
and column area of the plan, and its setup margin is a third of the mid
outline's. The layout is ``runs/041-room.png``.

.. ===========================================================================
.. 039-trial-goal-wide.rst: release 4.0 outline trial at the die goal
.. ===========================================================================

==============================================
Run 039: release 4.0 outline trial at the goal
==============================================

The derivative's netlist (41,124 cells, 557,375 um2 before scan) on the
largest outline that the die goal allows, 1,982.40 x 1,239.84 um
(2,457,859 um2, band 544.2 um, columns of 316.2 um beside the macro rows).
Built by ``make wide-trial-goal`` and timed by ``make wide-trial-slack-goal``
(sign-off's slack check in ``build/wide-trials/goal/slack``) with the
release's settings of commit 372f58a.

========================================  ==============================
Figure                                    Run 039
========================================  ==============================
Spare islands                             77
Final utilisation                         63.9%
Global route overflow                     1 edge (Metal4)
Detailed route markers, antennas          0, 0
Sign-off setup, slow ``func``             +0.233 ns (encode)
Sign-off hold, fast                       +0.080 ns
========================================  ==============================

Sign-off's worst setup by class at the slow corner in ``func``: encode
+0.233, filter +0.240, SRAM read +0.340, decode +0.491, crossing +0.732,
SRAM input +1.220, scan ports +1.360, control +1.520, reset +1.772 ns.

The goal is slower than the smaller mid outline (run 040). At the same
placement density of 0.60 the placer spreads the same cells over a fifth
more room, and the encoder's and filter's paths run longer. The congestion
map (``runs/039-congestion.png``) is the lightest of the trials, with a mean
of 17.1% over the die and 14 tiles above 90% on Metal4 along the middle of
the band::

    layer      dir pitch  wire mm wrong %   mean    p99    max   >80%   >90%
    Metal3       H  0.42    703.5     0.9  11.9%  58.3%  85.1%      6      0
    Metal4       V  0.48    547.0     0.5  10.6%  62.6%  99.8%     73     14
    max          -     -        -       -  17.1%  67.7%  99.8%     91     14

The one edge over at global route is one track on Metal4 near the east edge;
the detailed router left no marker. The layout is ``runs/039-goal.png``.
The outline was not chosen: it is 11% larger than the mid outline and signs
off with half its setup margin.

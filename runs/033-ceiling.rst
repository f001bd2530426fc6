.. ===========================================================================
.. 033-ceiling.rst: utilisation ceiling trials
.. ===========================================================================

===================================
Run 033: utilisation ceiling trials
===================================

A ceiling trial takes an outline through detailed routing with more cells
than the release, to find a utilisation that still routes clean. Its spare
islands are planned for four in reach instead of two
(``flow/trials/spares_ceiling.json``), which spreads about 21,600 um2 more
cells over the band. Built by ``make compact-trial-two_row_ceiling`` and
``make compact-trial-goal_ceiling`` with the flow of commit 78a0d0c, and the
two-row one timed by sign-off.

=================================  ======================  ======================
Figure                             two_row_ceiling         goal_ceiling
=================================  ======================  ======================
Spare islands                      125, 2,500 cells,       125, 2,500 cells,
                                   39,917 um2              39,917 um2
Final utilisation                  75.9% (707,019 um2)     72.9%
Global route overflow              0 edges                 1 edge, free tracks
Detailed route markers, antennas   0, 0                    0, 0
Congestion map, tiles over 90%     16                      2
Sign-off setup, hold               +0.398 ns, +0.069 ns    not run
Sign-off DRC, main and extra       0 markers, 862 rules    not run
=================================  ======================  ======================

The utilisation ceiling of release 3.0 is 75.9%, the two-row trial's, and the
release ends at 74.5%. The room below the ceiling is about 21,000 um2, or
about 1,450 cells at the release's mean of 14.3 um2 a cell (``plan.rst``
section 14.3). The two-row ceiling's congestion map is
``runs/033-congestion.png`` and its layout ``runs/033-ceiling.png``.

The two-row ceiling trial's GDS was also run through sign-off's DRC alone
(``signoff run build/compact-trials/two_row_ceiling/signoff.toml --only drc``,
its own ``--out``, 13 minutes): the kit's main and extra rules, 862 in all,
found no marker. Not checked: the goal ceiling trial's DRC and timing, and
any utilisation above 75.9% on the chosen outline.

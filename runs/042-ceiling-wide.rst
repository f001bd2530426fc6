.. ===========================================================================
.. 042-ceiling-wide.rst: release 4.0 ceiling and routing reserve trials
.. ===========================================================================

=========================================================
Run 042: release 4.0 ceiling and routing reserve trials
=========================================================

Two trials on the chosen outline (1,881.12 x 1,175.58 um), with the settings
of commit 372f58a.

``mid_ceiling`` plans the spare islands for four in reach instead of two
(``flow/trials/spares_ceiling.json``), 138 islands instead of 74, which adds
about 20,700 um2 of cells spread over the core, the room that a base-layer
functional fix would take. ``mid_stock`` is the release layout with release
3.0's routing reserve.

==============================  ==================  ==================
Figure                          ``mid_ceiling``     ``mid_stock``
==============================  ==================  ==================
Final utilisation               72.3%               71.3%
Global route overflow           1 edge (Metal4)     1 edge (Metal2)
Detailed route markers          0                   0
Sign-off setup, slow            +0.085 ns (filter)  +0.419 ns (filter)
SRAM read                       +0.183 ns           +0.514 ns
Decode                          +0.493 ns           +0.679 ns
Sign-off hold, fast             +0.068 ns           +0.064 ns
==============================  ==================  ==================

The ceiling trial routes through detailed routing with no marker at 72.3%,
but its global route leaves one Metal4 edge one track over and its setup
margin, +0.085 ns, is below the 0.1 ns asked of a trial. The islands packed
over the band push the filter's and the read registers' cells apart. The
utilisation check's ceiling is set at 72.3%, a utilisation that is known to
route, and the room below it is 1.0 point of the 2,145,501 um2 core, about
21,000 um2: about 1,450 cells at the layout's mean cell area, or 330 scan
flip-flops, with the setup margin falling toward +0.085 ns as it is used. The
congestion map is ``runs/042-congestion.png``. Sign-off's DRC decks were not
run on either trial.

With release 3.0's reserve the release placement leaves one Metal2 edge over
at 25% mean usage (the release's own reserve leaves none), while the
detailed router leaves no marker either way. The smaller reserve is kept.

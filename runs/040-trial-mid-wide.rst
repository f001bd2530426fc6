.. ===========================================================================
.. 040-trial-mid-wide.rst: release 4.0 outline trial between goal and room
.. ===========================================================================

===========================================================
Run 040: release 4.0 outline trial on the mid outline
===========================================================

The derivative's netlist on the mid outline, 1,881.12 x 1,175.58 um
(2,211,407 um2, 90.0% of the goal, band 480.0 um, columns of 265.5 um),
built by ``make wide-trial-mid`` with the settings of commit 372f58a. Its DEF
is byte for byte the release layout's (sha256 f3c4f2ae...), so the release's
first whole sign-off (run 043) times it.

========================================  ==============================
Figure                                    Run 040
========================================  ==============================
Spare islands                             74
Floorplan utilisation                     67.6%
Final utilisation                         71.3% (689,372 um2 of cells)
Global route overflow                     0 edges
Detailed route markers, antennas          0, 0
Sign-off setup, slow ``func``             +0.467 ns (filter)
Sign-off hold, fast                       +0.059 ns (``scan_in[5]``)
========================================  ==============================

Sign-off's worst setup by class at the slow corner in ``func``: filter
+0.467, SRAM read +0.511, encode +0.544, decode +0.788, SRAM input +0.811,
crossing +0.860, settings +1.242, window +1.289, control +1.486, reset
+1.614, scan ports +1.678, pixel in +2.130, pixel out +2.274 ns.

Two flow changes came from the first rounds on this outline, both for the
release's settings (``flow/settings_wide.tcl``):

1. The pixel clock's root net filled to the fanout limit of 8 before the six
   macros had their taps on it, and two macros took late leaf taps with a
   lead of 0.72 ns. The macro taps now hang from a buffer of their own on
   the clock port (``macro_clock_root_cell``). The leads are 1.17 to 1.21 ns
   at the slow corner and 0.50 to 0.52 ns at the fast corner, for a target of
   1.15 ns.
2. The first routes left three gcell edges one track over at global route,
   on Metal2 and Metal4 beside the TopMetal1 straps of the west column, at
   about 23% mean usage. A placement density of 0.60 in place of 0.64 and a
   smaller routing reserve (Metal2 0.35, Metal3 0.25, Metal4 0.05, Metal5
   0.10) end with no overflow. With release 3.0's reserve the same placement
   still leaves one Metal2 edge over (run 042, ``mid_stock``).

The congestion map (``runs/040-congestion.png``) has its fullest tiles on
Metal3 along the pin edge of the south-west macro and on Metal4 where the
window's buses cross to the filters in the middle of the band::

    layer      dir pitch  wire mm wrong %   mean    p99    max   >80%   >90%
    Metal2       V  0.48    487.4     6.2  10.0%  44.3%  80.9%      2      0
    Metal3       H  0.42    706.3     0.9  13.3%  62.6%  97.2%     16      3
    Metal4       V  0.48    612.0     0.5  13.3%  67.1%  96.2%     82      7
    max          -     -        -       -  20.4%  71.6%  97.2%    116     10

The worst paths of each class over the die are drawn in
``runs/040-paths.png``. The worst filter path runs from the window in the
middle of the band into the first resample stage; the second, from the
window's weight row into the west column, where part of one resample stage
was placed beside the input pins, as in release 3.0. The layout is
``runs/040-mid.png``.

The outline was chosen (``plan.rst`` section 15.5): the smallest trial that
routes with no overflow and no marker and signs off with more than 0.1 ns
of setup and 0.05 ns of hold.

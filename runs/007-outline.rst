.. ===========================================================================
.. 007-outline.rst: outline frozen at 53% of the frozen netlist
.. ===========================================================================

==============================================
Run 007: outline frozen at RTL freeze
==============================================

The outline of runs 002 to 006 was sized at 53% utilisation for the netlist
at SEGMENTS = 16. Once the block was built at SEGMENTS = 8, the same outline
gave 50.7% at the floorplan, short of the specification's starting
utilisation. The outline was therefore sized again from the netlist at RTL
freeze (commit 00ea1f4), with flip-flops counted at their scan size, and
frozen in ``flow/settings.tcl``::

    outline: cells 598912 um2, macros 478319 um2, core 1803.36 x 1126.44 um,
    utilisation 53.0% (2032511 um2 at 53%)

The core is 3,757 sites by 298 rows (1.601:1), and the logic band between
the macro rows is 743.8 um high. The flow was rerun from the floorplan with
no other change (commit e552a35), and sign-off's layout and timing checks
were run on the result with
``signoff run signoff/spr.toml --only slack,electrical,clocks,placement,routing,antenna,grid,macros``.
All eight passed.

The figures before and after are compared below (slow corner for setup, fast
for hold, sign-off's extraction).

=============================  ===============  ===============
Figure                         Run 006b         Run 007
=============================  ===============  ===============
Core (um)                      1,843.68 x       1,803.36 x
                               1,152.90         1,126.44
Utilisation at floorplan       50.7%            53.0%
Utilisation after routing      53.5%            55.8%
Global-route overflow          0                3 tracks
Router violations              0                0
Setup slack (ns)               1.021            1.135
Hold slack (ns)                0.031            0.048
Macro input hold, fast (ns)    0.094            0.045
=============================  ===============  ===============

The three tracks of global-route overflow left after repair were resolved by
the detailed router, which ended with no violation. The thinnest margin is
hold at the macro inputs at the fast corner (0.045 ns on
``u_line0_red.u_macro/A_DIN[2]``, flow extraction). DRC, LVS, power and IR
drop were not run on this layout here; they belong to the whole run that
follows.

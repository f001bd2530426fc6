.. ===========================================================================
.. 034-spare-clock.rst: first whole sign-off of release 3.0, clocked spares
.. ===========================================================================

====================================================================
Run 034: first whole sign-off of release 3.0 and the spare clock
====================================================================

Run 034 is a whole sign-off of ``signoff/spr_compact.toml`` in the working
tree at commit dc3ee74, on the two-row outline with the spare flip-flops
clocked from the pixel tree and stitched into the chains as in release 2.0,
and the annealing effort of 1 (``build/signoff/spr_compact``, 35 minutes).
It decided the clock of the spare flip-flops (finding R-10).

1 Result
========

Every check but two passed, DRC with the kit's extra rules among them
(1,075 s). The ``record`` check had no row yet, and one goal failed::

    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 66.967 (at most 65.905)
    SIGNOFF FAIL spr_compact (not signed off): 28 passed; failed: goals, record

``scripts/power_loads.py`` on the same layout gave a full-load cell power of
47.291 mW against the limit of 46.228 mW (release 2.0's figure), idle 9.6%
and half rate 58.1%.

2 Where the power went
======================

``scripts/idle_groups.py`` split each load by group; the table compares the
full load with release 2.0 (run 026).

==========================================  ==========  ==========  ==========
Group, full load                            2.0 (mW)    3.0 (mW)    Change
==========================================  ==========  ==========  ==========
Spare flip-flops with their leaf share      0.907       1.363       +0.456
Rest of the clock tree                      8.480       8.738       +0.258
Other cells                                 36.842      37.190      +0.348
Cells                                       46.228      47.291      +1.063
==========================================  ==========  ==========  ==========

The routed wire is not shorter on the smaller die (2,331,983 um against
2,323,178 um), so the denser layout brings no saving of its own, and the two
spare flip-flops an island (126 against 77) add 0.46 mW. Clocked, the spares
cost 2.88% of full-load cell power, 2.68% at idle.

3 Decision
==========

The spare flip-flops of release 3.0 are held unclocked, every input tied low
in their island, off the tree and the chains (commit 00ae7b2, ``plan.rst``
section 14.8). On the rebuilt layout ``scripts/power_loads.py`` gave
45.515 mW of cells at full load, 65.191 mW at sign-off, idle 6.46% and half
rate 56.6%; the tree fell to 8.189 mW. The signed-off layout of run 036 gives
45.512 mW and 65.188 mW. Gating the spares behind a clock gate
per island, open for ``scan_en``, would have kept them scan-tested, but the
gates' own clock load leaves an estimated 46.3 mW, over the limit, so it was
not laid out. The unclocked spares make a later fix take its registers'
clock from a leaf in metal and stitch them into a chain.

4 Not checked
=============

The clocked figures of 3.0 were measured on the layout with annealing effort
1; the release layout (effort 4) was measured only with unclocked spares.

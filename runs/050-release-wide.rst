.. ===========================================================================
.. 050-release-wide.rst: release run of release 4.0
.. ===========================================================================

===================================================
Run 050: release run of release 4.0
===================================================

Run 050 was made from a clean clone of db6c8cb beside the lock, with an
empty ``build/`` folder, by::

    make signoff SIGNOFF_FLAGS="-j 8 --release"

It built release 4.0 and the six earlier layouts, ran the whole sign-off of
``signoff/spr_wide.toml`` under the release bars and then the release's 26
project checks, in 48 minutes. The 4.0 DEF (sha256 6d10911b...) equals that
of runs 048 and 049. ``make signoff`` exited with 0. Commit db6c8cb is
tagged release-4.0 locally, in place of 2d0c793.

1 Sign-off
==========

Sign-off passed with the lock compared and every recorded figure of run 049
matched::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 274 s
    PASS  slack        39 of 39 items passed, 311 s
    PASS  lvs          10 of 10 items passed, 449 s
    PASS  drc          3 of 3 items passed, 493 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS spr_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under the release bars sign-off leaves out the kit's extra DRC rules at this
size; run 049 ran them on the same DEF with no marker.

2 Project checks
================

All 26 project checks passed (``26 passed, 0 failed``), with the figures of
run 049. From the same sign-off output, by ``scripts/timing_classes.py``:
crossings +0.612 ns, reset paths +1.334 ns in ``func`` and +1.182 ns in
``shift`` at the slow corner; from the hand-off check: pixel input setup
+2.015 ns and pixel output setup +2.246 ns at the slow corner.

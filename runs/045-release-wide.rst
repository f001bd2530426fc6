.. ===========================================================================
.. 045-release-wide.rst: release run of release 4.0
.. ===========================================================================

===================================
Run 045: release run of release 4.0
===================================

Run 045 was made from a clean clone of 2d0c793 beside the lock, with an
empty ``build/`` folder, by::

    make signoff SIGNOFF_FLAGS="-j 8 --release"

It built release 4.0 and the six earlier layouts, ran the whole sign-off of
``signoff/spr_wide.toml`` under the release bars and then the release's
project checks, in 46 minutes. The 4.0 DEF (sha256 f3c4f2ae...), its
netlist, SPEF and abstract are byte for byte those of runs 043 and 044.
Commit 2d0c793 is tagged release-4.0 locally.

1 Sign-off
==========

Sign-off passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 401 s
    PASS  bench        16 of 16 items passed, 403 s
    PASS  lvs          10 of 10 items passed, 534 s
    PASS  drc          3 of 3 items passed, 634 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS spr_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure matched run 044. The release bars leave out the kit's
extra DRC rules at this size (590 rules ran); runs 043 and 044 ran all 862
on the same layout with no marker.

2 Project checks
================

24 of 26 project checks passed, among them the planted fault of the
blanking goal through sign-off's goals on a patched copy (blanking -552
cycles, frame rate 111.54 Hz) and the 1.0 to 3.0 DEFs rebuilt byte for
byte::

    ==== handoff-check-wide FAILED in 204 s
    ==== spare-check-wide FAILED in 7 s
    ==== wide-blanking-fault passed in 112 s
    ==== release-3.0-def passed in 1 s
    failed: handoff-check-wide spare-check-wide
    24 passed, 2 failed

The two failures are those of runs 043 and 044, with the same figures: the
slow ``func`` view's ``scan_out[5]`` output setup 0.049 ns from sign-off's
against 0.04 ns, and 10 of 74 spare islands without an ungated leaf net of
``pclk`` with a free load within 200 um. Both stand in ``signoff/pending``,
so ``make signoff`` exits with 1.

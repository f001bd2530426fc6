.. ===========================================================================
.. 054-release-wide.rst: release run of release 4.0 with the new bench
.. ===========================================================================

=====================================================
Run 054: release run of release 4.0 with the new bench
=====================================================

Run 054 was made from a clean clone of 2f37f93 beside the lock, with an
empty ``build/`` folder, by::

    make signoff SIGNOFF_FLAGS="-j 8 --release"

It built release 4.0 and the six earlier layouts, ran the whole sign-off of
``signoff/spr_wide.toml`` under the release bars and then the release's 26
project checks, in 45 minutes. The 4.0 DEF (sha256 6d10911b...) equals that
of runs 048 to 053. ``make signoff`` exited with 0. Commit 2f37f93 is
tagged release-4.0 locally, in place of db6c8cb (run 050), from which it
differs in the bench's two new tests, the utilisation ceiling of run 051,
the placement guides that the release does not set, and the spare scripts'
banners.

1 Sign-off
==========

Sign-off passed with the lock compared and every recorded figure of run 053
matched::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 207 s
    PASS  bench        16 of 16 items passed, 511 s
    PASS  coverage     3 of 3 items passed, 512 s
    PASS  drc          3 of 3 items passed, 590 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 620 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS spr_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under the release bars sign-off leaves out the kit's extra DRC rules at this
size; runs 049 and 053 ran them on the same DEF with no marker.

2 Project checks
================

All 26 project checks passed::

    ==== power-loads passed in 525 s
    ==== handoff-check-wide passed in 224 s
    ==== spare-check-wide passed in 8 s
    ==== frame-long-mutants-wide passed in 373 s
    ==== release-3.0-def passed in 0 s
    26 passed, 0 failed

3 CI
====

CI (``.ci/run``) on a clean clone of 2f37f93 with an empty HOME, run beside
the project checks of this run, passed 21 steps with 0 failed in 11 minutes.

.. ===========================================================================
.. 015-release.rst: release run of release 1.1
.. ===========================================================================

=====================================
Run 015: release run of release 1.1
=====================================

Release 1.1 is commit 0785541, signed off by run 014. Run 015 is its release
run, made from a clean clone of commit 7fe6fd9, which adds only the record of
run 014 and documents, with::

    make signoff SIGNOFF_FLAGS="-j 8 --release"

The command rebuilt release 1.0, applied the ECO, ran the whole sign-off
command on ``signoff/spr_eco.toml`` with the release bars, and then every
project check on the 1.1 layout and its hand-off views. Sign-off printed::

    PASS  drc          3 of 3 items passed, 903 s
    PASS  goals        5 of 5 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS spr_eco: 30 passed; not applicable: lock, rebuilt, levels,
    faults

All 21 recorded figures matched run 014. The lock was not applicable only
because the clone stands apart from the folder of locked limits. At a release
of over 10,000 cells the command leaves out the kit's extra DRC rules (590
rules ran, against 862 in run 014, which passed them). The project checks
ended with ``9 passed, 0 failed``, and the command exited with 0 after 34
minutes.

The ECO layout is byte for byte that of run 014, and so are the hand-off
abstract, timing views, netlist, SPEF files and stand-alone SDCs. The two
GDS files have the same size and differ only in the date fields of their 220
library and structure records.

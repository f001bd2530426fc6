.. ===========================================================================
.. 037-release-compact.rst: release run of release 3.0
.. ===========================================================================

====================================
Run 037: release run of release 3.0
====================================

Run 037 was made from a clean clone of 2a608ae (tagged release-3.0 locally),
placed beside the lock folder so that the lock is compared, with ``build/``
an empty folder and an empty HOME, by::

    make signoff SIGNOFF_FLAGS="-j 8 --release"

It took 30 minutes and exited with 0.

1 Sign-off
==========

Sign-off printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 506 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS spr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure lies within its tolerance of run 036, and the figures
are equal: setup +0.322 ns, hold +0.063 ns, power 65.188 mW, die area
1,617,294 um2, 61.616 Hz. The release bars leave out the kit's extra DRC
rules at this size; run 036 ran them on the same layout and they passed.
The layout, netlist and SPEF are byte for byte those of run 036, and so are
the abstract and the Liberty views; the GDS differs only in its date stamps.

2 Project checks
================

The release's project checks ended with ``21 passed, 0 failed``, with the
figures of run 036: scan flush through eight chains, gating 96.6%, full load
45.512 mW of cells with half rate 56.6% and idle 6.5%, utilisation 74.5%
against the 75.9% ceiling, IR 0.095%, 138 hand-off items, the spare and pin
checks with their faults, the equivalence proof, 11 of 11 FRAME_LONG mutants,
and the 1.0 to 2.0 DEFs byte for byte.

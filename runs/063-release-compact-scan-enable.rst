.. ===========================================================================
.. 063-release-compact-scan-enable.rst: release 3.0 release run, scan_en in shift
.. ===========================================================================

===============================================================
Run 063: release 3.0 release run with scan_en timed in shift
===============================================================

A clean clone of commit 8abe3c7 beside the lock, with an empty ``build/``,
ran ``make signoff-3.0 SIGNOFF_FLAGS="-j 8 --release"`` in 28 minutes and
exited with 0. The layout is release 3.0's DEF byte for byte.

::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS spr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure matched run 062. The 23 project checks passed; the
FAIL lines of the log are the planted faults of the spare, pin and
scan-enable checks, each failing as it must.

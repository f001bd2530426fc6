.. ===========================================================================
.. 046-signoff-wide-record.rst: recorded sign-off of release 4.0
.. ===========================================================================

===============================================
Run 046: recorded sign-off of release 4.0
===============================================

Run 046 was made from a clean clone of 13ffd63 beside the lock, with an
empty ``build/`` folder, by::

    make signoff SIGNOFF_FLAGS="-j 8 --record"

It repeats run 044 on the tree after the release run, with the planted
blanking fault as a project check instead of a ``[[fault]]`` entry, and took
53 minutes. The 4.0 DEF (sha256 f3c4f2ae...) equals that of runs 043 to 045.

Sign-off passed with the kit's main and extra DRC rules (862 rules, no
marker)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 1136 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spr_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recorded figures are those of run 044 to the last digit, so
``runs/signoff.csv`` is unchanged: setup +0.467 ns, hold +0.059 ns, power
67.631 mW, die 2,211,407 um2, 2,560 pixels, a line period of 1,288 cycles
and 63.04 Hz.

The project checks gave 24 of 26, as in run 045, with the planted blanking
fault failing the blanking goal through sign-off and the 1.0 to 3.0 DEFs
rebuilt byte for byte::

    ==== handoff-check-wide FAILED in 195 s
    ==== spare-check-wide FAILED in 7 s
    failed: handoff-check-wide spare-check-wide
    24 passed, 2 failed

Both failures stand in ``signoff/pending`` with their figures (records 043
and 045), so ``make signoff`` exits with 1.

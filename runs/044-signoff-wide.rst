.. ===========================================================================
.. 044-signoff-wide.rst: sign-off of release 4.0 from a clean clone
.. ===========================================================================

===================================================
Run 044: sign-off of release 4.0 from a clean clone
===================================================

Run 044 was made from a clean clone of b755715 beside the lock, with an
empty ``build/`` folder, by::

    make signoff SIGNOFF_FLAGS="-j 8 --record"

It made the derivative's patched copy of the sources, synthesised it at
7.692 ns, laid release 4.0 out on the mid outline with its views, rebuilt
the release 1.0 to 3.0 layouts, ran the whole sign-off of
``signoff/spr_wide.toml`` and then the release's project checks. It took
53 minutes. The 4.0 DEF (sha256 f3c4f2ae...) equals the working tree's and
the mid trial's (run 040).

1 Sign-off
==========

Every check passed but the planted fault, which sign-off could not run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 454 s
    PASS  power        4 of 4 items passed, 646 s
    PASS  drc          3 of 3 items passed, 1222 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR faults       0 of 1 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL spr_wide (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

The fault's entry named the goals as the check that must catch it, and
sign-off answered ``fails = 'goals' is not a check that can catch a fault``.
The fault of the blanking goal is now a project check,
``make wide-blanking-fault``, which plants the patch in a copy of the
tracked files, runs sign-off's design, bench and goals checks there, and
requires the blanking goal to fail (-552 cycles) while the frame-rate goal
passes (111.54 Hz); its script fails on the unpatched run's report, where the
blanking goal passes. The configuration lists no ``[[fault]]``.

The figures equal those of run 043 and are recorded in ``runs/signoff.csv``
under ``spr_wide``.

=============================  ================  ======================
Figure                         Run 044           Release 3.0 (run 036)
=============================  ================  ======================
Die                            1,881.12 x        1,608.48 x 1,005.48 um
                               1,175.58 um
Die area                       2,211,407 um2     1,617,294 um2
Period                         7.692 ns          7.142 ns
Setup slack                    +0.467 ns         +0.322 ns
Hold slack                     +0.059 ns         +0.063 ns
SRAM read                      +0.511 ns         +0.461 ns
Clock latency (pclk, slow)     1.786 ns          1.712 ns
Port skew                      0.095 ns          0.094 ns
Power (typical corner)         67.63 mW          65.19 mW
IR drop                        0.097%            0.095%
Cell area                      689,372 um2       685,390 um2
Wire length                    2.427 m           2.326 m
Synthesised cells              41,124            41,588
Coverage, lines and branches   100%, 99.1%       100%, 99.1%
Mutants, all and control       30/30, 20/20      30/30, 20/20
=============================  ================  ======================

2 Project checks
================

23 of 25 project checks passed, the same as in run 043; the hand-off check
failed on the slow ``func`` scan output figure (0.049 ns from sign-off
against 0.04 ns) and the spare check on its tap item (10 of 74 islands),
both listed in ``signoff/pending``. The 1.0, 1.1, 1.2, 1.3, 2.0 and 3.0 DEFs
were rebuilt byte for byte, 3.0 against run 036's hash. The blanking fault
check was added after this run.

.. ===========================================================================
.. 053-signoff-wide-record.rst: recorded sign-off of release 4.0 with the new bench
.. ===========================================================================

=============================================================
Run 053: recorded sign-off of release 4.0 with the new bench
=============================================================

Run 053 was made from a clean clone of 41ed7d0 beside the lock, with an
empty ``build/`` folder, by::

    make signoff SIGNOFF_FLAGS="-j 8 --record"

Since run 049 the derivative's bench has two more tests in existing runs
(``errors``: PERIOD saturating at 65,535 after a line of 65,536 cycles;
``edges``: detector thresholds of 1,100 and 2,200), the flow takes placement
guides that the release does not set (run 052), the utilisation ceiling is
72.1% from run 051, and the spare scripts name the releases they serve. The
run built release 4.0 and the six earlier layouts, ran the whole sign-off
of ``signoff/spr_wide.toml`` and then the release's 26 project checks, and
took 57 minutes. The 4.0 DEF (sha256 6d10911b...) equals that of runs 048
to 050. ``make signoff`` exited with 0.

1 Sign-off
==========

Sign-off passed with the kit's main and extra DRC rules (862 rules, no
marker) and the lock::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 349 s
    PASS  bench        16 of 16 items passed, 436 s
    PASS  slack        39 of 39 items passed, 499 s
    PASS  gatesim      24 of 24 items passed, 678 s
    PASS  mutants      2 of 2 items passed, 803 s
    PASS  drc          3 of 3 items passed, 1486 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spr_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 22 recorded figures equal those of run 049, so ``runs/signoff.csv`` is
unchanged. The bench's figures changed as the table gives.

=============================  ================  ================
Figure                         Run 053           Run 049
=============================  ================  ================
Setup slack                    +0.283 ns         +0.283 ns
Hold slack                     +0.045 ns         +0.045 ns
Power (typical corner)         67.404 mW         67.404 mW
Coverage, lines                100% (525)        100% (525)
Coverage, branches             99.5% (217/218)   99.1%
Mutants, all and control       30/30, 20/20      30/30, 20/20
Bench runs, simulation time    12, 22.9 s        12, not recorded
=============================  ================  ================

The one branch left is the saturation of the count since ``in_sol`` at
262,143 cycles (``spr_stream.sv`` line 261), which needs 262,143 cycles
without a line start. The simulation time is sign-off's, with its runs in
parallel beside the other checks (18.0 s in run 044 with the first bench).
Run one after another on an idle machine, the runs took 15.6 s before the
new tests and 18.5 to 19.6 s with them; the ``errors`` run grew from 1.1 to
about 4 s.

2 Project checks
================

All 26 project checks passed::

    ==== power-loads passed in 554 s
    ==== utilisation-wide passed in 2 s
    ==== handoff-check-wide passed in 161 s
    ==== spare-check-wide passed in 7 s
    ==== spare-check-wide-faults passed in 31 s
    ==== frame-long-mutants-wide passed in 341 s
    ==== release-3.0-def passed in 0 s
    26 passed, 0 failed

- Power: full-load cells 42.657 mW against 42.926 mW, half rate 56.8% and
  idle 7.3% of full load, as in run 049.
- Utilisation 67.6% at the floorplan, 69.2% placed and 71.1% final, against
  the ceiling of 72.1%.
- The 1.0, 1.1, 1.2, 1.3, 2.0 and 3.0 DEFs rebuilt byte for byte, 3.0
  against run 036's hash.

``signoff/pending`` holds no row of release 4.0. The layout is that of run
049, whose picture is ``runs/049-layout.png``.

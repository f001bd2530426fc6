.. ===========================================================================
.. 049-signoff-wide-record.rst: recorded sign-off of release 4.0
.. ===========================================================================

===================================================
Run 049: recorded sign-off of release 4.0
===================================================

Run 049 was made from a clean clone of 0fd4c95 beside the lock, with an
empty ``build/`` folder, by::

    make signoff SIGNOFF_FLAGS="-j 8 --record"

It is the first whole sign-off of the layout with the spare clock gates on
the tree (run 048) and of the hand-off views from the OpenRCX extraction
(run 047). It built release 4.0 and the six earlier layouts, ran the whole
sign-off of ``signoff/spr_wide.toml`` and then the release's 26 project
checks, and took 60 minutes. The 4.0 DEF (sha256 6d10911b...) equals that of
run 048. ``make signoff`` exited with 0.

1 Sign-off
==========

Sign-off passed with the kit's main and extra DRC rules (862 rules, no
marker) and the lock::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 505 s
    PASS  power        4 of 4 items passed, 590 s
    PASS  ir           2 of 2 items passed, 694 s
    PASS  mutants      2 of 2 items passed, 714 s
    PASS  drc          3 of 3 items passed, 1363 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spr_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals: two pixels a cycle, 2,560 pixels read back from WIDTH, 8 cycles
of blanking, 63.04 Hz for a 2,560 x 1,600 frame at 130 MHz, and a die of
2,211,407 um2. The recorded figures replace those of run 046 in
``runs/signoff.csv``.

=============================  ================  ================
Figure                         Run 049           Run 046
=============================  ================  ================
Setup slack                    +0.283 ns         +0.467 ns
                               (SRAM read)       (filter)
Hold slack                     +0.045 ns         +0.059 ns
                               (``scan_in[4]``)  (``scan_in[5]``)
SRAM read                      +0.283 ns         +0.511 ns
SRAM inputs                    +0.915 ns         +0.811 ns
Decode                         +0.544 ns         +0.788 ns
Filter                         +0.378 ns         +0.467 ns
Encode                         +0.323 ns         not recorded
Hold into the macros (fast)    +0.146 ns         +0.185 ns
Clock latency (pclk, slow)     1.624 ns          1.786 ns
Port skew (pclk, slow)         0.060 ns          0.095 ns
Power (typical corner)         67.404 mW         67.631 mW
IR drop (VDD)                  0.173%            0.097%
Cell area                      684,370 um2       689,372 um2
Wire length                    2.411 m           2.427 m
Coverage, lines and branches   100%, 99.1%       100%, 99.1%
Mutants, all and control       30/30, 20/20      30/30, 20/20
=============================  ================  ================

The classes are from ``scripts/timing_classes.py`` on sign-off's
``timing/func/slow_1p08V_125C/sta.tsv``. The worst VDD drop moved to a
clock buffer of a gated branch in the west column (``clkbuf_3_3__f__06814_``
at 244, 900 um), 2.08 mV, within the block's 1.0% share.

2 Project checks
================

All 26 project checks passed::

    ==== power-loads passed in 558 s
    ==== handoff-check-wide passed in 181 s
    ==== spare-check-wide passed in 8 s
    ==== spare-check-wide-faults passed in 34 s
    ==== frame-long-mutants-wide passed in 390 s
    ==== release-3.0-def passed in 0 s
    26 passed, 0 failed

- Power (``make power-loads``): full-load cells 42.657 mW against the limit
  of 42.926 mW (0.269 mW left; run 046 left 0.044 mW), half rate 56.8% and
  idle 7.3% of full load. The clock tree takes 7.940 mW at full load
  (8.122 mW in run 046), with 158 gates, 15 of them the spare clock gates
  on the tree, which draw 29 uW together (1.9 uW each, from the power
  table).
- Hand-off: every view within 0.04 ns of sign-off; the slow ``func``
  ``scan_out`` figure is 0.018 ns from it.
- Spares: 74 of 74 islands with a leaf net within 200 um and a free load;
  15 clock gates on the tree, as the rule gives.
- Utilisation 71.1% against the ceiling of 72.3%.
- The 1.0, 1.1, 1.2, 1.3, 2.0 and 3.0 DEFs rebuilt byte for byte, 3.0
  against run 036's hash.

``signoff/pending`` holds no row of release 4.0.

The layout picture is ``runs/049-layout.png``.

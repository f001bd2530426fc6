.. ===========================================================================
.. 061-signoff-lp-scan-enable.rst: release 5.0 sign-off with scan_en in shift
.. ===========================================================================

================================================================
Run 061: release 5.0 sign-off with scan_en timed in shift
================================================================

A clean clone of commit ae91ed8 beside the lock, with an empty ``build/``,
ran ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` in 58 minutes: the
release 5.0 layout and views, the seven earlier layouts, the whole sign-off
run of ``signoff/spr_wide_lp.toml`` and the release's 34 project checks,
with the shift constraints of run 060. The layout is DEF 7683b006, the
layout of run 059 byte for byte (``runs/059-layout.png``), so only the
timing in ``shift``, the hand-off views and the two new project checks
differ. ``make signoff`` exited with 2, as the cell power goal and the
project's power check stay open.

1 Sign-off
==========

::

    PASS  slack        39 of 39 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        7 of 8 items passed
          fail cell_power_mw: 39.541 (at most 39.24) [open: release 5.0's cells draw 39.541 mW ...]
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=64.288 period_ns=7.692 setup_slack_ns=0.24317 hold_slack_ns=0.069992
             timed_endpoints=24435 exceptions=15 excepted_endpoints=9385 max_delays_ns=7 ...
             cell_power_mw=39.541
    SIGNOFF OPEN spr_wide_lp (not signed off): 28 passed; open: goals; not applicable: frozen,
             rebuilt, levels, faults, record

The other checks passed as in run 059: lock, design, size, structure,
equiv, grid, antenna, placement, lvs, crossings, macros, coverage, routing,
parasitics, corners, electrical, bench, power, ir, gatesim, rtl and mutants.
Against run 059 the recorded figures move only in the counts of timed
endpoints (20,142 to 24,435) and excepted endpoints (5,092 to 9,385) and in
the exceptions (16 to 15); setup, hold, power and every other figure are
equal.

2 Project checks
================

33 passed, 1 failed: ``power-loads``, on the full-load limit of 39.24 mW
(39.541 mW), which ``signoff/pending`` lists. The two new checks::

    scan_en tree: 4293 SCE pins through 814 cells (560 sg13g2_buf_1, ...)
    corner             check   paths  missing   worst ns  worst endpoint
    slow_1p08V_125C    setup    4293        0     24.198  u_window.u_window_gate.u_gate/SCE
    slow_1p08V_125C    hold     4293        0      0.702  u_settings.g_weight_set[2].g_weight[2].active[2]$_DFF_PP0_/SCE
    fast_1p32V_m40C    setup    4293        0     26.912  u_regport.u_held_gate.u_gate/SCE
    fast_1p32V_m40C    hold     4293        0      0.326  u_settings.g_weight_set[2].g_weight[2].active[2]$_DFF_PP0_/SCE
    PASS
    ==== scan-enable-timing-fault passed

The hand-off check passed 143 of 143 items, among them ``scan_en`` in the
three shift views::

    shift slow scan enable setup       view   24.208 sign-off   24.198 difference +0.010 (within 0.04)    PASS
    shift fast scan enable hold        view    0.317 sign-off    0.326 difference -0.009 (within 0.04)    PASS

The other project checks gave the figures of run 059: scan flush through
4,150 of 4,150 flip-flops in eight chains, utilisation against the ceiling
of 72.1%, latency LP + 12, 67 spare islands with their taps (farthest
170.2 um), the pin check against release 4.0, the equivalence proof of the
layout netlist, the macro lead check, and the 1.0 to 4.0 DEFs byte for
byte. Power loads::

    full  test=workload   power_mw    64.288  macro_power_mw    24.747  cell_power_mw    39.541
    idle_over_full_pct    6.4  limit   15  ok
    half_over_full_pct   56.7  limit   60  ok
    full_cell_mw    39.541  limit 39.240  FAIL

3 Not run
=========

- The release run (``--release``) of 5.0 was not made: the release bars
  allow nothing open, and the cell power goal is open.

.. ===========================================================================
.. 062-signoff-compact-scan-enable.rst: release 3.0 sign-off, scan_en in shift
.. ===========================================================================

==============================================================
Run 062: release 3.0 sign-off with scan_en timed in shift
==============================================================

In the clean clone of commit ae91ed8 of run 061, beside the lock, ``make
signoff-3.0 SIGNOFF_FLAGS="-j 8 --record"`` signed off release 3.0 with the
shift constraints of run 060, in 31 minutes. The layout is DEF e3e05cb6,
release 3.0's DEF byte for byte (``runs/release-3.0-def.sha256``), so only
the timing in ``shift``, the hand-off views and the two new project checks
differ from run 036. ``make signoff-3.0`` exited with 0.

1 Sign-off
==========

::

    PASS  lock         3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=65.188 period_ns=7.142 setup_slack_ns=0.32189 hold_slack_ns=0.063339
             timed_endpoints=24390 exceptions=15 ...
    SIGNOFF PASS spr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed as well (design, size, structure, equiv, grid,
placement, crossings, macros, parasitics, corners, electrical, bench,
coverage, antenna, routing, sdc, lvs, power, gatesim, ir, mutants, rtl).
Against run 036 the recorded figures move only in the counts of timed
endpoints (20,102 to 24,390) and excepted endpoints (5,084 to 9,372) and in
the exceptions (16 to 15).

2 Project checks
================

23 passed, 0 failed: scan-flush, reset-xcheck, gating-coverage,
power-loads, idle-groups, idle-groups-fault, utilisation, latency,
ir-chip-grid, handoff-check-compact (143 of 143 items), scan-enable-timing,
scan-enable-timing-fault, spare-check-compact, spare-check-compact-faults,
pin-check-compact, pin-check-compact-faults, compact-equivalence,
frame-long-mutants and release-1.0-def to release-2.0-def::

    scan_en tree: 4288 SCE pins through 939 cells (621 sg13g2_buf_1, ...)
    slow_1p08V_125C    setup    4288        0     24.811  g_site[0].u_resample.area[10]$_DFF_P_/SCE
    fast_1p32V_m40C    hold     4288        0      0.151  u_regport.u_request_sync.stage_1$_DFF_PP0_/SCE
    PASS

    full_cell_mw    45.512  limit 46.228  ok

The largest ``scan_en`` difference of the hand-off views from sign-off is
0.033 ns (fast shift setup), within the check's 0.04 ns.

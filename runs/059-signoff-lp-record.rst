.. ===========================================================================
.. 059-signoff-lp-record.rst: release 5.0 sign-off from a clean clone
.. ===========================================================================

===========================================================
Run 059: release 5.0 sign-off from a clean clone (recorded)
===========================================================

A clean clone of commit ae85fb9 beside the lock, with ``build/`` linked to
an empty folder, ran ``make signoff SIGNOFF_FLAGS="-j 8 --record"``: the
workload dump and synthesis of release 5.0, its layout and views, the seven
earlier layouts, the whole sign-off run of ``signoff/spr_wide_lp.toml`` and
the release's 32 project checks. ``make signoff`` exited with 2, as
the cell power goal and the project's power check are open. The layout is
DEF 7683b006: the release settings of run 057 with the macros' idle clock
buffer on the port taken out before detailed routing (run 058). The
recorded figures are the ``spr_wide_lp`` rows of ``runs/signoff.csv``.

1 Sign-off
==========

::

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed      lines 100 %, branches 99.541 % (217 of 218)
    PASS  mutants      2 of 2 items passed      all 30 of 30, control 20 of 20
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  ir           2 of 2 items passed      VDD 0.1115 % (1.34 mV), VSS 0.0596 %
    PASS  lvs          10 of 10 items passed    compared 98843 instances, 50906 nets and 162 ports
    PASS  drc          3 of 3 items passed      ran 862 KLayout rules
          note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist (the kit's)
          note: density was not checked
    OPEN  goals        7 of 8 items passed
          fail cell_power_mw: 39.541 (at most 39.24) [open: release 5.0's cells draw 39.541 mW ...]
    figures: bench_latency_cycles=1300 bench_pixels_per_cycle=2 bench_line_width_pixels=2560
             bench_line_period_cycles=1288 bench_frame_hz=63.04 synth_cells=43521
             die_area_um2=2.2114e+06 core_area_um2=2.1455e+06 cell_area_um2=7.0306e+05
             wire_length_um=2.1958e+06 power_mw=64.288 period_ns=7.692 setup_slack_ns=0.24317
             hold_slack_ns=0.069992 timed_endpoints=20142 exceptions=16 excepted_endpoints=5092
             max_delays_ns=7 workload_blanking_cycles=8 frame_hz_2560x1600_130mhz=63.043
             cell_power_mw=39.541
    SIGNOFF OPEN spr_wide_lp (not signed off): 28 passed; open: goals; not applicable: frozen,
             rebuilt, levels, faults, record

The other sign-off checks passed as well: design, size, structure, equiv,
antenna, crossings, parasitics, corners, grid, placement, constrained, sdc,
rtl, routing, macros, power and gatesim. The worst setup path is the decode
class, ``u_settings.g_decode[6].active[0]`` into
``g_row[1].g_column[1].g_channel[1].u_degamma.step_1[12]`` (+0.243 ns);
the SRAM read has +0.296 ns at sign-off. The worst hold is +0.070 ns at the
fast corner, into the scan input of ``u_settings.g_decode[8].staged[4]``.
The worst paths are drawn in ``runs/059-paths-5.0.png`` (``make
lp-paths-picture LP_PATHS_RUN=...`` on this run; the picture checks that
the run read the same DEF), the layout in ``runs/059-layout.png`` and the
clock trees of 4.0 and 5.0 in ``runs/059-clock-tree.png`` (``make
lp-clock-picture``).

2 Project checks
================

31 passed, 1 failed: ``power-loads``, on the full-load limit of 39.24 mW,
which ``signoff/pending`` lists. Passed: scan-flush-wide,
reset-xcheck-wide, gating-coverage-wide, power-loads-wide-fault,
idle-groups-wide, idle-groups-wide-fault, power-split-wide,
power-split-wide-fault, utilisation-wide, latency-wide, ir-chip-grid,
handoff-check-wide, spare-taps-wide, spare-check-wide,
spare-check-wide-faults, pin-check-lp, pin-check-lp-fault, wide-equivalence,
frame-long-mutants-wide, wide-release-names, wide-release-names-fault,
wide-blanking-fault, macro-lead-wide, macro-lead-wide-fault, and
release-1.0-def to release-4.0-def (the seven earlier DEFs byte for byte).
Each fault case failed on its planted fault as it must; the macro lead
fault, one macro's tap moved to a late leaf, failed on that macro alone
(``u_line0_blue``, lead -1.231 ns).

Power loads (``make power-loads``, typical corner)::

    full  test=workload   power_mw    64.288  macro_power_mw    24.747  cell_power_mw    39.541
    half  test=half_rate  power_mw    37.543  macro_power_mw    15.133  cell_power_mw    22.410
    idle  test=idle       power_mw    13.823  macro_power_mw    11.306  cell_power_mw     2.517
    steady_cell_mw    48.289  full_cell_mw    39.541  steady_over_full_pct  122.1
    idle_over_full_pct    6.4  limit   15  ok
    half_over_full_pct   56.7  limit   60  ok
    full_cell_mw    39.541  limit 39.240  FAIL

Release 4.0 draws 42.657 mW over the full window and 52.072 mW over the
steady windows, so release 5.0 saves 7.3% on both. The split by class, unit,
switched capacitance and clock gate is ``runs/power-split-5.0.txt``, from
this run's full-load power run.

Other figures of the project checks: scan flush through all eight chains
(4,150 of 4,150 flip-flops; 134 spare flip-flops tied off, off the chains);
clock gating 96.6% of 4,150 flip-flops (93.6% with the spares as ungated);
utilisation 72.0% final against the ceiling of 72.1%; latency LP + 12;
IR under the chip grid 0.112% on VDD and 0.060% on VSS against the 1.0%
share; 67 spare islands, each with a
leaf net of ``pclk`` with a free load within 200 um (farthest 170 um), 10
through their spare clock gate on the tree; the pin check against release
4.0 with every pin and strap equal and the antenna figures of 154 pins
listed as new; the hand-off check, 137 of 137 items; the macro lead check,
least margin +0.172 ns over the floor of the setup goal
(``u_line1_blue``).

3 Not run
=========

- The release run (``--release``) was not made: the release bars allow
  nothing open.
- The lever trials' own DRC, LVS, IR and project checks (runs 056 and 057).

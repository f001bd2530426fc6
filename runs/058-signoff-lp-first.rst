.. ===========================================================================
.. 058-signoff-lp-first.rst: first sign-off of release 5.0 from a clean clone
.. ===========================================================================

====================================================================
Run 058: release 5.0, first sign-off from a clean clone (recorded)
====================================================================

A clean clone of commit ad5094a beside the lock, with ``build/`` linked to
an empty folder, ran ``make signoff SIGNOFF_FLAGS="-j 8 --record"``: the
release 5.0 layout and views, the seven earlier layouts, the whole sign-off
run of ``signoff/spr_wide_lp.toml`` and the release's 32 project checks.
``make signoff`` exited with 2. The layout is DEF a8970dba, the settings of
trial ``t12m15`` with gate pins moved behind the port buffers (run 057).
Its record in ``runs/signoff.csv`` was not kept: run 059 replaced the layout.

1 Sign-off
==========

::

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
          note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist (the kit's)
          note: density was not checked
    OPEN  goals        7 of 8 items passed, 0 s
          fail cell_power_mw: 39.575 (at most 39.24) [open: ...]
    figures: ... synth_cells=43521 ... power_mw=64.323 period_ns=7.692 setup_slack_ns=0.26723
             hold_slack_ns=0.065767 timed_endpoints=20142 exceptions=16 ... cell_power_mw=39.575
    SIGNOFF OPEN spr_wide_lp (not signed off): 28 passed; open: goals; not applicable: frozen,
             rebuilt, levels, faults, record

Every other check passed (lock, design, size, structure, equiv, antenna,
crossings, parasitics, corners, grid, placement, clocks, constrained,
exceptions, sdc, rtl, routing, macros, power, coverage, gatesim, ir, lvs,
mutants). The DRC deck ran 862 KLayout rules, the kit's main and extra
rules.

2 Project checks
================

30 passed, 2 failed: ``power-loads`` (full load 39.575 mW against the
39.24 mW limit, pending; idle 6.4%, half rate 56.7%, steady windows
48.326 mW against release 4.0's 52.072 mW) and ``handoff-check-wide``::

    netlist spr_wide.spef  1009 drivers without parasitics, 1 of them on a net
                           (first macro_clock_root_buffer/X), 0 partly without FAIL

The macros' own clock buffer on the ``pclk`` port (``macro_clock_root_buffer``,
drive 16) drove no load: with the later tree of drive 1 and 2, the flow's tap
search hung all six macros from later nets of the tree, and the buffer's
output net had no wire, so the extraction wrote no net for it. The buffer
also drew power on every cycle. Commit ae85fb9 takes it out before detailed
routing when no macro tap took it (run 059). Taking it out in the clock tree
step instead, before repair, left one global-route edge one track over, so
the release gate stopped that build.

The other checks passed: scan flush, four-state reset, clock gating both
ways, the power-loads fault, idle groups and their fault, the power split
and its fault, utilisation, latency, IR under the chip grid, the spare taps
and spare checks with their faults, the pin check against release 4.0 and
its faults, the equivalence proof of the layout netlist, the FRAME_LONG
mutants, the release names and their fault, the planted blanking fault, the
macro lead check and its fault, and the 1.0 to 4.0 DEFs byte for byte.

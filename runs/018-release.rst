.. ===========================================================================
.. 018-release.rst: release run of release 1.2
.. ===========================================================================

=====================================
Run 018: release run of release 1.2
=====================================

Release 1.2 is commit 8f98ee7. Run 017 signed off its layout but failed the
project's hand-off check on the open spare outputs, which 8f98ee7 fixed in the
check. Run 018 is the release run, made from a clean clone of 8f98ee7 with::

    make signoff SIGNOFF_FLAGS="-j 8 --release"

The command rebuilt release 1.0, applied the release 1.1 ECO, added the
spares, ran the whole sign-off command on ``signoff/spr_spares.toml`` with the
release bars, and then every project check on the 1.2 layout and its
hand-off views. Sign-off printed::

    PASS  frozen       8 of 8 items passed, 339 s
          note: clock_tree: frozen.except allows 108 changes
          note: netlist: frozen.except allows 684 changes
    PASS  drc          3 of 3 items passed, 857 s
          note: the kit's extra rules were not run: this is a release of over
          10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
          note: nets_rerouted = 324, with no bound
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS spr_spares: 30 passed; not applicable: lock, rebuilt, levels,
    faults

All 21 recorded figures matched run 017. The lock was not applicable only
because the clone stands apart from the folder of locked limits. The extra
DRC rules, which the release bars leave out at this size, passed in run 017
on the same layout. The project checks ended with ``13 passed, 0 failed``,
and the command exited with 0 after 36 minutes.

The rebuilt release 1.0 and 1.1 DEFs are byte for byte those of runs 013 and
015 (``release-1.0-def``, ``release-1.1-def``), and the release 1.2 DEF is
that of run 017 (sha256 6e36c245...). The hand-off abstract, timing views,
netlist, SPEF files and stand-alone SDCs equal run 017's byte for byte. The
two GDS files have the same size and differ only in the date fields of their
220 library and structure records.

The project checks printed::

    scan_flush: 72 spare flip-flops (spare_*) counted apart, 0 of them in a chain
    scan_flush: 4144 of 4144 flip-flops in 8 chains
    gating_coverage_pct 96.6   (coverage_with_spares_pct 95.0)
    idle_over_full_pct    6.7  limit   15  ok
    half_over_full_pct   56.8  limit   60  ok
    netlist spr.spef  540 drivers without parasitics, 0 of them on a net,
      540 outputs open, 0 partly without  PASS
    spare_check: PASS: 21 items
    lef-unchanged: build/spares/handoff/spr.lef equals build/eco/handoff/spr.lef

The hand-off check passed all 63 items, the largest port difference being
+0.035 ns (slow pixel input setup) against the 0.04 ns tolerance.

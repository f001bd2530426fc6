.. ===========================================================================
.. 022-signoff-1.2.rst: release 1.2 configuration after release 1.3
.. ===========================================================================

=====================================================
Run 022: the release 1.2 sign-off after release 1.3
=====================================================

Release 1.2 must stay buildable and signed off next to release 1.3. Run 022
ran its own configuration on its own database in the working tree at commit
3701c42, with::

    make signoff-1.2 SIGNOFF_FLAGS="-j 8"

Commits made while it ran changed only documents, records and the pending
list, in which the one row is the project's own. ``make final eco spares``
found the 1.0, 1.1 and 1.2 layouts up to date (the working tree had rebuilt
them from scratch earlier in the same session with ``make metal``). Sign-off
printed::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 164 s
          note: clock_tree: frozen.except allows 108 changes
          note: netlist: frozen.except allows 684 changes
    PASS  mutants      2 of 2 items passed, 501 s
          note: survivor 97 (control): .../build/eco/src/rtl/spr_linebuf.sv:69:
          the value after 'pending <= 1'b0;' stuck at 1, in the logic of
          u_linebuf.pending
    PASS  drc          3 of 3 items passed, 1378 s
    PASS  goals        7 of 7 items passed, 0 s
          note: nets_rerouted = 324, with no bound
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS spr_spares: 31 passed; not applicable: rebuilt, levels, faults

All 21 recorded figures matched run 017: setup +0.7136 ns, hold +0.0410 ns,
52.916 mW. The DRC ran with the kit's extra rules. The control mutant
``pending`` never cleared still survives here (19 of 20 control mutants),
because releases 1.0 to 1.2 keep their own bench; the write-order check that
catches it is part of the release 1.3 patch. No figure of release 1.2 moved.

The project checks of release 1.2 ended with ``13 passed, 0 failed``, and the
command took 37 minutes. They gave the figures of run 018: every chain
shifting unchanged, 96.6% of the logic flip-flops gated (95.0% with the tied
spares), idle 6.7% and half rate 56.8% of full-load cell power, IR drop 0.644
and 0.789 mV, the hand-off views within 0.035 ns of sign-off, the spare check
passing (every rerouted net's changes within 2.5 um of an island), and the
1.2 LEF byte for byte that of release 1.1. ``release-1.0-def`` and
``release-1.1-def`` matched runs 013 and 015.

.. ===========================================================================
.. 038-signoff-2.0.rst: release 2.0 signed off again after release 3.0
.. ===========================================================================

==========================================================
Run 038: release 2.0 signed off again after release 3.0
==========================================================

Run 038 ran ``make signoff-2.0`` in the working tree at commit 2a608ae (release
3.0; the later commits change documents only), after
the release 3.0 changes to the shared flow scripts (the spare stage, the
spare plan and check, legal placement, the global-route stage and the
flow's branch of the functional constraints). It took 36 minutes and exited
with 0.

Sign-off of ``signoff/spr_140.toml`` printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS spr_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure matches run 026 (setup +0.332 ns, hold +0.069 ns,
power 65.90 mW), and the 2.0 DEF is the one of run 026 (sha256 3784dc64...).
The grade's project checks ended with ``17 passed, 0 failed``, the pin check
against release 1.3, the spare check with its faults and the 1.0 to 1.3 DEFs
byte for byte among them. So ``make signoff-2.0`` keeps release 2.0 as
released.

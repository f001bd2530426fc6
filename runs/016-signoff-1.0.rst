.. ===========================================================================
.. 016-signoff-1.0.rst: release 1.0 configuration after release 1.1
.. ===========================================================================

=====================================================
Run 016: the release 1.0 sign-off after release 1.1
=====================================================

Release 1.0 must stay buildable and signed off next to release 1.1. Run 016
ran its own configuration on its own database in the working tree at commit
f863de6, with::

    make signoff-1.0 SIGNOFF_FLAGS="-j 8"

``make final`` found the 1.0 layout up to date, and the project check
``release-1.0-def`` found its DEF byte for byte that of run 013. Sign-off
printed::

    PASS  lock         2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2542 s
    PASS  goals        3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS spr: 30 passed; not applicable: frozen, rebuilt, levels,
    faults

All 21 recorded figures matched run 012: setup +0.962 ns, hold +0.061 ns,
44.825 mW. The DRC ran with the kit's extra rules. The project checks ended
with ``9 passed, 0 failed`` after 56 minutes in all. The hand-off check read
that this sign-off used the flow platform's cell Liberty (0.1.3) and, as
``make signoff-1.0`` asks, held the 1.0 views to 0.08 ns: 63 of 63 items
passed. The power loads were those of run 012: 35.910 mW of standard cells
at full load, 20.391 mW at half rate and 2.417 mW idle.

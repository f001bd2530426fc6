.. ===========================================================================
.. 019-signoff-1.1.rst: release 1.1 configuration after release 1.2
.. ===========================================================================

=====================================================
Run 019: the release 1.1 sign-off after release 1.2
=====================================================

Release 1.1 must stay buildable and signed off next to release 1.2. Run 019
ran its own configuration on its own database in the working tree at commit
f77ddcf, with::

    make signoff-1.1 SIGNOFF_FLAGS="-j 8"

``make final eco`` found the 1.0 and 1.1 layouts up to date, and the project
check ``release-1.0-def`` found the 1.0 DEF byte for byte that of run 013;
the 1.1 DEF has the sha256 of run 015's. Sign-off printed::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2730 s
    PASS  goals        5 of 5 items passed, 0 s
          note: cells_removed = 140, with no bound
          note: nets_rerouted = 795, with no bound
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS spr_eco: 31 passed; not applicable: rebuilt, levels, faults

All 21 recorded figures matched run 014: setup +0.722 ns, hold +0.041 ns,
52.912 mW. The DRC ran with the kit's extra rules. The project checks of
release 1.1 ended with ``9 passed, 0 failed``, and the command took 63
minutes. The hand-off check, as changed for release 1.2, passed 63 of 63
items on the 1.1 views, with no driver lacking parasitics. The power loads
were those of run 014: 36.741 mW of standard cells at full load, 20.853 mW
at half rate (56.8%) and 2.463 mW idle (6.7%).

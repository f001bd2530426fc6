.. ===========================================================================
.. 028-signoff-1.3.rst: release 1.3 signed off again after release 2.0
.. ===========================================================================

=======================================================
Run 028: release 1.3 signed off again after release 2.0
=======================================================

Release 2.0 made ``make signoff`` the grade's sign-off and moved release 1.3
to ``make signoff-1.3``. It also changed stage scripts that the 115 MHz
releases share: the macro tap choice, the pin placement, the settings and
the group report. The four 115 MHz DEFs rebuilt byte for byte after each of
those changes and in runs 026 and 027. Run 028 signs release 1.3 off again
through its new target, in the working tree at 2776307 (uncommitted edits to
documents and one comment only)::

    make signoff-1.3

Sign-off printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 399 s
    PASS  drc          3 of 3 items passed, 1568 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS spr_metal: 31 passed; not applicable: rebuilt, levels, faults

Every recorded figure matched run 020. The DRC ran the kit's extra rules.
The project checks of release 1.3 ended with ``18 passed, 1 failed``: the
spare check fails the 200 um rule for free spares exactly as in runs 020, 021
and 023 (63 registers and port cells beyond 200 um of a free clock gate,
worst 261.9 um for the AOI21), which ``signoff/pending`` lists as a row of
the project's own. The command took 54 minutes, and make stopped with an error on that check.

.. ===========================================================================
.. 021-release.rst: release run of release 1.3
.. ===========================================================================

=====================================
Run 021: release run of release 1.3
=====================================

Release 1.3 is commit 052ac5d: the layout and sources of run 020 (commit
801a50f), the project check ``frame-long-mutants`` (commit 2ef9064), a
comment of ``signoff/spr_metal.toml``, and the figures of run 020 in
``runs/signoff.csv``. Run 021 is the release run, made from a clean clone of
052ac5d with::

    make signoff SIGNOFF_FLAGS="-j 8 --release"

The command rebuilt release 1.0, applied the release 1.1 ECO, added the
release 1.2 spares, made the metal-only fix, ran the whole sign-off command
on ``signoff/spr_metal.toml`` with the release bars, reported the fix's paths,
and then ran every project check of release 1.3. Sign-off printed::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 302 s
    PASS  drc          3 of 3 items passed, 593 s
          note: the kit's extra rules were not run: this is a release of over
          10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
          note: nets_rerouted = 30, with no bound
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS spr_metal: 31 passed; not applicable: rebuilt, levels, faults

All 21 recorded figures matched run 020 (setup +0.7125 ns, hold +0.0410 ns,
52.922 mW, 40,755 synthesized cells). The extra DRC rules, which the release
bars leave out at this size, passed in run 020 on the same layout. The
project checks ended with ``18 passed, 1 failed``, and the command exited
with 2 after 41 minutes.

The rebuilt release 1.0, 1.1 and 1.2 DEFs are byte for byte those of runs
013, 015 and 018 (``release-1.0-def``, ``release-1.1-def``,
``release-1.2-def``), and the release 1.3 DEF, netlist and SPEF equal run
020's (DEF sha256 7c1a8a5d...). The hand-off abstract, timing views, netlist,
corner SPEF files and stand-alone SDCs equal run 020's byte for byte; the two
GDS files have the same size.

The project checks gave the figures of run 020 (``runs/020-metal-signoff.rst``
section 3): chain 3 of 600 with all chains shifting unchanged, 96.6% gated,
idle 6.7% and half rate 56.8% of full-load cell power, IR drop 0.644 and
0.789 mV, the hand-off views within 0.032 ns of sign-off on every port, the
LEF byte for byte that of release 1.2, and the mask check with 11 routing
layers changed and no base layer. The two checks added after run 020 passed::

    frame_long_mutants: 11 of 11 mutants caught
    frame_long_mutants: PASS: the bench catches every mutant of the FRAME_LONG logic
    ==== frame-long-mutants passed in 344 s
    FAIL  gate_without_reset       survived: all 12 runs passed
    frame_long_mutants: FAIL: 1 items
    ==== frame-long-mutants-faults passed in 129 s

The failing check is the spare check, with the same five items as in run 020
(``runs/020-metal-signoff.rst`` section 4)::

    FAIL  7  free reach icg  : 35 free, 63 of 4209 registers and port cells beyond 200 um; worst 256.6 um
    FAIL  7  free reach inv  : 70 free, 54 of 4209 registers and port cells beyond 200 um; worst 253.5 um
    FAIL  7  free reach aoi  : 35 free, 70 of 4209 registers and port cells beyond 200 um; worst 261.9 um
    FAIL  7  free reach oai  : 35 free, 55 of 4209 registers and port cells beyond 200 um; worst 256.6 um
    FAIL  7  free reach mux  : 35 free, 63 of 4209 registers and port cells beyond 200 um; worst 256.9 um
    spare_check: FAIL: 5 items

.. ===========================================================================
.. 013-release.rst: release run of release 1.0
.. ===========================================================================

=====================================
Run 013: release run of release 1.0
=====================================

Release 1.0 is commit 09325e1. It holds the closure of this round: the
outline goal in the locked limits, the supplies fed at the chip grid's
TopMetal2 crossings with ``make ir-chip-grid``, the SRAM power from access
counts, every input diode on its pin net, the stand-alone hand-off
constraints, the hand-off check and the completed integration notes. Its
layout scripts equal those of run 012.

The run was made from a clean clone of commit 09325e1 with::

    make signoff SIGNOFF_FLAGS="-j 8 --release"
    make handoff

The first command synthesized the design, built the layout to GDS, ran the
whole sign-off command with the release bars, and then every project check,
of which the hand-off check builds the hand-off folder itself. The second
built the hand-off folder again. Its abstract, timing views, netlist, SPEF
and stand-alone SDCs are byte for byte those that run 012 built.
Sign-off printed::

    PASS  goals        3 of 3 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS spr: 29 passed; not applicable: lock, frozen, rebuilt,
    levels, faults

The lock was not applicable only because the clone stands apart from the
folder of locked limits. All 21 recorded figures matched run 012. At a release
of over 10,000 cells the command leaves out the kit's extra DRC rules, which
ran in run 012. The project checks ended with ``8 passed, 0 failed``, and both
commands exited with 0.

1. Results
==========

The figures equal those of run 012, as the layout is the same.

============================  ============================================
Figure                        Run 013 (09325e1)
============================  ============================================
Setup slack, func and shift   +0.962 ns (register read crossing, 8 ns
                              bound), +1.291 ns on ``pclk`` register paths
Hold slack, fast corner       +0.061 ns
Die area goal                 2,095,443 um2, at most 2,095,444
DRC, LVS, antennas            0 (main rules), pass, 0
Static IR drop, chip grid     VDD 0.633 mV, VSS 0.775 mV (0.065%), share
                              1.0%
Cell power full, half, idle   35.910, 20.391 (56.8%), 2.417 mW (6.7%)
SRAM power by access count    15.575 mW full, 7.845 mW half rate
Hand-off check                58 of 58 items
============================  ============================================

2. Hand-off Views
=================

``make handoff`` wrote the GDS, the abstract, the slow and fast timing views,
the scan-inserted netlist, the nominal and the two corner SPEFs, and the
stand-alone SDC of each mode and corner into ``build/handoff/``. The hand-off
check read that folder, the kit and the RTL's port list in fresh timer
sessions. Some of the lines it printed::

    antenna input diodes    88 of 88 inputs with a gate carry a diode                 PASS
    sign-off layout         126814 netlist instances, 0 differ from the sign-off run  PASS
    pins lef                160 pins, 160 RTL port bits                               PASS
    pins slow lib           160 pins, 160 RTL port bits                               PASS
    pins netlist            160 pins, 160 RTL port bits                               PASS
    side pixel input        51 pins on west in Metal3, planned west in Metal3         PASS
    side scan               18 pins on south in Metal4, planned south in Metal4       PASS
    supply VDD              54 shapes on TopMetal1, planned TopMetal1                 PASS
    supply chip grid        0 shapes on TopMetal2, which the chip grid owns           PASS
    slow pixel input setup  view 3.237 sign-off 3.235 difference +0.002 (within 0.08) PASS
    fast pixel input hold   view 0.059 sign-off 0.100 difference -0.040 (within 0.08) PASS
    slow pclk insertion     view 0.998 to 1.673 sign-off mean 1.460                   PASS
    fast pclk insertion     view 0.390 to 0.669 sign-off mean 0.605                   PASS

3. Not Checked
==============

The kit's extra DRC rules were not run in this release run (they passed in
run 012 on the same layout). Density rules were not run, because the block
carries no metal fill. The SRAMs were checked as the kit's black boxes. The
timing views hold ``func`` only, and were timed in the check's wrapper, not
in a top level with its own clock tree.

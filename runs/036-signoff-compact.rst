.. ===========================================================================
.. 036-signoff-compact.rst: sign-off of release 3.0 from a clean clone
.. ===========================================================================

===================================================
Run 036: sign-off of release 3.0 from a clean clone
===================================================

Run 036 was made from a clean clone of 78a0d0c, with ``build/`` an empty
folder and an empty HOME, by::

    make signoff SIGNOFF_FLAGS="-j 8 --record"

It synthesised the sources with both patches at 7.142 ns, laid release 3.0
out on the two-row outline, rebuilt the release 1.0 to 2.0 layouts, ran the
whole sign-off of ``signoff/spr_compact.toml`` and then the release's project
checks. It took 38 minutes and exited with 0. The 3.0 DEF (sha256
e3e05cb6...) equals the two-row trial's of run 031 and the working tree's.

1 Sign-off
==========

Sign-off printed::

    PASS  equiv        6 of 6 items passed, 61 s
    PASS  slack        39 of 39 items passed, 298 s
    PASS  lvs          10 of 10 items passed, 354 s
    PASS  power        4 of 4 items passed, 356 s
    PASS  clocks       16 of 16 items passed, 482 s
    PASS  ir           2 of 2 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 598 s
    PASS  drc          3 of 3 items passed, 1001 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spr_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The goals are two pixels a cycle, 61.616 Hz for a 1440 x 3120 frame at
140 MHz (at least 60), a die of 1,617,294 um2 (at most 1,676,355) and
sign-off's power of 65.188 mW (at most 65.905). The DRC ran the kit's main
and extra rules (862 rules). The lock was not applicable, because the clone
had no lock folder beside it; ``signoff lock`` passes in the working tree
and in the release run 037. The recorded figures are committed in
``runs/signoff.csv`` under ``spr_compact``.

=============================  ================  ======================
Figure                         Run 036           Release 2.0 (run 026)
=============================  ================  ======================
Die                            1,608.48 x        1,823.52 x 1,149.12 um
                               1,005.48 um
Die area                       1,617,294 um2     2,095,444 um2
Setup slack                    +0.322 ns         +0.332 ns
Hold slack                     +0.063 ns         +0.069 ns
Crossings, bound               +0.859 ns, 7.0    +1.206 ns, 7.0
SRAM read                      +0.461 ns         +0.497 ns
Clock latency (pclk, slow)     1.712 ns          1.864 ns
Port skew                      0.094 ns          0.072 ns
Power (typical corner)         65.19 mW          65.90 mW
IR drop                        0.095%            0.089%
Cell area                      685,390 um2       682,378 um2
Wire length                    2.326 m           2.323 m
Synthesised cells              41,588            41,588
Coverage, lines and branches   100%, 99.1%       100%, 99.1%
Mutants, all and control       30/30, 20/20      30/30, 20/20
=============================  ================  ======================

The worst setup path runs from ``u_window.value_window[165]`` to
``g_site[1].u_sharpen.row_sum_1[1][20]`` (filter). By class at the slow
corner in ``func``: filter +0.322, SRAM read +0.461, decode +0.520, encode
+0.556, crossing +0.859, pixel in +1.037, scan ports +1.066, control +1.201,
SRAM input +1.267, settings +1.320, window +1.378, reset +1.483, pixel out
+1.782 ns; the reset bypass in ``shift`` has +1.413 ns. The worst hold is
+0.063 ns at the fast corner, ``scan_in[3]`` into its chain. Hold into the
macros is +0.101 ns at the fast corner (``u_line1_green`` ``A_DIN[10]``). The
flow's report after the tree gives macro clock leads of 0.83 to 0.87 ns (north
row) and 0.67 to 0.71 ns (south row) at the slow corner, and 0.29 to 0.38 ns
at the fast corner.
``runs/036-paths.png`` draws the worst path of ten classes over the die with
a legend of class, slack, start and end.

2 Project checks
================

The release's project checks ended with ``21 passed, 0 failed``.

=============================  ==============================================
Check                          Result
=============================  ==============================================
scan-flush                     8 chains, 4,145 flip-flops, each shifts 64 or
                               more bits unchanged; 128 spare flip-flops tied
                               off and on no chain
reset-xcheck                   no control output unknown after reset
gating-coverage                96.6% of 4,145 flip-flops behind a gate, 93.8%
                               with the spares counted as ungated
power-loads                    full 45.512 mW of cells (limit 46.228), half
                               rate 56.6%, idle 6.5%; SRAM 18.962 mW
idle-groups                    tree 4.52%, other cells 1.93%, spares 0% of
                               full load at idle; the table without
                               ``spare_00_flop0`` fails
utilisation                    69.8% at the floorplan, 71.9% placed, 74.5%
                               final (ceiling 75.9%)
latency                        LP + 12 (740 cycles at LP 728)
ir-chip-grid                   VDD 0.094%, VSS 0.095% (1.13 mV), within the
                               block's 1.0% at the new feed points
handoff-check-compact          138 items of the views and the abstract
spare-check-compact            41 items; each of the 64 islands removed in
                               turn leaves every kind within 188.2 um and two
                               spare flip-flops within 180.6 um of every
                               target
spare-check-compact-faults     the inverters of ``spare_30``, one flip-flop
                               of ``spare_30`` and an open input each fail
                               their own item
pin-check-compact              160 signal pins at the rule's places in the
                               release 2.0 order, 16 straps a net by the grid
                               rule; antenna figures of 144 pins listed
pin-check-compact-faults       two exchanged pins and a moved strap each fail
                               their own items
compact-equivalence            EQUIVALENT, the layout netlist against the
                               sources with both patches
frame-long-mutants             11 of 11 mutants caught
release-1.0-def to 2.0         the five earlier DEFs byte for byte
=============================  ==============================================

3 Unchecked
===========

Density was not checked, since the block carries no fill. Power leaves out
glitches, and IR drop is static. Sign-off's ``rtl`` proof leaves 527 of
13,432 compare points to random simulation; ``compact-equivalence`` proves
the layout netlist in full.

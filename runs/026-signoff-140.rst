.. ===========================================================================
.. 026-signoff-140.rst: sign-off of release 2.0 from a clean clone
.. ===========================================================================

=================================================
Run 026: sign-off of release 2.0 at 7.142 ns
=================================================

Run 026 was made from a clean clone of 2de8172, with ``build/`` an empty
folder, by::

    make signoff SIGNOFF_FLAGS="-j 8 --record"

It synthesised the sources with both patches at 7.142 ns, laid the grade
out with its spare islands, rebuilt the release 1.0 to 1.3 layouts, ran the
whole sign-off of ``signoff/spr_140.toml`` and then the grade's project
checks. It took 53 minutes and exited with 0. The 2.0 DEF (sha256
3784dc64...) and netlist equal those of the working tree's layout of run 025
section 6, so the pictures ``025-final.png`` and ``025-paths.png`` show this
layout and the worst paths of this run's report.

1 Sign-off
==========

Sign-off printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  electrical   19 of 19 items passed, 324 s
    PASS  slack        39 of 39 items passed, 324 s
    PASS  clocks       16 of 16 items passed, 638 s
    PASS  bench        16 of 16 items passed, 684 s
    PASS  power        4 of 4 items passed, 757 s
    PASS  lvs          10 of 10 items passed, 762 s
    PASS  mutants      2 of 2 items passed, 847 s
    PASS  ir           2 of 2 items passed, 877 s
    PASS  drc          3 of 3 items passed, 1527 s
          note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spr_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals are two pixels a cycle, 61.616 Hz for a 1440 x 3120 frame at
140 MHz (at least 60), and the die area of the 115 MHz part. The DRC ran the
kit's main and extra rules. The recorded figures are committed in
``runs/signoff.csv`` under ``spr_140``.

=============================  ================  ======================
Figure                         Run 026           Release 1.3 (run 020)
=============================  ================  ======================
Period                         7.142 ns          8.695 ns
Setup slack                    +0.332 ns         +0.713 ns
Hold slack                     +0.069 ns         +0.041 ns
Crossings, bound               +1.206 ns, 7.0    +0.713 ns, 8.0
SRAM read                      +0.497 ns         not recorded
Clock latency, skew            1.864, 0.163 ns   1.467 ns
Port skew                      0.072 ns          0.083 ns
Power (typical corner)         65.90 mW          52.92 mW
IR drop                        0.089%            0.066%
Cell area                      682,378 um2       673,511 um2
Wire length                    2.323 m           2.399 m
Synthesised cells              41,588            40,755
Coverage, lines and branches   100%, 99.1%       100%, 99.1%
Mutants, all and control       30/30, 20/20      30/30, 20/20
=============================  ================  ======================

The worst setup path runs from ``u_window.value_window[123]`` to
``g_site[1].u_sharpen.row_sum_1[0][20]`` (filter). At the slow corner every
class keeps at least +0.33 ns: filter +0.332, decode +0.508, encode +0.543,
SRAM read +0.497, crossing +1.206, reset recovery +1.149 ns.

2 Project checks
================

The grade's project checks ended with ``17 passed, 0 failed``.

=========================  ==================================================
Check                      Result
=========================  ==================================================
scan-flush                 8 chains, 4,222 flip-flops (77 spares among them),
                           each shifts 64 or more bits unchanged
reset-xcheck               no control output unknown after reset (3 runs)
gating-coverage            96.6% of the synthesised and 94.9% of the final
                           flip-flops behind a gate
power-loads                full 46.228 mW of cells (limit 49.2), half rate
                           57.8%, idle 9.0%; SRAM 18.962 mW by access count;
                           ``macro_mw`` 1.472 against 1.472 left out
utilisation                53.6% at the floorplan (planned 53.6%), 55.3%
                           placed and 57.1% final (ceiling 57.5%)
latency                    LP + 12 (740 cycles at LP 728) over 8 rows
ir-chip-grid               VDD 0.061%, VSS 0.089%, within the block's 1.0%
handoff-check-140          138 items of the six views and the abstract
spare-check-140            42 items; each of the 77 islands removed in turn
                           leaves every target each kind within 200 um
spare-check-140-faults     the inverters of ``spare_62`` removed fail the
                           removal item (worst 285.2 um); an open input of
                           ``spare_00_nand0`` fails the tie item
pin-check-140              162 of 162 pins equal in name, direction, use,
                           layers, shapes and places; antenna figures of 116
                           pins differ and are listed
pin-check-140-faults       ``in_valid`` moved two tracks fails the check on
                           that pin alone
frame-long-mutants         11 of 11 mutants caught
release-1.0-def to 1.3     the four 115 MHz DEFs byte for byte as recorded
=========================  ==================================================

3 Unchecked
===========

Density was not checked, since the block carries no fill. The antenna
figures of the abstract differ from release 1.3 and are listed, not failed
(``integration.rst`` section 13.6). Power leaves out glitches, and IR drop is
static. Sign-off's ``rtl`` proof leaves 527 of 13,432 compare points to
random simulation; the equivalence checker's proof of the layout netlist
against the sources (``make spr140-equivalence``) was run in the working
tree on the same netlist and gave EQUIVALENT, outside this run.

.. ===========================================================================
.. 043-signoff-wide-first.rst: first whole sign-off of release 4.0
.. ===========================================================================

===================================================
Run 043: first whole sign-off of release 4.0
===================================================

Run 043 was the first whole sign-off of ``signoff/spr_wide.toml``, made in
the working tree at commit 1bf23af on the release layout of the mid outline
(DEF sha256 f3c4f2ae...), by::

    signoff run signoff/spr_wide.toml -j 8 --out build/signoff/wide-try1
    make project-checks-wide SIGNOFF_OUT=build/signoff/wide-try1

The sign-off took 20 minutes and the project checks 21.

1 Sign-off
==========

Every check but ``record`` passed; ``record`` failed because
``runs/signoff.csv`` had no row for ``spr_wide`` yet, and the planted fault
was added to the configuration after the run had started::

    PASS  slack        39 of 39 items passed, 481 s
    PASS  bench        16 of 16 items passed, 540 s
    PASS  power        4 of 4 items passed, 568 s
    PASS  lvs          10 of 10 items passed, 618 s
    PASS  gatesim      24 of 24 items passed, 755 s
    PASS  ir           2 of 2 items passed, 772 s
    PASS  mutants      2 of 2 items passed, 840 s
    PASS  drc          3 of 3 items passed, 1211 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF FAIL spr_wide (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The goals: two pixels a cycle, a line width of 2,560 pixels read back from
WIDTH, 8 cycles of blanking, 63.04 Hz for a 2,560 x 1,600 frame at 130 MHz
and a die of 2,211,407 um2. The DRC ran the kit's main and extra rules (862
rules, no marker). Setup is +0.467 ns (filter), hold +0.059 ns at the fast
corner (``scan_in[5]`` into its chain), the SRAM read +0.511 ns, the IR drop
0.097% and sign-off's power 67.631 mW at the typical corner.

2 Project checks
================

23 of 25 project checks passed::

    ==== handoff-check-wide FAILED in 189 s
    ==== spare-check-wide FAILED in 8 s
    failed: handoff-check-wide spare-check-wide
    23 passed, 2 failed

The hand-off check failed one of its 137 items::

    slow scan output setup   view 1.630 sign-off 1.678 difference -0.049 (within 0.04)  FAIL

The worst port of the group is ``scan_out[5]``, driven by
``u_window.history_1[157]`` in the south-east column about 480 um from its
pin on the south edge. The flow's netlist with the flow's own extraction
gives 1.643 ns, 0.035 ns from sign-off's extraction, and the view's tables
take 0.013 ns more. The check allows 0.021 ns for the two extractions, the
figure measured on release 1.0, so the long wire of this output is beyond
the tolerance. The view is the pessimistic one, and every other port figure
of the twelve view sets is within 0.04 ns.

The spare check failed its tap item (finding RR-14)::

    spare taps 4.0: 84 ungated leaf nets of pclk, 73 below the fanout of 8;
    74 islands, 10 without a leaf net with a free load within 200 um

The islands ``spare_00`` to ``spare_07`` stand in the south corners of the
columns beside the macro rows and ``spare_65`` and ``spare_67`` in the west
column, where only gated registers and port buffers are placed, so no
ungated leaf of the tree comes within 200 um. Every other item of the spare
check passed: each kind and two spare flip-flops within 200 um of every
register, port-logic cell and port buffer, also with any island removed
(worst second flip-flop 177.0 um).

Both misses are listed in ``signoff/pending`` under project keys. The power
loads passed with 0.044 mW to spare::

    idle_over_full_pct    7.5  limit   15  ok
    half_over_full_pct   57.0  limit   60  ok
    full_cell_mw    42.882  limit 42.926  ok
    macro_mw 1.884  left out at full load 1.884  within 2%  ok

3 After the run
===============

While the project checks ran, a comment in ``flow/settings_wide.tcl`` was
corrected, and the checks' own make call rebuilt the release layout from
the floorplan. The rebuilt DEF is byte for byte the one signed off
(f3c4f2ae...).

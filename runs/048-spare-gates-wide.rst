.. ===========================================================================
.. 048-spare-gates-wide.rst: release 4.0 spare clock gates on the tree
.. ===========================================================================

===================================================
Run 048: release 4.0 spare clock gates on the tree
===================================================

Runs 043 to 046 failed the spare check's tap item (finding R-14): 10 of 74
islands had no ungated leaf net of ``pclk`` with a free load within 200 um,
so a fix there could not clock a spare flip-flop without a new clock wire.
This run found where those islands stand, added a rule that brings the tree
to them, and timed and measured the result.

1 Cause
=======

Around each of the ten islands, every register within 200 um is behind a
clock gate, and no clock gate stands within 200 um (counted on the layout of
run 046)::

    island    centre (um)    registers in 200 um   gated   clock gates
    spare_00  (83, 60)              28               28         0
    spare_01  (160, 60)             31               31         0
    spare_02  (1656, 79)           187              187         0
    spare_03  (140, 127)            46               46         0
    spare_04  (1744, 136)          227              227         0
    spare_05  (178, 166)            53               53         0
    spare_06  (1704, 176)          274              274         0
    spare_07  (1656, 204)          243              243         0
    spare_65  (53, 856)             68               68         0
    spare_67  (91, 934)             63               63         0

The ungated tree ends at the clock gates and at the few registers on the
clock net itself; behind a gate the leaves are gated, and a fix tapping one
would tie its register to that gate's enable. The ten islands stand in the
south corners of the columns beside the macro rows and in the west column.

2 Rule
======

An island whose clock gate has no ungated sink of the pixel clock (a clock
gate or a register on the clock port's net, macros and spares aside) within
200 um at placement gets that gate's clock pin on the clock net before the
tree is built (``gate_clock_reach_um`` in ``flow/spares_wide.json``, applied
by ``flow/spares_place.tcl``). The gate's enable and test enable stay tied
low, so its output stays low and its spare flip-flops stay unclocked; the
tree builder then brings a leaf net into the island. Its tie net loses the
clock pin. The rule names 15 islands on the release placement: the ten
above and ``spare_08``, ``spare_13``, ``spare_39``, ``spare_62`` and
``spare_64``, whose nearest ungated sink at placement stood 204 to 241 um
away (in run 046 their taps stood 44 to 199 um away, on leaf wires that
pass near them). The nearest ungated
sink of ``spare_00`` to ``spare_07`` stands up to 512 um away.

The outline trials keep the spare configuration that they were made with
(``flow/trials/spares_wide_trials.json``). The ``mid`` trial was rebuilt
from its stages with it after the change and gave the DEF of runs 040 and
043 to 046 byte for byte (sha256 f3c4f2ae...).

3 Layout and sign-off
=====================

The layout was first built as a trial folder with the rule set (its DEF,
sha256 6d10911b...), then as the release layout with the rule in the spare
configuration: the two DEFs are equal byte for byte. Sign-off's slack and
power checks on it (``--only slack,power``), against run 046::

    figure                      run 046            run 048
    setup, slow                 +0.467 (filter)    +0.283 (SRAM read)
    hold, fast                  +0.059 (scan_in)   +0.045 (scan_in[4])
    power (sign-off, typical)   67.631 mW          67.404 mW

The tree is built anew with 15 more sinks and comes out with less latency:
the read registers' mean clock arrival fell by about 0.15 ns while the
macros, already on the earliest nets (the macro taps' own buffer and the
root net), could not move earlier, so the macros lead their read registers
by 1.00 to 1.10 ns at the slow corner instead of 1.17 to 1.21 ns, below the
plan's 1.15 ns. The SRAM read keeps +0.283 ns and is the worst class. The
flow's figure after routing is +0.311 ns. The power fell by 0.227 mW with the
new tree, so the 15 clocked clock gates cost less than the difference
between the two trees; the project checks of run 049 give the cell power.

4 Spare check
=============

``make spare-taps-wide spare-check-wide`` on the new layout::

    PASS  5  ties: 2575 of 2575 tied spare inputs on a tie cell of their own island, 15 clock gates' clock pins on the tree apart
    PASS  6  logic spares: 888, 0 outputs loaded, 0 inputs on a net with other cells, 15 clock gates' clock pins on the tree apart
    PASS  7  gate clocks: 15 of 74 spare clock gates on an ungated net of pclk, 15 by the rule (no ungated sink within 200 um at placement, farthest 511.9 um (spare_00_icg0, spare_01_icg0, spare_02_icg0 ...)), 0 of them off the tree, 0 others on it
    PASS  9  taps: 74 of 74 islands with their named leaf net within 200 um and a free load; fewest free 1 (spare_43), farthest 132.1 um (spare_31)

The gate-clock item recomputes the rule on the placed layout that the plan
was made from, so a gate off the tree where the rule wants it, or on the
tree where it does not, fails. Its fault case moves the first clocked gate's
clock pin back onto its island's tie net (``make
spare-check-wide-faults``, with the four faults of release 3.0)::

    spare_faults_140: spare_00_icg0 CLK moved from clknet_leaf_42_pclk to the tie net spare_00_lo0
    FAIL  7  gate clocks: 14 of 74 spare clock gates on an ungated net of pclk, 15 by the rule (...), 1 of them off the tree (spare_00_icg0), 0 others on it

``runs/048-taps.png`` (``make wide-taps-picture``, by
``scripts/taps_picture.py``) shows the islands over the die: blue where the
island taps a leaf net of the tree's own, orange where its clock gate is on
the tree, with a line to the nearest point of the tap net; the grey points
are the ungated leaf nets, and the macros are light grey.

================================================
Run 006: whole sign-off runs of the routed block
================================================

The whole sign-off command was run on pass B of run 005 (commit 4afba04, the
netlist at SEGMENTS = 8 with the revised stream), with
``signoff run signoff/spr.toml --out build/signoff-full``. It took 47 minutes,
of which 38 went to DRC. The verdict was::

    SIGNOFF FAIL spr (not signed off): 3 passed; failed: equiv, rtl, structure,
    crossings, placement, macros, grid, routing, antenna, lvs, corners,
    parasitics, slack, clocks, electrical, sdc, constrained, exceptions; open:
    bench, coverage, mutants, gatesim, power, ir, drc, goals, record

1. Results
==========

Every check that reads the layout passed all of its own items, except DRC.
The checks listed as failed failed only on their pending row, which still
named a layout that did not exist (``nothing fails under the pending row``).
The main figures are listed below.

========================== =============================================
Figure                     First run
========================== =============================================
Setup slack, func          0.989 slow, 3.363 typical, 3.661 fast (ns)
Setup slack, shift         1.823 slow, 4.393 typical, 5.792 fast (ns)
Hold slack, func           0.293 slow, 0.184 typical, 0.088 fast (ns)
Hold slack, shift          0.293 slow, 0.184 typical, 0.088 fast (ns)
TNS, setup and hold        0 at every mode and corner
Clock latency, skew        1.597 ns, 0.186 ns
Port skew, clock slew      0.069 ns, 69 ps
Router violations          0
Antenna                    pass
Placed cells, cell area    45,307, 652,444 um2
Utilisation                53.2% of 2,125,579 um2 of core
Wire, vias                 2.309 m, 350,221
LVS                        pass (macros as the kit's black boxes)
DRC                        3 markers of NW.b1
========================== =============================================

2. Failing Items
================

DRC found one rule broken along the pin edge of each south macro::

    fail rule/NW.b1: 3 of '5.1.NW.b1 : Min. PWell width between NWell regions
    (different net) is 1.8 um' at (1388.48, 203.32) in spr, (931.84, 203.32)
    in spr, (475.20, 203.32) in spr

Each marker spans the full width of a macro, from y = 202.905 um, where the
macro's N-well ends, to y = 203.730 um, where the N-well of the first row
above it begins. That row is flipped, so its N-well side faces the macro, and
the P-well between them is 0.825 um. The north macros are not affected,
because the row below them has its P-well side towards them.

The open items come from the testbench. Its ``workload`` run fails on the RTL
itself (``WIDTH: 0x04 reads 0x0000, expected 0x05a0``), so ``bench``,
``coverage``, ``mutants``, ``gatesim``, ``goals``, ``power`` and ``ir`` have
no result. ``record`` needs a run with ``--record``.

3. Fix
======

The floorplan now gives up the first row beside a macro's pin edge where that
row's N-well side faces the macro, over the macro and its halos. Only the
three rows above the south macros are affected (``ROW_51`` from 246.88 to
1,616.80 um). The kit's own N-well table (``run_drc.py --table=nwell``)
passed both layouts, before and after the fix, so it could not stand in for
sign-off here, and the whole run was repeated at commit 6fd8650
(``--out build/signoff-full2``, 47 minutes). The testbench had been mended
in the meantime, so power, IR drop and the goals ran too. Its verdict was::

    SIGNOFF FAIL spr (not signed off): 21 passed; failed: power, ir, drc,
    goals; open: bench, coverage, mutants, gatesim, record

The four failed checks pass every item of their own and fail only on the
pending row that still names them. The figures of both runs are compared
below.

========================== ==================== ====================
Figure                     First run (4afba04)  Second run (6fd8650)
========================== ==================== ====================
DRC markers                3 (NW.b1)            0
Router violations          0                    0
Setup slack, func slow     0.989 ns             1.021 ns
Setup slack, shift slow    1.823 ns             1.446 ns
Hold slack, func fast      0.088 ns             0.031 ns
Hold slack, func slow      0.293 ns             0.226 ns
Clock skew                 0.186 ns             0.133 ns
Port skew                  0.069 ns             0.066 ns
Clock slew                 69 ps                56 ps
Placed cells               45,307               46,017
Cell area                  652,444 um2          658,170 um2
Utilisation                53.2%                53.5%
Wire                       2.309 m              2.338 m
Power (workload)           not run              42.9 mW
Static IR drop             not run              0.11% (1.3 mV)
Pixels a cycle, frame rate not run              2.0, 61.68 Hz
========================== ==================== ====================

Hold at the fast corner fell to 0.031 ns. Repair aims at 0.1 ns against the
flow's nominal extraction, which reads 0.037 ns on this layout, so sign-off's
minimum RC costs little more.

4. Open Items
=============

The testbench runs ``resets`` (``reg_ack 0 and reg_rdata 0x0021 during
cfg_rst_n``) and ``vectors`` (``no vector files yet``) fail on the RTL and on
both netlists, which leaves ``bench``, ``coverage``, ``mutants`` and
``gatesim`` open. ``record`` needs a run with ``--record``. The rows of
``power``, ``ir``, ``drc`` and ``goals`` in the pending list can be removed.

5. Not Checked
==============

Density rules were not run, and the macros were checked as the kit's black
boxes. IR drop is static, with every TopMetal1 strap fed over its whole
length. Before the second run, a vectorless probe of the first layout
(``make ir-probe``, typical corner, activity 0.15) had given 51 mW and a worst
drop of 0.68%.

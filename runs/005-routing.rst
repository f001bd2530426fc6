=====================================================
Run 005: clock trees, routing and timing at sign-off
=====================================================

The flow now runs from the placed database to GDS in four more stages: clock
trees and repair at both corners (``6_cts``), global routing with repair and
antenna diodes (``7_groute``), fillers and detailed routing (``8_route``), and
the final views (``9_final``, ``final.def``, ``final.v``, ``final.spef``,
``final.gds``). Two passes are recorded. Pass A ran at commit 0b92ea6 on the
netlist of that time. Pass B ran at commit 4afba04 on the netlist at
SEGMENTS = 8 with the revised stream (45,313 cells without fillers, 4,128
flip-flops), inside the outline of runs 002 to 004, which is now frozen at
1,843.68 x 1,152.90 um of core. From netlist to GDS a pass takes about one
minute on 8 threads.

1. Macro clocks
===============

A first tree with the macros as ordinary sinks clocked them 0.1 to 0.6 ns
ahead of their read registers, and the macros' insertion delay spread the
whole tree::

    [INFO CTS-0901]  Latency 1039.6 - 1713.0 ps, skew 673.4 ps, largest slew at a register 93.3 ps

The clock pins of the six macros are now taken off the tree before it is
built. Each macro then gets its own buffer beside its clock pin, fed from the
ungated net of the tree that brings it closest to 0.4 ns ahead of the mean of
its 32 read registers. The rest of the tree is built for a fanout of 8 and
balanced within about 0.1 ns, and its first buffer is moved to the middle of
the logic band. The figures of pass B are listed below (slow corner,
extracted wires unless marked).

================================ ===================================
Item                             Pass B
================================ ===================================
Clock buffers                    792 on ``pclk``, 13 on ``cfg_clk``
``pclk`` latency at the tree     1.52 to 1.63 ns, skew 112 ps (placed)
``cfg_clk`` latency at the tree  0.82 to 0.84 ns, skew 15 ps (placed)
Macro lead, slow corner          0.398 to 0.469 ns
Macro lead, fast corner          0.173 to 0.194 ns
Port registers from the mean     -0.037 to +0.066 ns (51 on ``pclk``)
Port registers from the mean     -0.012 to +0.003 ns (23 on ``cfg_clk``)
================================ ===================================

2. Hold into the macros
=======================

Before repair, the macro inputs missed hold by up to 0.344 ns at the slow
corner (``u_line1_green.u_macro/A_DIN[2]``). Repair at both corners with a
hold margin of 0.1 ns added 203 buffers. The worst hold slack on the 924
macro input pins is then 0.260 ns at the slow corner and 0.094 ns at the fast
corner.

The final stage first read -0.326 ns there. Its extraction had not been handed
to the timer, which then timed the wires as ideal. The stage now writes the
SPEF and reads it back before any report.

3. Global routing
=================

Capacity held back on Metal2 and Metal3 decides the overflow. The flow runs
the same placed database at each setting below (Metal4, Metal5 and TopMetal1
at 0.15).

=================== =================== ===============================
Metal2, Metal3      Overflow            Tightest area
=================== =================== ===============================
0.65, 0.50          26 tracks, 25 edges 101%, centre of the band
0.45, 0.35          2 tracks, 2 edges   99%
0.40, 0.30          none                97%
=================== =================== ===============================

At 0.40 and 0.30 detailed routing ends with no violation, and the router's
own antenna repair adds 103 jumpers on 101 nets. ``check_antennas`` then
reports no net.

4. Timing
=========

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks were run on pass A
(``signoff run signoff/spr.toml --only slack,electrical,clocks``). Each passes
every item but the pending row that it still carries. Its figures are shown
below (ns).

============ ========= =========
Mode, corner Setup     Hold
============ ========= =========
func, slow   1.077     0.239
func, fast   3.535     0.063
func, typ    3.184     0.134
shift, slow  1.363     0.239
shift, fast  5.528     0.063
shift, typ   4.120     0.134
============ ========= =========

Sign-off measured a clock skew of 0.161 ns, a port skew of 0.040 ns and a
clock slew of 56 ps. No setup or hold path fails, so TNS is 0. The flow's own
extraction of pass B reads 0.779 ns setup at the slow corner and 0.082 ns
hold at the fast corner.

The worst setup paths of pass B by group are listed below. The window group
ends at the window register of cycle 5 (cadence select, edge replication,
red-or-blue select), and the first-stage group at the first registers of the
area filter, the sharpening kernel and the gradient detector.

========== ========== =========================================================
Group      Slack (ns) Worst path
========== ========== =========================================================
window      1.065     ``scan_en`` to ``u_window.green_window[75]`` (SCE)
first       1.047     ``u_window.sharp_weight_row[15]`` to ``u_sharpen.row_sum_1[0][19]``
filters     0.779     ``u_resample.row_sum_1[0][5]`` to ``u_resample.area[0]``
blend       0.846     ``u_sharpen.row_sum_1[0][5]`` to ``u_sharpen.sharp_2[1]``
sram_read   1.198     ``u_line0_green.u_macro/A_DOUT[8]`` to its read register
decode      1.006     ``u_settings.g_decode[6].active[1]`` to ``u_degamma.step_1[12]``
========== ========== =========================================================

5. Not Checked
==============

The group slacks and macro figures of pass B come from the flow's single
nominal extraction, not from sign-off's corners. The whole sign-off run on
pass B is recorded in run 006.

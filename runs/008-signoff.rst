.. ===========================================================================
.. 008-signoff.rst: whole sign-off run at the frozen outline
.. ===========================================================================

===============================================
Run 008: whole sign-off run at the frozen outline
===============================================

The layout of run 007 (frozen RTL of commit 00ea1f4, outline frozen at
commit e552a35) was rebuilt from synthesis on a new build folder and came out
identical to run 007 (setup +0.963 ns and fast hold +0.045 ns in the flow's
own report). The testbench at commit b98fb48 adds the latency figures that
the project's latency script reads. The whole command was then run with
``signoff run signoff/spr.toml -j 8 --record --out build/signoff-final``. It
took 53 minutes, 48 of them in DRC with the kit's main and extra rules. The
verdict was::

    SIGNOFF PASS spr: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

1. Results
==========

Every check passed. The main figures of the run are listed below (ns unless
stated).

============================  ===============================================
Figure                        Run 008
============================  ===============================================
Setup slack, func             1.135 slow, 3.376 typical, 3.676 fast
Setup slack, shift            1.135 slow, 4.038 typical, 5.605 fast
Hold slack, func and shift    0.253 slow, 0.118 typical, 0.048 fast
TNS, setup and hold           0 at every mode and corner
Clock latency, skew           1.591, 0.228 (pclk, slow corner)
Port skew, clock slew         0.071 (limit 0.5), 60 ps (limit 150)
Synthesized cells             40,639 (4,128 flip-flops)
Placed cells, cell area       45,443, 655,924 um2
Utilisation after routing     55.8% of 2,031,377 um2 of core
Wire, vias                    2.315 m, 351,073
Router violations, DRC, LVS   0, 0, pass (SRAMs as the kit's black boxes)
Power, workload               45.16 mW (8.92 mW in the SRAMs)
Static IR drop                0.058% (0.70 mV on VSS)
Coverage                      100% of lines, 99.1% of branches
Mutants                       30 of 30, control 18 of 20 (2 proved equivalent)
Pixels a cycle, frame rate    2.0, 61.68 Hz
Latency                       LP + 12 = 740 cycles at LP = 728
============================  ===============================================

The worst setup path is the register read of the ``cfg_clk`` domain::

    setup/func/slow_1p08V_125C: 1.1346 ns, u_regport.access_address[0]$_DFF_P_/Q
    to u_regport.read_data_held[0]$_DFF_P_/D

The worst hold path is the write data into a north SRAM at the fast corner::

    hold/func/fast_1p32V_m40C: 0.047918 ns, u_linebuf.saved_pair[18]$_DFF_P_/Q
    to u_linebuf.u_line0_red.u_macro/A_DIN[2]

The two surviving mutants are both in control logic, and the command proved
each equivalent to the design. The first drops ``!request`` from the accept
term of the register port, which only reloads the held address and data with
the values that the master must hold during an access. The second keeps the
line buffer's ``pending`` flag set after a write, which only adds a write of
a word past the end of a line that is never read.

2. Project Checks
=================

The project's own checks were run on the same layout with ``make`` and their
targets, and the three power loads with
``scripts/power_loads.py --cores 4``, with an output folder of its own, beside the
sign-off run. Every one passed.

============================  ===============================================
Check                         Result
============================  ===============================================
Scan shift                    8 chains (583 or 584 flip-flops on ``pclk``,
                              44 on ``cfg_clk``), 0 mismatches
Reset four-state simulation   no control output unknown after reset, on the
                              synthesized and the final netlist (3 runs)
Clock gating                  96.6% of 4,128 flip-flops behind 141 gates
Utilisation                   53.0% at the floorplan, 55.8% after routing
Latency                       LP + 12, the same on all 8 rows measured
Power, full load              45.158 mW, 36.239 mW in standard cells
Power, half rate              23.136 mW, 20.547 mW in standard cells (56.7%)
Power, idle                   2.431 mW, 2.429 mW in standard cells (6.7%)
============================  ===============================================

3. Not Checked
==============

Density rules were not run, because the block carries no metal fill. The
SRAMs were checked as the kit's black boxes. IR drop is static, with each
TopMetal1 strap taken as an ideal supply. Power comes from zero-delay
activity, so glitch power is left out. Antenna rules at the block's pins
depend on the top level's wiring, which this run cannot see.

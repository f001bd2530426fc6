.. ===========================================================================
.. 009-signoff.rst: whole sign-off run with input antenna diodes
.. ===========================================================================

==================================================
Run 009: whole sign-off run with input antenna diodes
==================================================

The top level routes to the block's input pins on its own metal, which the
block's antenna repair never sees. Commit c244288 therefore places an antenna
diode (``sg13g2_antennanp``) beside the first gate of each of the 88 input
pins, before repair and legalisation, and the abstract now carries each
diode's diffusion area (``ANTENNADIFFAREA 2.0154`` on ``in_data[0]``, for
example). The RTL and the outline are unchanged.

The run was made from a clean clone of commit 35330ba with
``make signoff SIGNOFF_FLAGS="-j 8 --record"``, which synthesized the design,
built the layout to GDS, ran the whole sign-off command and then every
project check. DRC, with the kit's main and extra rules, was the longest
check at 45 minutes. The verdict was::

    SIGNOFF PASS spr: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record

The lock was not applicable only because the clone stands apart from the
folder of locked limits. The project checks ended with ``6 passed, 0 failed``.

1. Results
==========

The figures of run 008 and run 009 are compared below (ns unless stated).

============================  ==================  ==================
Figure                        Run 008 (b98fb48)   Run 009 (35330ba)
============================  ==================  ==================
Setup slack, func slow        1.135               1.294
Setup slack, shift slow       1.135               1.446
Hold slack, func fast         0.048               0.072
Hold slack, func slow         0.253               0.246
Clock latency, skew (pclk)    1.591, 0.228        1.452, 0.249
Port skew, clock slew         0.071, 60 ps        0.094, 68 ps
Placed cells, cell area       45,443, 655,924     46,085, 659,723
                              um2                 um2
Utilisation after routing     55.8%               56.0%
Global-route overflow         3 tracks            0
Wire, vias                    2.315 m, 351,073    2.343 m, 353,669
Router violations, DRC        0, 0                0, 0
Static IR drop                0.058%              0.063% (0.76 mV)
Power, workload               45.16 mW            44.82 mW
Cell power, full load         36.239 mW           35.901 mW
Cell power, half rate         20.547 mW (56.7%)   20.386 mW (56.8%)
Cell power, idle              2.429 mW (6.7%)     2.416 mW (6.7%)
Clock gating                  96.6%               96.6%
Scan shift, 8 chains          0 mismatches        0 mismatches
Latency                       LP + 12             LP + 12
============================  ==================  ==================

Coverage (100% of lines, 99.1% of branches), mutants (30 of 30, control 18
of 20 with the other 2 proved equivalent), throughput (2.0 pixels a cycle,
61.68 Hz) and the cell count (40,639) are the same in both runs, because the
RTL and the testbench did not change.

The worst setup path is now an SRAM read, and the worst hold path is again
the write data into an SRAM at the fast corner::

    setup/func/slow_1p08V_125C: 1.2935 ns, u_linebuf.u_line0_blue.u_macro/A_DOUT[20]
    to u_linebuf.g_line[0].g_channel[0].word[20]$_DFF_P_/D
    hold/func/fast_1p32V_m40C: 0.071733 ns, u_linebuf.saved_pair[43]$_DFF_P_/Q
    to u_linebuf.u_line1_red.u_macro/A_DIN[11]

2. Not Checked
==============

Density rules were not run, because the block carries no metal fill. The
SRAMs were checked as the kit's black boxes. IR drop is static, with each
TopMetal1 strap taken as an ideal supply. Power comes from zero-delay
activity, so glitch power is left out. The top level's own antenna check on
the pins was not run, since no top level exists here.

.. ===========================================================================
.. 012-signoff.rst: whole sign-off run with every input diode on its pin net
.. ===========================================================================

==================================================================
Run 012: whole sign-off run with every input diode on its pin net
==================================================================

The hand-off check, new in this round, reads each input pin's antenna areas
from the abstract. On the run 009 layout ``cfg_rst_n`` reached a gate with no
diffusion area::

    antenna input diodes     87 of 88 inputs with a gate carry a diode, none on cfg_rst_n   FAIL

The diodes are placed beside each input's first gate after global placement,
but ``repair_design`` at global routing later put a slew buffer
(``load_slew9219``) between the ``cfg_rst_n`` pin and the diode, which then
guarded only the buffer's output. The diodes of ``pclk`` and ``cfg_clk`` had
been moved behind the clock tree's root buffers in the same way. Commit 86b0429
puts each input's diode back onto the pin's own net, beside the pin's first
gate, after the repairs at global routing, and the stage reports the inputs
that still lack one::

    antenna diode of cfg_clk moved back onto the pin net, beside clkbuf_0_cfg_clk
    antenna diode of cfg_rst_n moved back onto the pin net, beside load_slew9219
    antenna diode of pclk moved back onto the pin net, beside clkbuf_0_pclk
    inputs without an antenna diode on the pin net: 0

The run was made from a clean clone of commit 7598284 with
``make signoff SIGNOFF_FLAGS="-j 8 --record"``. It rebuilt synthesis, layout
and GDS, ran the whole sign-off command (DRC with the main and extra rules
took 43 minutes) and then every project check, now eight with the hand-off
check. The verdict was::

    PASS  goals        3 of 3 items passed
    SIGNOFF PASS spr: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record

The project checks ended with ``8 passed, 0 failed``, and the hand-off check
passed all 58 of its items. ``runs/signoff.csv`` holds the figures recorded
by this run.

1. Results
==========

The figures of run 011 and run 012 are compared below (ns unless stated).

==============================  ==================  ==================
Figure                          Run 011 (4983c1a)   Run 012 (7598284)
==============================  ==================  ==================
Setup slack, func and shift     1.294               0.962
Hold slack, fast corner         0.072               0.061
Hold slack, slow corner         0.246               0.245
Clock latency, skew (pclk)      1.452, 0.249        1.460, 0.252
Port skew, clock slew           0.094, 68 ps        0.101, 68 ps
Placed cells, cell area         46,085, 659,723     46,082, 659,707
                                um2                 um2
Wire length, vias               2.343 m, 353,669    2.343 m, 353,777
Router violations, DRC          0, 0                0, 0
Static IR drop, chip grid       0.064% (0.771 mV)   0.065% (0.775 mV)
Cell power full, half, idle     35.901, 20.386,     35.910, 20.391,
                                2.416 mW            2.417 mW
Half rate and idle over full    56.8%, 6.7%         56.8%, 6.7%
SRAM power by access count      15.575 mW           15.575 mW
Input pins with a diode         87 of 88            88 of 88
==============================  ==================  ==================

The worst setup path is now the register read crossing from ``cfg_clk`` to
``pclk``, which is bounded to 8.0 ns by ``set_max_delay``. The worst
register path at the clock period is an SRAM read at +1.291 ns, as before.
The worst hold path is again the write data into an SRAM at the fast corner::

    setup: 0.961748 ns, u_regport.access_address[3]$_DFF_P_/Q
           to u_regport.read_data_held[0]$_DFF_P_/D (8.0 ns bound)
    setup: 1.290745 ns, u_linebuf.u_line0_blue.u_macro/A_DOUT[20]
           to u_linebuf.g_line[0].g_channel[0].word[20]$_DFF_P_/D
    hold/fast: 0.060974 ns, u_stream.pair_data[34]$_DFF_P_/Q
           to u_linebuf.u_line1_green.u_macro/A_DIN[26]

The crossing lost 0.33 ns in the placement and routing that followed the
move of the three diodes, the only change to the layout scripts. It keeps
0.96 ns of its bound.

2. Not Checked
==============

Density rules were not run, because the block carries no metal fill. The
SRAMs were checked as the kit's black boxes. IR drop is static, at the power
engine's figure, which leaves out the 6.7 mW by which it underrates the
SRAMs. Power comes from zero-delay activity, so glitch power is left out.
The hand-off views were timed only in the check's wrapper, not in a top
level with its own clock tree, and not in ``shift``.

.. ===========================================================================
.. integration.rst: notes for the DDI top level
.. ===========================================================================

==============================
Pisgah-SPR Integration Notes
==============================

1 Hand-off Views
================

``spr`` is delivered as one hard macro. ``make handoff`` builds the views
below from a clean checkout into ``build/handoff/``.

============================  ==================================================
View                          Content
============================  ==================================================
``spr.gds``                   layout, Metal1 to TopMetal1, with the six SRAMs
``spr.lef``                   abstract with pins, obstructions and supply straps
``spr_slow.lib``              timing view at slow_1p08V_125C
``spr_fast.lib``              timing view at fast_1p32V_m40C
``spr.v``                     scan-inserted netlist
``spr.spef``                  parasitics of the final layout
``sdc/spr_func.sdc``,         constraints of the two modes, and the functional
``sdc/spr_shift.sdc``,        one without driving cells from which the timing
``sdc/spr_func_views.sdc``    views were written
============================  ==================================================

Power at full, half-rate and idle load is measured by ``make power-loads``
on the final layout, at the typical corner with the activity of the bench's
``workload``, ``half_rate`` and ``idle`` runs. The figures of the signed-off
layout (run 009) are given below.

=========  ==========  ===========  ====================  ===============
Load       Total (mW)  SRAMs (mW)   Standard cells (mW)   Share of full
=========  ==========  ===========  ====================  ===============
Full       44.817      8.915        35.901                100%
Half rate  22.973      2.587        20.386                56.8%
Idle       2.418       0.001        2.416                 6.7%
=========  ==========  ===========  ====================  ===============

Each timing view is written in a session with only its own corner loaded, so
the fast view carries the fast clock-to-output and shows hold at the top.

2 Placement and Supplies
========================

The pins are on the edges named in ``plan.rst`` section 5: pixel input west,
pixel output and strobes east, clocks, resets and register port north, scan
south. The block's supply pins are ``VDD`` and ``VSS`` straps on TopMetal1,
running north-south. The chip grid joins them from TopMetal2, which the block
leaves free. The block's own static drop must stay within its share of the
chip's IR-drop budget, because the drops of the levels add. The figure of the
signed-off layout is given in the README.

Each input pin has an antenna diode beside its first gate, and ``spr.lef``
gives every pin's gate, diffusion and partial metal areas for the top's
antenna check. Outputs are driven by port buffers. A gate of the top level that
an output drives is protected by the top's own antenna repair.

3 Clocks and Resets
===================

``pclk`` (115 MHz) and ``cfg_clk`` (20 MHz) are asynchronous. The block's
inputs and outputs are timed against the mean clock arrival at its port
registers, so the top's ``pclk`` tree must deliver the clock to the macro's
``pclk`` pin with the insertion delay given in the timing view.

Each reset may be asserted at any time, alone or together. After a release,
the first pixel pair and the first register request are taken at the third
rising edge of their clock (``interface.rst`` section 6.1). Only
``pclk_rst_n`` returns the settings to their reset values.

4 Stream and Strobes
====================

The frame-buffer read path must keep the stream contract of ``interface.rst``
section 3.1, in particular the 8 cycles of horizontal blanking and the
vertical blanking of 2 x LP + 12 cycles after the last ``in_sol``. Every pixel
leaves LP + 12 ``pclk`` edges after the edge that sampled it, in every frame,
so the source-driver load strobe can be timed from ``out_eol`` or from the
input line timing.

5 Programming
=============

Settings take effect at the next start of frame. To change a curve or a
weight set that takes several writes, set HOLD, write the set, and clear HOLD.
The frame that starts after HOLD is cleared uses the whole new set. STATUS
reports contract errors of the stream, and WIDTH, PERIOD and HEIGHT report the
measured geometry.

6 Test
======

Scan runs at 20 MHz on both clocks with ``scan_mode`` and ``scan_en`` at 1.
Chains 0 to 6 are clocked by ``pclk`` and chain 7 by ``cfg_clk``, with their
inputs and outputs on ``scan_in[7:0]`` and ``scan_out[7:0]``. The SRAM BIST
pins are tied inactive inside the block and are not brought out.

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
``spr.spef``                  parasitics of the final layout, nominal extraction
``spr_slow.spef``,            the same parasitics at the slow and fast RC
``spr_fast.spef``             corners, capacitance times 1.12 and 0.88
``sdc/spr_func_slow.sdc``,    stand-alone constraints of ``func`` and ``shift``
``sdc/spr_func_fast.sdc``,    at each corner, with every port delay as a
``sdc/spr_shift_slow.sdc``,   plain value and a written reason for each
``sdc/spr_shift_fast.sdc``    exception
``reports/``                  logs, the port slacks of the project constraints
                              and the constraint files the views were written
                              from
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

1.1 Constraints
---------------

The block's own constraints time every port against the mean clock arrival
at the port registers, through a ``-reference_pin`` that sign-off's
``/opt/signoff/sdc.tcl`` picks once the clock tree is built. The hand-off resolves that reference to
plain values, one file for each mode and corner, because the pin exists in the
netlist view but not in the Liberty views, and its latency differs between the
corners (1.45 ns slow and 0.60 ns fast in run 009), so a value that is right at
one corner is wrong at the other.

OpenSTA takes a ``-max`` port delay from the late arrival of the clock at the
reference pin and a ``-min`` delay from the early arrival, both with the
corner's 5% derates, and credits no reconvergence pessimism on such paths.
The stand-alone files therefore add the late arrival to ``-max`` input delays
and the early arrival to ``-min`` input delays, and subtract the same arrivals
from output delays, so the ``-min`` output delays are negative. Each file names
its reference pin and both arrivals. The arrivals of the current layout are
listed below.

=========  ======  ==============  =============
Clock      Corner  Early (ns)      Late (ns)
=========  ======  ==============  =============
pclk       slow    1.380           1.564
cfg_clk    slow    0.747           0.849
pclk       fast    0.542           0.620
cfg_clk    fast    0.299           0.342
=========  ======  ==============  =============

On the netlist view (``spr.v`` with the corner's SPEF) the setup and hold
slack of every port under a stand-alone file equals that under the project's
file within 0.001 ns, in both modes and at both corners. The files are written
by ``flow/handoff_sdc.tcl`` from the final layout, and each exception carries
the reason given in ``constraints/``.

1.2 Timing Views
----------------

Each timing view is written in ``func`` in a session with only its own corner
loaded, so the fast view carries the fast clock-to-output. It is written from
the stand-alone file of its corner without the ``set_driving_cell`` lines,
which name the slow library, and from the parasitics at that corner's RC
extreme, as sign-off times the block. The views' setup and hold arcs already
contain the block's derates, while the clock-to-output arcs take the derates
of the top, which must be the 5% of the stand-alone files to reproduce the
block's figures.

The views hold no ``shift`` timing, so shift is timed by the block's own
sign-off only. The reset inputs are bounded to 8 ns with
``-ignore_clock_latency``, which a view cannot follow because its arcs contain
the clock latency. At the top these inputs therefore show up to one insertion
delay more slack than the block's own sign-off gives (7.09 ns slow for
``cfg_rst_n``).

``make handoff-check`` reads only the hand-off folder, the kit and the RTL's
port list. It compares the pins, their edges and layers and the supplies of
the views with the plan, and the port timing of a wrapper on each view with
the figures of the sign-off run of the same layout, within 0.08 ns. The
derivation of that tolerance is given in ``scripts/handoff_check.py``.
``make signoff`` runs it with the other project checks.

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

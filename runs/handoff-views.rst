.. ===========================================================================
.. handoff-views.rst: hand-off views against sign-off run 009
.. ===========================================================================

===================================================
Hand-off Views against Sign-off Run 009
===================================================

The hand-off views of the run 009 layout (``build/spr/final.*``, the layout
of commit 35330ba) were built with ``make handoff
HANDOFF_DIR=build/handoff-dev`` and compared by ``make handoff-check`` with
the sign-off output of run 009 on the same layout. The whole target took
4.4 minutes: four constraint sessions and two view sessions, then seven timer
sessions of the check, two at a time.

The views and the constraints were first made from ``final.spef``, the flow's
nominal extraction, at both corners. Sign-off extracts the layout again with
the same rules and scales every capacitance to the corner's RC extreme, as
the header of its slow SPEF shows::

    *C_UNIT 1.12 PF

The fast SPEF has 0.88. The slow view therefore carried less wire delay than
sign-off sees, which made its port setup up to 0.075 ns optimistic. The
hand-off now writes ``spr_slow.spef`` and ``spr_fast.spef`` with the same
scaling, and each corner's constraints and view are made from them.

1. Results
==========

The differences between the view and sign-off (view minus sign-off, ns) are
listed below, before and after the fix. A positive setup or hold difference
means that the view is optimistic.

========================  ========  ========  ========  ========
Port group                Slow,     Slow,     Fast,     Fast,
                          nominal   corner    nominal   corner
========================  ========  ========  ========  ========
Pixel input setup         +0.075    +0.010    -0.010    +0.021
Pixel input hold          -0.073    -0.067    -0.044    -0.042
Register input setup      +0.048    -0.020    -0.025    +0.001
Register input hold       -0.050    -0.033    -0.014    -0.020
Scan input setup          -0.013    -0.049    -0.032    -0.015
Scan input hold           -0.073    -0.062    -0.024    -0.030
Pixel output setup        +0.013    -0.015    -0.016    -0.009
Pixel output hold         -0.003    +0.013    +0.014    +0.005
Register output setup     +0.019    -0.027    -0.034    -0.015
Register output hold      -0.009    +0.016    +0.018    +0.008
Scan output setup         +0.067    -0.024    -0.047    -0.014
Scan output hold          -0.028    -0.006    +0.015    +0.003
========================  ========  ========  ========  ========

The mean of the differences fell from 0.039 to 0.029 ns at the slow corner
and from 0.024 to 0.015 ns at the fast corner, and no view is now more than
0.021 ns optimistic. The clock tree paths of the views, with the port driver,
are compared below with sign-off's mean register arrival.

==========  ======  ==============  ==============  ==============
Clock       Corner  Nominal (ns)    Corner (ns)     Sign-off mean
==========  ======  ==============  ==============  ==============
pclk        slow    0.955 to 1.609  0.999 to 1.671  1.452
cfg_clk     slow    0.755 to 0.819  0.778 to 0.846  0.785
pclk        fast    0.410 to 0.695  0.391 to 0.669  0.604
cfg_clk     fast    0.324 to 0.354  0.314 to 0.342  0.323
==========  ======  ==============  ==============  ==============

The ``pclk`` ranges are wide because the tree clocks the SRAMs and the clock
gates ahead of the registers.

On the netlist view every port's slack under the stand-alone constraints
equalled that under the project constraints within 0.000004 ns, in both modes
at both corners. The reference pins' arrivals are given in
``doc/integration.rst`` section 1.1.

2. What Remains
===============

The rest of the difference comes mostly from the cell Liberty. Sign-off reads
the flow platform's copy (revision 0.1.3), while the flow, the views and the
check read the kit's (revision 0.1.4), whose tables and pin capacitance
ranges differ. On the netlist with sign-off's own slow SPEF, the kit's copy
moved the setup and hold slack of ``in_data[0]`` by 0.045 ns (3.990 to 3.945
and 0.451 to 0.405) and the mean ``pclk`` arrival by 0.001 ns. The two
extractions put the mean ``pclk`` arrival 0.021 ns apart at the slow corner,
and a view's tables stand up to 0.013 ns from the netlist they were written
from. The check's tolerance of 0.08 ns is the sum of the three.

The reset inputs differ by design. Their 8 ns bound ignores clock latency,
which the views hold in their arcs, so the views read 0.629 ns (``cfg_rst_n``)
and 1.184 ns (``pclk_rst_n``) more slack at the slow corner. The check holds
that credit to the clock's longest tree path.

The output of ``build/signoff-final`` is that of run 008, on an earlier layout
(40,740 of 126,814 instances differ). The check refuses it, and the figures
above are taken from run 009's own output.

Shift is not timed on the views, which are written in ``func``. The typical
corner has no view. The views were timed only in the check's wrapper, not in
a top level with its own clock tree.

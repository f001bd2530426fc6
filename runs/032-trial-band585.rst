.. ===========================================================================
.. 032-trial-band585.rst: outline trial below the two-row band limit
.. ===========================================================================

===================================================
Run 032: outline trial below the two-row band limit
===================================================

The release 2.0 netlist on a smaller outline, 1,584.48 x 990.36 um
(1,569,206 um2, 74.9% of release 2.0), whose logic band of 585 um is below
the flow's 600 um minimum. The trial lowers the minimum to 580 um for itself
alone (``flow/trials/outline_band585.tcl``), to see whether the read
registers, window and filters still fit and route. Built and timed with the
flow of commit 78a0d0c.

========================================  ==============================
Figure                                    Run 032
========================================  ==============================
Minimum placement density                 0.651 (above the 0.64 target)
Spare islands                             68, 1,360 cells, 21,715 um2
Final utilisation                         76.8%
Global route overflow                     1 edge (Metal2), free tracks
Detailed route markers, antennas          0, 0
Flow after the tree, worst                +0.338 ns
Sign-off setup, slow ``func``             +0.154 ns (filter)
Sign-off setup, slow ``shift``            +0.907 ns (crossing)
Sign-off hold, fast                       +0.042 ns
========================================  ==============================

By class in ``func`` at the slow corner: filter +0.154, SRAM read +0.311,
decode +0.393, encode +0.533, crossing +0.907, scan ports +0.972, reset
+1.460 ns. The global route left one Metal2 edge one track over, which
detailed routing cleared. The congestion map is
``runs/032-congestion.png`` and the layout ``runs/032-band585.png``.

The outline routes and times with less margin, its hold of +0.042 ns is
below the 0.05 ns asked of a trial, and it cannot take the pins
of release 2.0 by the rule of ``plan.rst`` section 14.5. Its west column is
97.1 um long, and the 41 register-port pins that sit within 95.2 um of the
column's east end in release 2.0 would begin at 12.00 um, among
``reg_wdata[15:13]`` at 11.52 to 16.32 um, so the pin order fails (the pin
check fails on an abstract made by the rule). The rule needs a west column
of at least 104 um, a core at least 1,577.6 um wide. The trial's floorplan
placed the pins by the rule regardless, so its timing is that of a layout
whose pin order is wrong. The outline was rejected for the pins, for its
band, its hold margin and its overflow.

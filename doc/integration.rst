.. ===========================================================================
.. integration.rst: notes for the DDI top level
.. ===========================================================================

==============================
Pisgah-SPR Integration Notes
==============================

1 Hand-off Views
================

``spr`` is delivered as one hard macro. Release 1.3 is the current release
(section 12). ``make metal-handoff`` builds its views below from a clean
checkout into ``build/metal/handoff/``. ``make spares-handoff`` still builds
those of release 1.2 into ``build/spares/handoff/``, ``make eco-handoff``
those of release 1.1 into ``build/eco/handoff/``, and ``make handoff`` those of
release 1.0 into ``build/handoff/``. Release 2.0, the 140 MHz grade, is a new
layout whose views ``make spr140-handoff`` builds into ``build/spr140/handoff/``,
with a typical corner and shift views added (section 13).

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

1.1 Constraints
---------------

The block's own constraints time every port against the mean clock arrival
at the port registers, through a ``-reference_pin`` that sign-off's
``/opt/signoff/sdc.tcl`` picks once the clock tree is built. The hand-off resolves that reference to
plain values, one file for each mode and corner, because the pin exists in the
netlist view but not in the Liberty views, and its latency differs between the
corners (section 4), so a value that is right at one corner is wrong at the
other.

OpenSTA takes a ``-max`` port delay from the late arrival of the clock at the
reference pin and a ``-min`` delay from the early arrival, both with the
corner's 5% derates, and credits no reconvergence pessimism on such paths.
The stand-alone files therefore add the late arrival to ``-max`` input delays
and the early arrival to ``-min`` input delays, and subtract the same arrivals
from output delays, so the ``-min`` output delays are negative. Each file names
its reference pin and both arrivals. The arrivals of the layout of run 012
are listed below.

=========  ======  ==============  =============
Clock      Corner  Early (ns)      Late (ns)
=========  ======  ==============  =============
pclk       slow    1.377           1.568
cfg_clk    slow    0.749           0.850
pclk       fast    0.540           0.622
cfg_clk    fast    0.297           0.345
=========  ======  ==============  =============

On the netlist view (``spr.v`` with the corner's SPEF) the setup and hold
slack of every port under a stand-alone file equals that under the project's
file within 0.001 ns, in both modes and at both corners. The files are written
by ``flow/handoff_sdc.tcl`` from the final layout, and each exception carries
the reason given in ``constraints/``. A sentence of a reason that names a
variable of the layout flow is left out, because the handed-off files speak of
the block and its ports only.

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
delay more slack than the block's own sign-off gives (at the slow corner of
run 012, 0.630 ns more on ``cfg_rst_n`` and 1.183 ns more on ``pclk_rst_n``).

The views are written from the kit's cell Liberty (revision 0.1.4). From
release 1.1 the block is signed off on the same library, while release 1.0
was signed off on the flow platform's copy (revision 0.1.3).

The fast view and the block's fast-corner hold figure rest on the SRAM's
view at -55 C, timed against the cells at -40 C, because the kit has no SRAM
view at -40 C. The thinnest hold margin of the block, +0.041 ns at the fast
corner in releases 1.1 to 1.3, is on the SRAM write data, so it depends on
that view's hold constraints. A top that has an SRAM view at -40 C should time
the block's SRAM inputs again with it.

``make handoff-check`` reads only the hand-off folder, the kit, the RTL's port
list and the sign-off run of the same layout. It compares the pins, their
edges and layers and the supplies of the views with the plan, and the port
timing of a wrapper on each view with the figures of the sign-off run, within
0.04 ns. That tolerance is the sum of two parts measured on the run 009
layout, rounded up: the flow's extraction and sign-off's put the mean register
clock arrival 0.021 ns apart, and a view's tables stand up to 0.013 ns from
the netlist they were written from. A sign-off run on the older cell Liberty
moves an input path by up to 0.045 ns more. The check fails on such a run
unless ``--other-liberty`` is given, as ``make signoff-1.0`` does, and then
holds the views to 0.08 ns. It also fails on a stand-alone file that names a
flow variable.
``make signoff`` runs it with the other project checks.

2 Pins
======

Every signal pin is a 0.2 um wide Metal3 or Metal4 shape at the die edge that
its interface faces. Every port delay counts from the mean arrival of its
clock at the block's registers, and the insertion delays of section 4 give
that arrival at each corner. The pins are listed below by interface, with
their positions along the edge measured from the die's south-west corner.

==================  ====================  =====  ============  ======  ========  ===============================
Interface           Ports                 Dir    Side, um      Layer   Clock     Budget (func)
==================  ====================  =====  ============  ======  ========  ===============================
Pixel input         ``in_valid``,         in     west,         Metal3  pclk      input delay 3.5 ns max, 0 min
                    ``in_sol``,                  y 241 to 709
                    ``in_sof``,
                    ``in_data[47:0]``
Pixel output        ``out_valid``,        out    east,         Metal3  pclk      output delay 4.3 ns max, 0 min,
                    ``out_sol``,                 y 638 to 873                    20 fF load
                    ``out_eol``,
                    ``out_sof``,
                    ``out_data[39:0]``
Register requests   ``reg_req``,          in     north,        Metal4  cfg_clk   input delay 22 ns max, 0 min
                    ``reg_write``,               x 11 to 223
                    ``reg_addr[7:0]``,
                    ``reg_wdata[15:0]``
Register replies    ``reg_ack``,          out    north,        Metal4  cfg_clk   output delay 22 ns max, 0 min,
                    ``reg_rdata[15:0]``          x 167 to 225                    10 fF load
Clocks              ``pclk``,             in     north,        Metal4  own       115 MHz and 20 MHz
                    ``cfg_clk``                  x 703, 664
Resets              ``pclk_rst_n``,       in     north,        Metal4  none      8 ns from the pin to the
                    ``cfg_rst_n``                x 669, 667                      synchroniser
Scan control        ``scan_en``,          in     south,        Metal4  both      held at 0
                    ``scan_mode``                x 225, 223
Scan data           ``scan_in[7:0]``,     in,    south,        Metal4  both      3.5 ns in and 4.3 ns out, chains
                    ``scan_out[7:0]``     out    x 11 to 1615                    0 to 6 on pclk and 7 on cfg_clk
==================  ====================  =====  ============  ======  ========  ===============================

In ``shift`` every port has 20 ns of input and output delay on its clock at
20 MHz, with ``scan_mode`` held at 1. ``scan_en`` has its 20 ns on both
clocks in releases 2.0 to 5.0 and is held at 1 in releases 1.0 to 1.3.
``reg_wdata[15:13]``
are not read, because no register has a field above bit 12. The side and
layer of every group, and the pin counts of the abstract, both timing views
and the netlist against the RTL's 160 ports, are checked by
``make handoff-check`` (run 012).

3 Supplies and IR Drop
======================

The block's supply pins are ``VDD`` and ``VSS`` straps on TopMetal1, running
north-south over the whole die height, 18 of each. The block uses no
TopMetal2, which belongs to the chip grid. The straps are listed below in die
coordinates.

=======  =========  ==========  ============  ====================================
Net      Layer      Width (um)  Pitch (um)    Strap centres (um)
=======  =========  ==========  ============  ====================================
``VSS``  TopMetal1  4.0         100.8         x = 40.08, then every 100.8 to 1,753.68
``VDD``  TopMetal1  4.0         100.8         x = 60.08, then every 100.8 to 1,773.68
=======  =========  ==========  ============  ====================================

The block's IR-drop figure assumes the chip grid given below, the kit's stock
TopMetal2 grid, which feeds the straps only where it crosses them
(``plan.rst`` section 6.3). A grid at another offset crosses the straps as
often, and the drop depends little on where the grid enters. On the run 009
layout a grid at twice the pitch raised it by 0.04 mV
(``runs/project-checks-faults.rst``).

=======================  ====================================================
Item                     Value
=======================  ====================================================
Layer and direction      TopMetal2, east-west
Strap width              2.2 um
Pitch                    75.6 um for each net
Offset                   ``VDD`` 13.6 um above the block's south edge, ``VSS``
                         37.8 um above ``VDD``
Feed points              ``VDD`` 288, ``VSS`` 270
=======================  ====================================================

The specification's limit of 3% per rail is shared between the levels,
because their drops add. The block takes 1.0% (12 mV at 1.20 V) and leaves
2.0% (24 mV) to the pads, the chip grid and its TopVia2 cuts onto the straps
(``plan.rst`` section 6.2). The block's worst static drop under that grid at
full load is given below (run 012, sign-off ``ir`` at the typical corner and
``make ir-chip-grid``).

=======  ==========  ===============  ===========
Rail     Worst drop  Share of 1.20 V  Block share
=======  ==========  ===============  ===========
``VDD``  0.633 mV    0.053%           1.0%
``VSS``  0.775 mV    0.065%           1.0%
=======  ==========  ===============  ===========

The drop of run 012 is taken at the power engine's figure, which underrates
the SRAMs by 6.7 mW (section 5). At their access-count power 15% more current
flows in all, which leaves the drop far inside the block's share. From
release 1.1 the sign-off drop is taken at the full load (section 5).

4 Clocks and Resets
===================

``pclk`` (115 MHz) and ``cfg_clk`` (20 MHz) are asynchronous. The block's
inputs and outputs are timed against the mean clock arrival at its
registers. The insertion delay from the clock pin to the register clock pins
and its spread are given below (run 012, 5% derate midway, with the
stand-alone constraints' driver at the pin). The top must balance its own
registers that talk to the block against the mean arrival.

=======  ======  ==============  =========  =========  ==============
Clock    Corner  Registers (ns)  Mean (ns)  Skew (ns)  Port skew (ns)
=======  ======  ==============  =========  =========  ==============
pclk     slow    1.359 to 1.611  1.460      0.252      0.101
pclk     fast    0.554 to 0.674  0.605      0.119      0.050
cfg_clk  slow    0.782 to 0.798  0.789      0.016      0.010
cfg_clk  fast    0.322 to 0.327  0.324      0.005      0.003
=======  ======  ==============  =========  =========  ==============

Port skew is the largest distance of a port register's clock from the mean.
The SRAM clock pins are clocked 0.3 to 0.5 ns ahead of the registers, so the
timing views' clock-tree paths, which include them, reach lower than the
register range.

Each reset may be asserted at any time, alone or together. After a release,
the first pixel pair and the first register request are taken at the third
rising edge of their clock, and a register access that waits for the end of
``pclk_rst_n`` is performed in the cycle that ``pclk`` edge 17 starts
(``interface.rst`` section 6.1). Only ``pclk_rst_n`` returns the settings to
their reset values.

5 Power
=======

Power at full, half-rate and idle load is measured by ``make power-loads`` on
the final layout at the typical corner, with the activity of the bench's
``workload``, ``half_rate`` and ``idle`` runs over the window that each run
prints. The SRAM column is the power from the count of reads and writes, at
the macro's Liberty energy of 36.0 pJ a read and 42.3 pJ a write. The figures of
run 012 are listed below.

=========  ==========  ==========  ==========  ====================
Load       Cells (mW)  SRAMs (mW)  Total (mW)  Cells, share of full
=========  ==========  ==========  ==========  ====================
Full       35.910      15.575      51.485      100%
Half rate  20.391      7.845       28.236      56.8%
Idle       2.417       0.000       2.417       6.7%
=========  ==========  ==========  ==========  ====================

Each macro reads on 39.5% and writes on 19.7% of the cycles at full load, and
on half those shares at half rate. The sign-off power engine gives the SRAMs
8.915 mW at full load and 2.587 mW at half rate, because it weighs the
macro's clock energy for each state of ``A_MEN``, ``A_WEN`` and ``A_REN`` by
the product of the three pins' probabilities, as if they were independent.
Here a read and a write never meet, so that product underrates every access,
and falls with the square of the access rate (``runs/011-signoff.rst``
section 2). The standard-cell figures carry no such error. Glitch power is
left out, since the activity comes from a simulation without cell delays.

From release 1.1 sign-off adds the part that the engine leaves out at full
load, 1.209 mW, to each macro (``plan.rst`` section 6.5), so that its power
and drop carry the full load. ``make power-loads`` takes that constant out of
every load with the engine's SRAM figure, and still gives the SRAMs by access
count as above. Release 1.1 also measures power with the kit's cell Liberty.

6 Stream and Strobes
====================

The frame-buffer read path must keep the stream contract of ``interface.rst``
section 3.1, in particular the 8 cycles of horizontal blanking and the
vertical blanking of 2 x LP + 12 cycles after the last ``in_sol``. Every pixel
leaves LP + 12 ``pclk`` edges after the edge that sampled it, in every frame,
so the source-driver load strobe can be timed from ``out_eol`` or from the
input line timing.

7 Programming
=============

Settings take effect at the next start of frame. To change a curve or a
weight set that takes several writes, set HOLD, write the set, and clear HOLD.
The frame that starts after HOLD is cleared uses the whole new set. STATUS
reports contract errors of the stream, and WIDTH, PERIOD and HEIGHT report the
measured geometry.

From release 1.3, STATUS bit 6 (FRAME_LONG) flags a frame of more than 4,095
lines (``interface.rst`` sections 3.2 and 5.4). It is sticky and cleared by
writing 1, like bits 0 to 5, but it is not a contract error: the frame is
output as before, and HEIGHT of such a frame is not specified. Software that
reads HEIGHT should first check that FRAME_LONG is clear. Releases 1.0 to 1.2
read the bit as 0.

8 Test
======

Scan runs at 20 MHz on both clocks with ``scan_mode`` and ``scan_en`` at 1.
The SRAM BIST pins are tied inactive inside the block and are not brought
out. The chains of release 1.1 are listed below (run 014), with the length
of chain 3 in release 1.3 in brackets. Release 1.1 added
the 16 LOAD_COUNT registers to chain 3, which had 583 flip-flops in release
1.0, so scan patterns must be generated again. Release 1.2 leaves the chains
as they are: its 72 spare flip-flops are on no chain. Release 1.3 puts the
spare flip-flop of STATUS bit 6 on chain 3, between
``u_window.history_2[63]`` and ``u_stream.row_odd`` (place 347 from
``scan_in[3]``), so chain 3 holds 600 flip-flops in release 1.3 and the
patterns must be generated again. Each chain shifts unchanged through its
full length in ``make scan-flush``.

=======  ========  ===========  =================
Chain    Clock     Flip-flops   Ports
=======  ========  ===========  =================
0        pclk      584          ``scan_in[0]``, ``scan_out[0]``
1        pclk      584          ``scan_in[1]``, ``scan_out[1]``
2        pclk      583          ``scan_in[2]``, ``scan_out[2]``
3        pclk      599 (600)    ``scan_in[3]``, ``scan_out[3]``
4        pclk      583          ``scan_in[4]``, ``scan_out[4]``
5        pclk      583          ``scan_in[5]``, ``scan_out[5]``
6        pclk      584          ``scan_in[6]``, ``scan_out[6]``
7        cfg_clk   44           ``scan_in[7]``, ``scan_out[7]``
=======  ========  ===========  =================

9 Layout Data
=============

The GDS carries no metal fill, and the block's density rules were not run. The
top's fill must therefore cover the block's area on every layer, and the
top's density check covers it.

Every input pin that reaches a gate has an antenna diode (``sg13g2_antennanp``)
on the pin's own net, beside the pin's first gate, because the top's wire to
the pin is not seen by the block's antenna repair. ``spr.lef`` gives every
pin's gate, diffusion and partial metal areas, which the top's antenna check
counts. The figures for each kind of pin are listed below (run 012).

===========================  =================  ==================  ====================
Pins                         Gate area (um2)    Diode area (um2)    Metal in the block
===========================  =================  ==================  ====================
Pixel inputs (51)            0.109 to 0.213     2.015               2.1 to 3.5 um2
Register inputs (23)         0.181              2.015               0.1 to 3.4 um2
Clocks (2)                   1.451              2.015               576.2 to 976.9 um2
Resets (2)                   0.181 to 0.213     2.015               41.4 to 41.6 um2
Scan inputs (10)             0.109 to 1.451     2.015               0.1 to 884.5 um2
===========================  =================  ==================  ====================

Outputs are driven by port buffers. A gate of the top that an output drives
is protected by the top's own antenna repair. ``make handoff-check`` fails if
an input that reaches a gate has no diffusion area in the abstract.

10 Release 1.1
==============

Release 1.1 adds the read-only register LOAD_COUNT at address 0x07, which
counts the loads of the active settings (``interface.rst`` sections 5.3 and
5.4). It was made by an ECO on the routed database of release 1.0
(``plan.rst`` section 10) and signed off in run 014. What changes for the top
level is listed below.

=======================  =====================================================
Item                     Change from release 1.0
=======================  =====================================================
Register map             LOAD_COUNT at 0x07, read-only. The address read as 0
                         before.
Pins                     none: names, sides, layers, shapes and order are
                         those of release 1.0, as sign-off's frozen check
                         confirms
Outline and supplies     none
LEF                      none: ``spr.lef`` is byte for byte that of release
                         1.0
GDS                      new file, with the patched cells and wires
Timing views, SDC, SPEF  new files from the 1.1 database, to replace those of
                         release 1.0. Port budgets are unchanged.
Netlist                  new: 16 flip-flops, a clock gate and two leaf
                         buffers added; 281 cells added and 140 removed in all
Scan                     chain 3 holds 599 flip-flops (section 8)
Clock insertion, slow    ``pclk`` mean 1.466 ns (1.460 ns in 1.0),
                         ``cfg_clk`` 0.788 ns
Power, full load         52.9 mW in sign-off, SRAMs at their full load
                         (section 5); standard cells 36.7 mW
Static IR drop           VDD 0.644 mV, VSS 0.788 mV under the chip grid
=======================  =====================================================

Release 1.1 is also signed off on the kit's cell Liberty, which the views are
written from, so ``make handoff-check`` holds the views to 0.04 ns of the
sign-off figures (section 1.2). In run 014 the largest difference was
0.035 ns, on the slow-corner pixel input setup.

11 Release 1.2
==============

Release 1.2 adds spare cells to the database of release 1.1, so that a later
fix can be made in the metal and via layers alone (``plan.rst`` section 11).
The function and register map are those of release 1.1. It was signed off in
run 017. What changes for the top level is listed below.

=======================  =====================================================
Item                     Change from release 1.1
=======================  =====================================================
Function, register map   none
Pins                     none: names, sides, layers, shapes and order are
                         those of release 1.1, as sign-off's frozen check
                         confirms
Outline and supplies     none
LEF                      none: ``spr.lef`` is byte for byte that of release
                         1.1
GDS                      new file, with the spare cells and their tie wires
Timing views, SDC, SPEF  new files from the 1.2 database, to replace those of
                         release 1.1. Port budgets are unchanged.
Netlist                  new: 720 spare and tie cells named ``spare_*``,
                         with outputs unconnected and inputs on their own
                         tie-low cells
Scan                     none: no spare is on a chain (section 8)
Clock insertion, slow    ``pclk`` mean 1.467 ns (1.466 ns in 1.1),
                         ``cfg_clk`` 0.788 ns
Power, full load         52.9 mW in sign-off, as in release 1.1
Static IR drop           VDD 0.644 mV, VSS 0.789 mV under the chip grid
=======================  =====================================================

The 36 islands stand in the standard-cell band between the macro rows, in
four rows (``runs/017-spares.png``). Each holds two scan flip-flops with
reset, a clock gate, two each of NAND2, NOR2 and inverters, one each of
AOI21, OAI21, XOR2 and a 2:1 mux, an eight-drive buffer, five tie-low cells
and a tie-high cell. Every register and every cell of the register port and
the settings lies within 200 um of a whole island. The spares are held in
reset with their clock low, so they draw leakage only and add nothing to the
clock tree or the scan chains.

A metal-only fix of the block removes a spare's tie wires and routes its
pins. It changes the block's GDS, netlist, SPEF and timing views, but not its
abstract, as long as the fix stays below TopMetal1 and off the pins. A spare
flip-flop that a fix uses goes onto a scan chain, which changes that chain's
length in section 8 and the test patterns.

12 Release 1.3
==============

Release 1.3 adds STATUS bit 6, FRAME_LONG, which flags a frame of more than
4,095 lines (``interface.rst`` sections 3.2 and 5.4, and section 7 above). The
fix was made on the database of release 1.2 in the metal and via layers
alone, from eight of its spare cells (``plan.rst`` section 12), so the base
masks of release 1.2 stay valid. It was signed off in run 020. What changes
for the top level is listed below.

=======================  =====================================================
Item                     Change from release 1.2
=======================  =====================================================
Register map             STATUS bit 6 (FRAME_LONG), sticky and cleared by
                         writing 1. It read as 0 before. The other bits and
                         registers are unchanged.
Pins                     none: names, sides, layers, shapes and order are
                         those of release 1.2, as sign-off's frozen check
                         confirms
Outline and supplies     none
LEF                      none: ``spr.lef`` is byte for byte that of release
                         1.2
GDS                      new file. Only Metal1 to TopMetal1 and Via1 to
                         TopVia1 differ from release 1.2 (``make
                         mask-check``); every base layer, from the wells to
                         the contacts, is unchanged
Timing views, SDC, SPEF  new files from the 1.3 database, to replace those of
                         release 1.2. Port budgets are unchanged, and the
                         port timing differs from the sign-off run by at most
                         0.032 ns.
Netlist                  new: the same 46,943 cells with the same names; 8
                         spares (``spare_21_*`` and ``spare_22_oai0``) are
                         wired to the logic, and 30 nets are changed
Scan                     chain 3 holds 600 flip-flops, the spare flip-flop
                         ``spare_21_flop1`` at place 347 (section 8); test
                         patterns must be generated again
Clock insertion, slow    ``pclk`` mean 1.467 ns, ``cfg_clk`` 0.788 ns, as in
                         release 1.2
Power, full load         52.9 mW in sign-off, as in release 1.2; standard
                         cells 36.75 mW
Static IR drop           VDD 0.644 mV, VSS 0.789 mV under the chip grid
=======================  =====================================================

The 496 spares that the fix left free are still tied and unloaded. Around
island ``spare_21``, which gave its clock gate, AOI21, mux and both
inverters, and ``spare_22``, which gave its OAI21, some registers now lie
farther than 200 um from a free spare of those kinds (up to 262 um), so a
later fix near the STATUS registers needs longer wires or another island.

13 Release 2.0
==============

Release 2.0 is a new base-layer layout of the block with ``pclk`` at 140 MHz
(7.142 ns), built from synthesis with the function of release 1.3. It replaces
release 1.3 in the same chip floorplan, so the top must see the same macro at
its edge and a faster part behind it. ``make spr140-handoff`` builds its views
into ``build/spr140/handoff/``.

13.1 Equal and Different
------------------------

What the top sees as equal to release 1.3 is listed below. Each item names
the check or source that holds it.

=======================  =====================================================
Item                     Release 2.0 against release 1.3
=======================  =====================================================
Function, register map   equal: the locked sources with both patches of
                         ``eco/``, as in release 1.3 (sections 7 and 12)
Latency                  equal in cycles, from the same sources: every pixel
                         leaves LP + 12 ``pclk`` edges after the edge that
                         sampled it (section 6)
Outline                  equal: 1,823.52 by 1,149.12 um (``make
                         pin-check-140``)
Abstract pins            must be equal in name, direction, use, layer, shape
                         and position, with only the obstructions free to
                         differ (``make pin-check-140``, section 13.6)
Supplies                 equal: the ``VDD`` and ``VSS`` straps of section 3
                         (``make pin-check-140``)
Port budgets             equal in ns, against the mean clock arrival
                         (``constraints/spr_140_func.sdc`` and
                         ``constraints/spr_140_shift.sdc``)
=======================  =====================================================

What differs is listed below. The top must take every view of release 2.0,
not only the Liberty.

=======================  =====================================================
Item                     Release 2.0 against release 1.3
=======================  =====================================================
Maximum frequency        ``pclk`` 140 MHz (7.142 ns) in place of 115 MHz.
                         ``cfg_clk`` stays at 20 MHz, and shift at 20 MHz.
Constraints              the new period, and the bounds on the clock-domain
                         crossings and resets at 7 ns in place of 8 ns
Liberty                  new views at three corners and in both modes
                         (section 13.2)
Netlist                  new synthesis at 7.142 ns: 47,816 cells and the six
                         SRAMs, fillers not counted, against 46,943, with
                         1,386 spare and tie cells in 77 islands. Scan
                         chains are stitched anew, so test patterns must be
                         generated again.
GDS, SPEF                new layout on every layer
Antenna figures          new: the gate, diffusion and metal areas behind each
                         pin follow the new layout, so the top's antenna
                         check must read the 2.0 abstract
Clock insertion          new figures (section 13.3)
Power                    46.23 mW of standard cells at full load against
                         36.75 mW, 3.3% more energy a pixel, and 18.96 mW
                         of SRAM against 15.58 mW (section 5)
=======================  =====================================================

13.2 Views
----------

The views of release 2.0 are those of section 1 with a typical corner and
three shift views added. Each is made as listed below.

==============================  ==============================================
View                            Made by
==============================  ==============================================
``spr.gds``                     the final layout, streamed by KLayout
``spr.lef``                     the router's abstract writer, in the session
                                of the slow ``func`` view
``spr.v``                       the final layout's netlist, with scan
``spr.spef``                    the flow's nominal extraction of the final
                                layout
``spr_slow.spef``,              ``spr.spef`` with the capacitance unit
``spr_typ.spef``,               scaled by 1.12, 1 and 0.88
``spr_fast.spef``
``sdc/spr_func_slow.sdc``,      ``flow/handoff_sdc.tcl`` on the final layout
``sdc/spr_func_typ.sdc``,       and the corner's SPEF, one session each, from
``sdc/spr_func_fast.sdc``,      ``constraints/spr_140_func.sdc`` and
``sdc/spr_shift_slow.sdc``,     ``constraints/spr_140_shift.sdc``
``sdc/spr_shift_typ.sdc``,
``sdc/spr_shift_fast.sdc``
``spr_slow.lib``,               ``flow/handoff.tcl``, one session each, in
``spr_typ.lib``,                ``func`` with only the corner's libraries
``spr_fast.lib``                loaded
``spr_shift_slow.lib``,         the same in ``shift``, under library names of
``spr_shift_typ.lib``,          their own
``spr_shift_fast.lib``
``reports/``                    logs, the port slacks of the project
                                constraints and the files each view was
                                written from
==============================  ==============================================

Each timing view is written from the stand-alone file of its mode and corner
without the ``set_driving_cell`` lines, which name the slow library, as in
section 1.2. The ``func`` views keep the names of release 1.3, so a top that
reads ``spr_slow.lib`` and ``spr_fast.lib`` takes release 2.0 without a
change of its scripts.

13.3 Typical Corner
-------------------

The typical corner is 1.20 V and 25 C. Its views are timed with the kit's
``sg13g2_stdcell_typ_1p20V_25C.lib`` and the SRAM's
``RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib``, which the kit has at
this corner, so no view of another temperature stands in as at the fast
corner (section 1.2). The parasitics are the nominal extraction unscaled,
because sign-off times its typical corner at the nominal extraction too
(capacitance times 1, against 1.12 at the slow and 0.88 at the fast corner).
The typical views serve the top's typical timing and its power analysis,
which until release 1.3 had the block's own figures alone.

The mean clock arrival at the registers of the signed-off layout (run 026)
is given below at each corner, from sign-off's ``clocks`` check with the 5%
derate midway. ``pclk`` arrives about 0.4 ns later than in release 1.3
(1.467 ns at the slow corner), so the top must balance its registers that
talk to the block against the new figures.

=======  ======  =========
Clock    Corner  Mean (ns)
=======  ======  =========
pclk     slow    1.864
pclk     typ     1.155
pclk     fast    0.749
cfg_clk  slow    0.834
cfg_clk  typ     0.524
cfg_clk  fast    0.343
=======  ======  =========

13.4 Power
----------

Power at 140 MHz is measured as in section 5, on the signed-off layout with
``macro_mw`` at 1.472 mW, the 10.513 pJ a cycle that the engine leaves out
(``plan.rst`` section 6.5) at 140.02 MHz. The figures are listed below.

=========  ==========  ==========  ==========  ====================
Load       Cells (mW)  SRAMs (mW)  Total (mW)  Cells, share of full
=========  ==========  ==========  ==========  ====================
Full       46.228      18.962      65.190      100%
Half rate  26.725      9.551       36.276      57.8%
Idle       4.157       0.000       4.157       9.0%
=========  ==========  ==========  ==========  ====================

The standard cells take 3.3% more energy a pixel than in release 1.3
(36.752 mW at 115 MHz is 44.74 mW at 140 MHz), within the 10% that the
grade allows (49.2 mW). The idle share rises from 6.7% because the 77 spare
flip-flops are clocked, and because the tree of the faster clock is larger.

13.5 Shift Views
----------------

Release 2.0 hands off a timing view of ``shift`` at each corner, because the
top times its scan paths to and from the block in that mode, where
``scan_en`` moves the flip-flops to their scan inputs and holds every clock
gate open, and the reset synchronisers are bypassed. The ``func`` views cannot
stand for that: there
``scan_en`` and ``scan_mode`` are held at 0, so the clock gates and the reset
paths are those of normal operation. A top that runs several modes loads
``spr_shift_*.lib`` in its shift mode and ``spr_*.lib`` in ``func``. The
cell is ``spr`` in every view.

In ``shift`` both clocks run at 20 MHz, every port has 20 ns of input and
output delay on its clock, and ``scan_mode`` is held at 1. ``scan_en`` has its
20 ns on both clocks, so the shift views carry its setup and hold arcs to
``pclk`` and ``cfg_clk``, and the capture cycles between loads are timed at
20 MHz as well. The crossing bounds of 7 ns start at the registers of each
clock, so that they do not take the budget of ``scan_en`` on the other clock.
The ``scan_en`` setup of release 2.0's fast shift view stands 0.046 ns above
the block's sign-off (27.551 against 27.506 ns), because the 2.0 views come
from the flow's own extraction; the other ``scan_en`` arcs of the 2.0 and
3.0 views stand within 0.04 ns.
The reset inputs are bounded to 7 ns with ``-ignore_clock_latency`` in both
modes, which a view cannot follow (section 1.2), so the top sees up to one
insertion delay more slack on them than the block's sign-off gives.

13.6 Checks
-----------

``make handoff-check-140`` checks every view as section 1.2 describes for
release 1.3: both modes at the three corners, the port timing of a wrapper on
each view against the sign-off run of the same layout within 0.04 ns, the
stand-alone files on the netlist view within 0.001 ns, and the pins, sides,
supplies and antenna diodes of the abstract. It reads the sign-off run in
``build/signoff/spr_140`` unless ``SPR140_SIGNOFF_RUN`` names another one of
the same layout.

``make pin-check-140`` compares ``spr.lef`` with the abstract of release 1.3
(``scripts/pin_check.py``). The size, the header, the macro's own statements
and every pin's name, direction, use and port shapes must be equal, and a
line that the script cannot read fails it. The obstructions are not compared.
The antenna figures are compared and listed but do not fail the check,
because they describe the new layout's wiring behind each pin (section 13.1).
``make pin-check-140-faults`` moves ``in_valid`` two tracks north in a copy
of the 2.0 abstract, and the check must fail on that pin alone.

13.7 Check Results
------------------

The checks were run on the signed-off layout by run 026, from a clean clone,
against that run's sign-off (``runs/026-signoff-140.rst``). The results are
listed below.

===============================  ======  =====================================
Check                            Result  Detail
===============================  ======  =====================================
``make pin-check-140``           passed  162 of 162 pins equal in name,
                                         direction, use, layers, shapes and
                                         places; the antenna figures of 116
                                         pins differ and are listed
``make pin-check-140-faults``    passed  the moved ``in_valid`` fails the check
                                         on that pin alone
``make handoff-check-140``       passed  138 items: every view of both modes
                                         at the three corners within 0.04 ns
                                         of sign-off, the six stand-alone
                                         files within 0.000004 ns
===============================  ======  =====================================

The first layout of the grade placed its pins by its own netlist, and the
pin check found 98 signal pins off their release 1.3 places. The grade's
floorplan now places every signal pin from a table written from the release
1.3 DEF (``flow/pins_115.tcl``). On that first layout the ``shift`` views also
stood 0.041 ns (typical) and 0.046 ns (fast) above sign-off on
``scan_out[7]``, whose path from chain 7's last flip-flop ran about 1.4 mm
to the pin; on the signed-off layout the scan outputs stand within 0.026 ns
of sign-off.

14 Release 3.0
==============

Release 3.0 is the 140 MHz block of release 2.0 on a smaller outline. It is a
new base-layer layout of the same netlist, with a new abstract, so the top
must place the 3.0 macro in place of the 2.0 one and take every 3.0 view.
``make compact-handoff`` builds its views into ``build/compact/handoff/``,
with the same names and the same making as section 13.2.

14.1 Equal and Different
------------------------

What the top sees as equal to release 2.0 is listed below. Each item names
the check or source that holds it.

=======================  =====================================================
Item                     Release 3.0 against release 2.0
=======================  =====================================================
Function, register map   equal: the same netlist, synthesised at 7.142 ns from
                         the sources with both patches of ``eco/``
                         (``make compact-equivalence`` proves the layout
                         netlist against those sources)
Latency                  equal: every pixel leaves LP + 12 ``pclk`` edges
                         after the edge that sampled it (bench, ``make
                         latency``)
Pin names and edges      equal: 160 signal pins and two supplies, each on its
                         release 2.0 edge (``make pin-check-compact``)
Pin order                equal along each edge (``make pin-check-compact``)
Pin layers and shapes    equal: Metal4 on the north and south edges and
                         Metal3 on the west and east edges, 0.2 x 0.72 um
Clocks and budgets       equal: ``pclk`` at 7.142 ns, ``cfg_clk`` and shift at
                         20 MHz, the same port budgets in ns and the same
                         constraint files
Timing views             equal in kind and name: Liberty at the slow, typical
                         and fast corners in ``func`` (``spr_slow.lib``) and
                         ``shift`` (``spr_shift_slow.lib``), the cell ``spr``
=======================  =====================================================

What differs is listed below.

=======================  =====================================================
Item                     Release 3.0 against release 2.0
=======================  =====================================================
Size                     1,608.48 x 1,005.48 um (1,617,294 um2) against
                         1,823.52 x 1,149.12 um (2,095,444 um2), 22.8% less
Pin places               moved by the rule of ``plan.rst`` section 14.5:
                         north and south pins keep their offset from the
                         nearer end of their segment (west column, channel or
                         east column), west and east pins scale with the
                         die height; ``pclk`` stands at x = 595.20 um
Supply straps            16 TopMetal1 straps a net, 4 um at a 100.8 um pitch
                         over the full height of 1,005.48 um, the first VSS
                         strap centred 40.08 um and the first VDD strap
                         60.08 um from the die's west edge, against 18 a
                         net; the chip grid's crossings are in
                         ``signoff/spr_compact.sources.toml``
Abstract                 new: size, pin places, straps, obstructions, and the
                         antenna figures of 144 of 162 pins
Netlist, GDS, SPEF       new layout on every layer; 47,833 cells with 1,280
                         spare and tie cells in 64 islands. The scan chains
                         are stitched anew, so test patterns must be
                         generated again; the 128 spare flip-flops are on no
                         chain.
Clock insertion          new figures (section 14.2)
Power                    45.512 mW of standard cells at full load against
                         46.228 mW, idle 6.5% against 9.0% (section 14.3)
=======================  =====================================================

14.2 Clock Insertion
--------------------

The mean clock arrival at the registers of the signed-off layout (run 036)
is given below at each corner, from sign-off's ``clocks`` check with the 5%
derate midway. ``pclk`` arrives about 0.15 ns earlier than in release 2.0
(1.864 ns at the slow corner), so the top must balance its registers that
talk to the block against the new figures.

=======  ======  =========
Clock    Corner  Mean (ns)
=======  ======  =========
pclk     slow    1.712
pclk     typ     1.067
pclk     fast    0.693
cfg_clk  slow    0.795
cfg_clk  typ     0.503
cfg_clk  fast    0.333
=======  ======  =========

14.3 Power
----------

Power is measured as in section 13.4, with ``macro_mw`` at 1.472 mW. The
figures of run 036 are listed below.

=========  ==========  ==========  ==========  ====================
Load       Cells (mW)  SRAMs (mW)  Total (mW)  Cells, share of full
=========  ==========  ==========  ==========  ====================
Full       45.512      18.962      64.474      100%
Half rate  25.771      9.551       35.322      56.6%
Idle       2.937       0.000       2.937       6.5%
=========  ==========  ==========  ==========  ====================

The idle share falls from 9.0% because the spare flip-flops are held
unclocked (``plan.rst`` section 14.8).

14.4 Checks
-----------

``make handoff-check-compact`` checks every 3.0 view as section 13.6
describes for release 2.0, against the sign-off run in
``build/signoff/spr_compact`` unless ``COMPACT_SIGNOFF_RUN`` names another
run of the same layout. ``make pin-check-compact`` compares ``spr.lef`` with
the release 2.0 abstract (``scripts/pin_check_compact.py``): names,
directions, uses, layers, shapes, edges and order equal, every signal pin at
the place that the rule gives, the north and south pins in their segments
with the clocks in channel 1, the west and east pins in the logic band, and
the straps of each supply by the grid rule (count, width, pitch, offset and
full height). Every other statement outside the obstructions must be equal
but the size; antenna figures are listed. ``make pin-check-compact-faults``
exchanges two neighbouring west pins in a copy of the 3.0 abstract, which
must fail on order and places alone, and moves one VDD strap 5 um east, which
must fail on the supply item alone.

14.5 Check Results
------------------

The checks were run on the signed-off layout by run 036, from a clean clone,
against that run's sign-off (``runs/036-signoff-compact.rst``). The results
are listed below.

===============================  ======  =====================================
Check                            Result  Detail
===============================  ======  =====================================
``make pin-check-compact``       passed  160 signal pins at the rule's places
                                         in the release 2.0 order, on their
                                         edges, in their segments or the
                                         band; 16 straps a net by the grid
                                         rule; antenna figures of 144 pins
                                         differ and are listed
``make pin-check-compact-``      passed  two exchanged west pins fail on order
``faults``                               and places, a moved strap on the
                                         supply item
``make handoff-check-compact``   passed  138 items: every view of both modes
                                         at the three corners within 0.04 ns
                                         of sign-off, the stand-alone files
                                         and the abstract
===============================  ======  =====================================

The first clean-clone run (035) failed the hand-off check on 64 tie-high
cells whose nets had no load and so no parasitics in the SPEF; the spare
stage now leaves such an output open (``runs/035-signoff-first.rst``).

15 Release 4.0
==============

Release 4.0 is a derivative of the block for a 2,560 x 1,600 panel, with lines
of up to 2,560 pixels, at a pixel clock of 130 MHz. It is a separate hard
macro with the cell name ``spr_wide``, so that it cannot be mixed up with
``spr`` in one library, and a chip uses one or the other. ``make
wide-handoff`` builds its views into ``build/wide/handoff/``, made as section
13.2 describes, with ``spr_wide`` in place of ``spr`` in every file name.

15.1 Equal and Different
------------------------

What the top sees as equal to release 2.0 is listed below.

=======================  =====================================================
Item                     Release 4.0 against release 2.0
=======================  =====================================================
Port names and widths    equal: 160 signal ports and two supplies
Pin edges and order      equal on every edge (``make pin-check-wide``)
Pin layers and shapes    equal: Metal4 on the north and south edges and
                         Metal3 on the west and east edges, 0.2 x 0.72 um
Register map             equal but the ID value and the width of WIDTH
Latency                  LP + 12 ``pclk`` edges, as before
Port budgets             equal in ns: 3.5 ns in and 4.3 ns out on the pixel
                         ports, 22 ns on the register port, 20 ns in shift
Corners and modes        equal: slow, typical and fast, ``func`` and
                         ``shift``, with the same constraint structure
=======================  =====================================================

What differs is listed below.

=======================  =====================================================
Item                     Release 4.0 against release 2.0
=======================  =====================================================
Cell name                ``spr_wide`` in the netlist, LEF, GDS, SPEF and
                         Liberty (``spr_wide_slow.lib``,
                         ``spr_wide_shift_slow.lib`` and so on)
ID register              0x5357 against 0x5350 (``interface.rst`` section 8)
Line width               2 to 1,280 pairs (4 to 2,560 pixels), WIDTH error
                         above 1,280 pairs; WIDTH reads bits 11:0
Clock                    ``pclk`` at 130 MHz (7.692 ns) against 140 MHz;
                         a 2,560 x 1,600 frame at the shortest blanking runs
                         at 63.0 Hz
Size                     1,881.12 x 1,175.58 um (2,211,407 um2) against
                         1,823.52 x 1,149.12 um, with six 1024x32 macros
Pin places               moved by the rule of ``plan.rst`` section 15.6;
                         ``pclk`` stands at x = 731.52 um on the north edge
Supply straps            19 VSS and 18 VDD TopMetal1 straps, 4 um at a
                         100.8 um pitch over the full height of 1,175.58 um;
                         the chip grid's crossings are in
                         ``signoff/spr_wide.sources.toml``
Abstract                 new: size, pin places, straps, obstructions and the
                         antenna figures of 148 of 162 pins
Netlist, GDS, SPEF       new layout; 47,462 cells with 1,480 spare and tie
                         cells in 74 islands; the scan chains are stitched
                         anew, so test patterns must be generated again;
                         the SPEF is OpenRCX's extraction of the final DEF,
                         the one that sign-off times (section 15.4)
Clock insertion          new figures (section 15.2)
Power                    42.657 mW of standard cells at full load and
                         24.747 mW in the macros (section 15.3)
=======================  =====================================================

15.2 Clock Insertion
--------------------

The mean clock arrival at the registers of the signed-off layout is given
below at each corner, from sign-off's ``clocks`` check with the 5% derate
midway (run 049). The six macros are clocked from a buffer of their own on
the ``pclk`` port and from the root net, 1.00 to 1.10 ns ahead of their read
registers at the slow corner, so the port's load is two buffers.

=======  ======  =========
Clock    Corner  Mean (ns)
=======  ======  =========
pclk     slow    1.624
pclk     typ     1.019
pclk     fast    0.671
cfg_clk  slow    0.743
cfg_clk  typ     0.464
cfg_clk  fast    0.305
=======  ======  =========

15.3 Power
----------

Power is measured as in section 13.4, with ``macro_mw`` at 1.884 mW for the
1024x32 macro (``plan.rst`` section 15.7). The figures of run 049 are listed
below; the SRAM column is counted from the reads and writes of each run.

=========  ==========  ==========  ==========  ====================
Load       Cells (mW)  SRAMs (mW)  Total (mW)  Cells, share of full
=========  ==========  ==========  ==========  ====================
Full       42.657      24.073      66.730      100%
Half rate  24.248      12.087      36.335      56.8%
Idle       3.093       0.000       3.093       7.3%
=========  ==========  ==========  ==========  ====================

Sign-off's own power figure at full load is 67.404 mW. The cell limit is
release 2.0's 46.228 mW at 130 MHz, 42.926 mW, and the layout keeps
0.269 mW of it. Fifteen spare clock gates have their clock pin on the tree
(``plan.rst`` section 15.13) and draw 29 uW of it; their outputs stay low.

15.4 Checks
-----------

``make handoff-check-wide`` checks every 4.0 view as section 13.6 describes,
against the sign-off run in ``build/signoff/spr_wide``. ``make
pin-check-wide`` compares ``spr_wide.lef`` with the release 2.0 abstract by
the rules of section 14.4, with the west and east pins facing the columns
beside the macro rows instead of the band. Its fault case exchanges two west
pins and moves one VDD strap.

The views and stand-alone constraints of release 4.0 are made from an
extraction of the final DEF by OpenRCX in OpenROAD, with the kit's rules
and the technology LEF's cut resistances (``flow/extract.tcl``), whose SPEF
equals sign-off's net for net. The flow's own extraction keeps the
platform's via resistances, a tenth of the LEF's, and the layout tool's own
engine; views written from it put ``scan_out[5]`` 0.049 ns from sign-off at
the slow corner, against the check's 0.04 ns (runs 043 to 047). OpenRCX
writes no net for an input port that reaches no cell (``reg_wdata[13]`` to
``reg_wdata[15]``, which no register takes), and the hand-off check lets
such ports lack parasitics.

On run 049 the pin check passed (160 signal pins at the rule's places in the
release 2.0 order, 19 VSS and 18 VDD straps by the grid rule), and the
hand-off check passed every item; the slow ``func`` scan output figure is
0.018 ns from sign-off's.

16 Release 5.0
==============

Release 5.0 is a new base-layer layout of ``spr_wide`` (release 4.0) whose
standard cells draw less power at full load, on the same outline and pins.
The cell name stays ``spr_wide``, and the function, the ID value (0x5357),
the latency, the ports, the register map, the clocks, corners, port budgets
and the power grid are those of release 4.0. The top swaps the GDS,
netlist, SPEF and Liberty, and keeps the release 4.0 abstract. ``make
lp-handoff`` builds the views into ``build/lp/handoff/``, made as section 15
describes. Section 16 of ``plan.rst`` gives the levers and the trials.

16.1 Equal and Different
------------------------

=======================  =====================================================
Item                     Release 5.0 against release 4.0
=======================  =====================================================
Cell name, function      equal: ``spr_wide``, release 4.0's patched sources
                         without change, ID 0x5357, latency LP + 12
Abstract                 equal to release 4.0's in header, cell name, size
                         and every pin's name, direction, use, layers and
                         shapes, supplies included (``make pin-check-lp``);
                         the antenna figures of 154 of 162 pins differ, since
                         they describe the new wiring behind each pin; the
                         12 obstruction statements were not compared
Pins and supplies        equal: 160 signal pins, 19 VSS and 18 VDD straps,
                         every name, direction, use, layer and shape
                         (``make pin-check-lp``)
Outline, macros, grid    equal: 1,881.12 x 1,175.58 um, the six macros where
                         release 4.0 placed them, the same straps and chip
                         grid crossings
Clocks and budgets       equal: ``pclk`` at 130 MHz, ``cfg_clk``, scan shift
                         at 20 MHz, the same uncertainties, corners, modes
                         and port budgets; no timing exception added
Netlist, GDS, SPEF       new: the netlist of synthesis priced by the
                         workload's switching, placed at a density of 0.80,
                         with a clock tree of drive 1 and 2 under roots of
                         drive 4; 50,709 cells with 1,340 spare and tie cells in 67 islands (4.0: 47,462 with 1,480 in 74); the scan chains are stitched
                         anew, so test patterns must be generated again
Liberty                  new tables at every corner and mode (the port
                         timing of the new layout); as in release 4.0 the
                         views hold timing and pin capacitance and no power
                         tables, so the top takes power from section 16.3;
                         the ``pclk`` pin falls from 0.138 to 0.107 pF at
                         the slow corner, since the port drives the tree's
                         root buffer alone
Clock insertion          later at the registers (section 16.2)
Power                    less at full load (section 16.3)
=======================  =====================================================

16.2 Clock Insertion
--------------------

The mean clock arrival at the registers of the release 5.0 layout is given
below at each corner, from sign-off's ``clocks`` check with the 5% derate
midway: the mean over the port registers that its port skew item gives
(run 059, and release 4.0's layout checked the same way). The tree of drive
1 and 2 is later at the registers. The macros hang from leaf and
third-level nets of the tree, 0.95 to 1.25 ns ahead of their read
registers at the slow corner (``plan.rst`` section 16.6), and the
``pclk`` port now drives the tree's root buffer alone (release 4.0: the
root buffer and the macros' own buffer). Every port budget counts from the
mean arrival, so the block's port timing holds; a top that balances its
clock tree to the block must allow for the later insertion.

========  ======  =========  =========  ==========  ==========
Clock     Corner  4.0 (ns)   5.0 (ns)   Skew 4.0    Skew 5.0
========  ======  =========  =========  ==========  ==========
pclk      slow    1.624      2.545      0.060       0.223
pclk      typ     1.019      1.526      0.039       0.135
pclk      fast    0.671      0.937      0.022       0.084
cfg_clk   slow    0.743      0.684      0.009       0.012
cfg_clk   typ     0.464      0.421      0.008       0.007
cfg_clk   fast    0.305      0.270      0.004       0.004
========  ======  =========  =========  ==========  ==========

Mean arrival and spread (port skew) over the registers at the ports, in ns,
from sign-off's ``clocks`` check: release 5.0 in run 059, release 4.0 on
its layout with the same check (``signoff run signoff/spr_wide.toml --only
clocks``, the same figures as section 15.2). The port skew limit is 0.5 ns
in ``func``. ``pclk`` arrives 0.921 ns later at the slow corner, 0.507 ns
at the typical and 0.266 ns at the fast corner; ``cfg_clk`` arrives up to
0.06 ns earlier.

16.3 Power
----------

Power is measured as in section 15.3: the same workload, window, typical
corner and ``macro_mw`` of 1.884 mW for the 1024x32 macro, whose access
duties are unchanged. Glitch power is not counted (zero-delay activity).

=========  ==========  ==========  ==========  ====================  ==========
Load       Cells (mW)  SRAMs (mW)  Total (mW)  Cells, share of full  Cells 4.0
=========  ==========  ==========  ==========  ====================  ==========
Full       39.541      24.073      63.614      100%                  42.657
Half rate  22.410      12.087      34.497      56.7%                 24.248
Idle       2.517       0.000       2.517       6.4%                  3.093
=========  ==========  ==========  ==========  ====================  ==========

The figures are those of run 059 at the typical corner (``make
power-loads``); the SRAM column is counted from the reads and writes of each
run, as in release 4.0, whose cell figures are in the last column (run 049).
Sign-off's own power figure at full load is 64.288 mW (4.0: 67.404 mW), of
which 24.747 mW is the macros' (unchanged). Over the steady part of each
frame (from LP + 12 to 4 x LP cycles after its start) the cells draw
48.289 mW against 52.072 mW in release 4.0: the workload's four-line frames
hold half the pipeline stopped for part of the full window, and a panel's
1,600-line frame is nearer the steady figure. Power is given at the typical
corner only, as for every release; the goal on it (at most 39.24 mW) is
missed and pending (``plan.rst`` section 16.8).

16.4 Checks
-----------

``make handoff-check-wide`` with ``CHECK_RELEASE=5.0`` checks every 5.0
view against the sign-off run in ``build/signoff/spr_wide_lp``, as section
15.4 describes, and ``make pin-check-lp`` compares the 5.0 abstract with the
4.0 abstract: cell name, size, and every pin's name, direction, use, layers
and shapes, supplies included; the antenna figures describe the new wiring
behind each pin and are listed, not failed on. Its fault cases exchange two
west pins and move one VDD strap.

On run 059 the pin check passed with the notes above, and the hand-off check
passed all 137 items, every port figure of the views within 0.04 ns of
sign-off's (the slow pixel input setup 0.012 ns from it). On run 058 the
hand-off check failed on the SPEF: the macros' own clock buffer on the port
drove a net without wires, which the extraction leaves out; release 5.0 now
takes that buffer out (``plan.rst`` section 16.6).

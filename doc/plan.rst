.. ===========================================================================
.. plan.rst: block plan, budgets, floorplan and clocking
.. ===========================================================================

====================
Pisgah-SPR Plan
====================

1 Design
========

``spr`` is the subpixel rendering engine of a mobile OLED display driver. It
sits in the timing controller between the frame-buffer read path, which
delivers two gamma-encoded RGB pixels per cycle from the west, and the source
driver data latches on the east side of the die. The panel is a diamond-PenTile
WQHD OLED (1440x2560), in which every site has a green subpixel and either a
red or a blue one, in a checkerboard. The behaviour at the ports and registers
is specified in ``interface.rst``. This document gives the implementation:
pipeline, memories, budgets, floorplan, power grid, clocking and scan.

The block is hardened flat as one level on IHP SG13G2, with six
``RM_IHPSG13_1P_512x32_c2_bm_bist`` single-port SRAMs as line buffers, and is
handed to the DDI top level as one hard macro. A partition boundary would add
port budgets and a second share of the IR-drop limit without shortening any
path, so there is none.

2 Clocks, Resets and Modes
==========================

The two clocks are asynchronous to each other. Their timing is listed below.

===========  ===========  ============  =================  =================
Clock        func period  shift period  Setup uncertainty  Hold uncertainty
===========  ===========  ============  =================  =================
``pclk``     8.695 ns     50 ns         0.26 ns            0.05 ns
``cfg_clk``  50 ns        50 ns         1.5 ns             0.05 ns
===========  ===========  ============  =================  =================

The pixel clock is written as 8.695 ns so that rounding never makes the block
slower than 115 MHz. In ``shift`` both clocks run at 20 MHz, and ``scan_mode``
is held at 1 by case analysis. In ``func`` both ``scan_mode`` and ``scan_en``
are held at 0.

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage synchroniser (``spr_reset_sync``). With ``scan_mode`` at 1
the synchroniser is bypassed, so the tester controls reset.

Three kinds of signal cross between the domains: the register request level
with its held address, data and write flag (``cfg_clk`` to ``pclk``), the
acknowledge level with its held read data (``pclk`` to ``cfg_clk``), and the
resets. The levels pass two-stage synchronisers (``spr_sync``), and the held
words are qualified by them. Every crossing and asynchronous input is bounded
by ``set_max_delay -ignore_clock_latency`` of 8.0 ns with the hold check cut.

3 Data Flow and Pipeline
========================

3.1 Units
---------

The units are listed below in the order of the data flow. Each is one module
in ``rtl/``.

======================  ======================  ============================================
Unit                    Module                  Instances and function
======================  ======================  ============================================
Stream front end        ``spr_stream``          input register, counters, cadence, flush
                                                sequencer, contract errors, measurements
Line buffers            ``spr_linebuf``         word assembly, role swap, read and write
                                                schedule, read registers, six macros
Gamma decode            ``spr_degamma``         18 (3 rows x 2 columns x 3 channels)
Window                  ``spr_window``          decoded history, edge replication, cadence
                                                select, colour and weight-set select
Resampler               ``spr_resample``        2 (one per site), 3x3 area filter
Sharpness and fringe    ``spr_sharpen``         2, kernel, gradient, blend, fringe clamp
Gamma encode            ``spr_engamma``         4 (green and red-or-blue of both sites)
Output                  ``spr_output``          output registers and strobes
Register port           ``spr_regport``         ``cfg_clk`` capture, handshake, read data
Settings                ``spr_settings``        staged and active settings, status
Macro wrapper           ``spr_sram``            one ``RM_IHPSG13_1P_512x32_c2_bm_bist``
Clock gate              ``spr_clock_gate``      one ``sg13g2_slgcp_1``
Synchronisers           ``spr_sync``,           two-stage level synchroniser and reset
                        ``spr_reset_sync``      synchroniser with scan bypass
======================  ======================  ============================================

3.2 Pipeline
------------

Cycles are counted from the edge that samples input pair p of row y+1. Output
pair p of row y leaves at cycle 12. The stages are listed below.

=======  ===============================================================
Cycle    Stage
=======  ===============================================================
0        input register; line-buffer read data of the pair already held
1-2      decode stages 1 and 2 (knot select and difference, interpolate)
3-4      pair p+1 arrives and is decoded (cycle 3 at full rate, 4 at half)
5        window register (cadence select, edge replication, colour select)
6-7      area filter, sharpening kernel, gradient and green range
8-9      blend and fringe clamp
10-11    encode stages 1 and 2
12       output register
=======  ===============================================================

Pair p needs column 2p+2, which comes with pair p+1, one cycle later at full
rate and two at half rate. The window therefore keeps a short history of
decoded pairs and selects from it by the line's cadence, so that every later
stage runs at a fixed offset and K = 12 for both cadences.

3.3 Line-buffer schedule
------------------------

Each line buffer is a row of three macros, one per channel, and a 96-bit word
at one address holds four pixels. A 1,440-pixel line fills 360 of 512 words.
The buffer that holds row y-1 (old) and the one that holds row y (current)
swap roles at each line.

The schedule is driven by the registered input pair and needs no cadence.
When the input register holds the even pair 2k of a line, both buffers read
word k+1 at the next edge. When it holds the odd pair 2k+1, word k of row y+1
is written into the old buffer at the next edge. Even and odd pairs are never
in the input register together, so the old buffer's macros are read and
written on different cycles, and every address is read before it is written.
Word 0 of the next line is read in the blanking, after the partial last word
of a line with an odd pair count has been written. No read is issued during
row 0 of a frame, because row 0 has no output.

The read registers take the macro output at the edge after the odd pair of
the word, not at the edge after the read, so that the half-rate schedule needs
no cadence either. At half rate the macro output must therefore stay valid
through one cycle without a read. The macro's datasheet shows ``A_DOUT``
unchanged through write cycles with ``A_REN`` low and through cycles without
access, and the wrapper never raises ``A_REN`` on a write. Static timing still
checks the read as a one-cycle path, which is the stricter case.

4 Budgets
=========

4.1 Timing
----------

The stage budgets at the slow corner (1.08 V, 125 C, 5% derate) are listed
below.

==========================  ==============================================
Path                        Budget
==========================  ==============================================
Register to register        8.695 - 0.26 = 8.435 ns, about 8.0 ns of logic
                            after the 5% derate
Input to first register     8.695 - 3.5 - 0.26 = 4.94 ns
Last register to output     8.695 - 4.3 - 0.26 = 4.14 ns
SRAM read                   clock to output 6.38 to 6.69 ns (6.70 to 7.02
                            with derate), leaving 1.4 to 1.7 ns for the wire
                            to the read register and its setup, plus the
                            0.3 to 0.5 ns by which the macro clock leads
SRAM input hold             0.70 to 0.85 ns at the slow corner, against a
                            flip-flop clock to output of about 0.3 ns and
                            a macro clock 0.3 ns early: about 0.2 ns of
                            delay is budgeted on each of about 270 inputs
==========================  ==============================================

The input register takes ``in_valid`` straight into its clock gate, which is
placed near the west edge, because the 3.5 ns input delay leaves 40% of the
period spent. Every later gate takes a registered valid.

4.2 Latency and throughput
--------------------------

A pixel leaves LP + 12 cycles after its sampling edge, which is LP + 13 cycles
from input pins to output pins, within the bound of LP + 14. Within a line
the block takes and gives two pixels per cycle. The shortest horizontal
blanking is 8 cycles (``interface.rst`` section 3.1), so a 1,440-pixel line
takes 728 cycles, and a 2,560-line frame with the shortest vertical blanking
of one line and 12 cycles runs at 61.7 Hz.

4.3 Size and area
-----------------

The first synthesis (``runs/synth-sizing.rst``) counted 43,972 cells at
SEGMENTS = 16 and 40,741 at SEGMENTS = 8, against the 34,000 planned and the
unit estimate of 37,000 to 40,000. The 18 decoders (10,500 to 12,100 cells)
and the two sharpening units with their gradient detectors (11,300) take more
than estimated. SEGMENTS = 8 is the setting nearest the plan, so the block is
built with it, and the planned size is corrected to 41,000 cells. The
specification's ceiling is 68,000 cells, and the size check allows 1.5 times
that.

The outline is fixed at RTL freeze from the synthesised area at 53%
utilisation and an aspect of 1.6:1. At SEGMENTS = 8 the standard cells take
0.550 mm2 before scan and 0.610 mm2 with scan flip-flops, and the six macros
6 x 79,720 um2 = 0.478 mm2, so the core is (0.610 + 0.478) / 0.53 = 2.05 mm2.
The flow computes the outline from the netlist by the same rule, counting
flip-flops at their scan size, and the outline frozen at RTL freeze is a core
of 1,803.36 x 1,126.44 um (3,757 sites by 298 rows, 53.0%) inside a die of
1,823.52 x 1,149.12 um.

5 Floorplan
===========

The data crosses the block from west to east between two rows of macros. One
line buffer's three macros sit along the north edge in orientation R0 with
their pins facing south, the other three along the south edge in MX with their
pins facing north. Each row is flush with the core edge, with 40 um channels
between macros, and spans 3 x 416.64 + 2 x 40 = 1,330 um. Between the rows
lies a logic band of 1,126.44 - 2 x 191.34 = 743.8 um, less a 20 um halo on
each side. A 20 um halo keeps cells off the macros' other edges.

The stream front end and the write-word assembly sit at the west end, the read
registers along both pin edges, the decoders and window in the west half of the
band, the filters and blend in its centre, and the encoders and output
registers at its east end. The register port and settings sit at the north
edge beside the north macro row.

Pins are placed by edge: ``in_*`` on the west edge, ``out_*`` on the east edge,
the clocks, resets and ``reg_*`` on the north edge, and ``scan_*`` on the south
edge. The clock pins sit on the north edge over the macro channel nearest the
centre. Signals use Metal1 to TopMetal1, and TopMetal2 belongs to the chip grid.

Every input pin has an antenna diode (``sg13g2_antennanp``) placed beside its
first gate. The top level's wire to the pin is not seen by the block's own
antenna repair, and the diode lets it be long. The abstract gives each pin's
gate and diffusion area, so the top's antenna check counts the diode.

6 Power Grid
============

6.1 Structure
-------------

The block's supply pins are ``VDD`` and ``VSS`` straps on TopMetal1, which run
north-south and are joined from above by the chip grid on TopMetal2. The
TopMetal1 straps reach the Metal1 rails through stacked vias, because Metal1
and Metal5 both run east-west in this kit and a Metal5 strap would meet only
the rail under it. Metal5 straps run east-west over the macros, cross their
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) in a macro grid, and
join the TopMetal1 straps.

6.2 Share of the IR-drop limit
------------------------------

The specification's limit of 3% per rail, 36 mV at 1.20 V, holds from the
chip's supply pads to every cell, and the drops of the chip and of the block
add. The chip's part ends at the TopVia2 cuts where its TopMetal2 grid lands
on the block's straps, and the block's part starts there. The chip grid
carries the current of the whole timing controller over millimetres of
TopMetal2, while the block's drop is set by rails and via stacks within one
strap pitch, so the chip takes the larger share.

=======  ======  ======  ======================================================
Level    Share   Drop    Covers
=======  ======  ======  ======================================================
Chip     2.0%    24 mV   pads, TopMetal2 grid, TopVia2 cuts onto the straps
Block    1.0%    12 mV   TopMetal1 straps from the crossings, Metal5 macro
                         straps, stacked vias, Metal1 rails
=======  ======  ======  ======================================================

6.3 Chip grid
-------------

The block's drop is taken with the supplies entering only where the chip grid
crosses its straps. The chip grid is taken to be the kit's stock TopMetal2
grid, listed below. Its offset follows from where the top places the block,
and hardly matters, because every TopMetal1 strap is crossed once a pitch
whatever the offset.

=======================  ====================================================
Item                     Value
=======================  ====================================================
Layer and direction      TopMetal2, east-west
Strap width              2.2 um
Pitch                    75.6 um for each net
Offset                   VDD 13.6 um above the block's south edge, VSS half a
                         pitch (37.8 um) above VDD
Crossings on the block   VDD 16 straps x 18 = 288, VSS 15 x 18 = 270
=======================  ====================================================

``scripts/chip_grid.py`` writes the crossings from the final DEF as sign-off's
power sources (``signoff/spr.sources.toml``), so that sign-off's static drop is
the drop under this grid. ``make ir-chip-grid`` rebuilds the points, fails if
the committed file differs, and fails if either rail's worst drop in the
sign-off run exceeds the block's 1.0%.

6.4 Straps
----------

The block's 12 mV is split into three equal parts of 4 mV, for the Metal1
rails, the stacked vias from a rail to a strap, and the TopMetal1 and Metal5
straps. Full-load power is taken as 51.5 mW, the standard cells' 35.9 mW with
the SRAMs at their access-count power of 15.6 mW (``doc/integration.rst``
section 1), which is 43 mA a rail.

==============================  ==================================================
Step                            Value
==============================  ==================================================
Current density                 50 mW of cells over the 0.77 x 1.84 mm logic band,
                                2.9e-8 A/um2, three times that for local density
Rail load                       one 3.78 um row: i = 3.3e-7 A/um
Rail resistance                 0.44 um Metal1: R = 0.307 ohm/um
Rail drop at strap pitch p      i R p^2 / 8, so p is at most 560 um for 4 mV
Rail current limit              i p / 2 within 0.44 mA: p is at most 2,700 um
Via stack, rail to strap        Via1 to Via4 at 1 x 10 cuts of 20 ohm and TopVia1
                                at 1 x 4 cuts of 4 ohm: 9 ohm, carrying i p
Strap between crossings         43 mA over 18 straps, 2.4 mA a strap, fed every
                                75.6 um, 4.0 um TopMetal1 at 0.021 ohm/sq
==============================  ==================================================

The pitch chosen is 100.8 um, with strap pairs 4.0 um wide and 16 um apart, and
the first VSS strap centred 30 um and the first VDD strap 50 um from the
core's west edge. The pitch is set by the macro grid rather than by the drop, because it
puts four pairs over each 416.64 um macro to join its Metal5 straps (2.0 um
wide at a 15 um pitch). At that pitch the rail drops 0.13 mV, a via stack
carries 33 uA and drops 0.30 mV, and a strap drops 0.01 mV between crossings
(0.03 mV if every second chip strap were missing). One macro draws up to
4.6 mA, about 0.4 mA a Metal5 strap. The estimate, about 0.5 mV, is well
inside the 12 mV share, and the grid is kept as it is for the macro joins.

6.5 SRAM power in sign-off
--------------------------

Sign-off's power engine takes the clock energy of each macro from its
Liberty, which gives one energy for each state of ``A_MEN``, ``A_WEN`` and
``A_REN``. The engine weighs each state by the product of the three pins'
duties, as if the pins were independent. In this design a read and a write
never meet, and ``A_MEN`` is high exactly when one of them is, so the product
gives the read and write states too little weight and spreads the rest over
states that never occur. The ``power`` and ``ir`` checks would then leave out
about 7 mW of the full load. Release 1.1 adds the missing part to each macro
as ``[power] macro_mw`` in ``signoff/spr_eco.toml``.

The part is derived at the sign-off power corner, the typical corner
(``typ_1p20V_25C``), whose Liberty the power check reads for the cells and the
macros. The energy of an access differs by corner (a read takes 29.2 pJ at the
slow corner, 36.0 pJ at the typical and 45.4 pJ at the fast), so the
derivation must use the corner of the check. The duties are those of the
``workload`` run's power window of 7,308 cycles, in which every macro reads
2,888 times and writes 1,440 times. The states of one macro are listed below.

=======================  ===========  =========  =============  ============
State of the enables     Energy (pJ)  Share of   Weight in the  Left out
                                      cycles     power engine   (pJ/cycle)
=======================  ===========  =========  =============  ============
Read                     36.010       0.3952     0.1880         +7.464
Write                    42.316       0.1971     0.0706         +5.352
Read and write           47.610       0          0.0461         -2.196
Read without ``A_MEN``   0.323        0          0.1294         -0.042
Write without ``A_MEN``  0.539        0          0.0486         -0.026
Both without ``A_MEN``   1.218        0          0.0318         -0.039
No access                0            0.4077     0.4856         0
Total                                 1          1              +10.513
=======================  ===========  =========  =============  ============

At 115.01 MHz the 10.513 pJ a cycle are 1.209 mW a macro and 7.254 mW for the
six, so ``macro_mw`` is 1.209 mW. With it the engine gives the six macros
16.170 mW at full load, which is the 15.575 mW of their accesses and the
0.595 mW that the engine counts itself on the macros' other pins.
The difference between the access-count figure and the engine's own figure
(15.575 - 8.915 mW, 1.110 mW a macro) is not the part left out, because it
would take the power of those pins away as well.

``macro_mw`` is a constant that sign-off adds to every run, whatever its load.
The ``half_rate`` and ``idle`` runs of ``make power-loads`` carry it too,
although at half rate the engine leaves out only 0.928 mW a macro, and
nothing when idle. ``make power-loads`` therefore takes the standard-cell
power of each load as the total less the engine's SRAM figure, the constant
included, so that the specification's ratios compare standard cells only, and
gives the SRAM power of each load by the count of reads and writes. It fails
if ``macro_mw`` stands more than 2% from what the engine leaves out at full
load, so that a change of the access schedule is seen. The static drop of
section 6.2 is taken at the full load.

7 Clocking
==========

Both clocks enter on the north edge. The ``pclk`` root buffer is placed in the
middle of the logic band, and the tree respects the fanout limit of 8 of the
IHP library. The macros' clock pins are clocked 0.3 to 0.5 ns ahead of the
read registers to give the SRAM read path time. Port registers stay within the
skew that sign-off allows.

Every pipeline stage sits behind an ``sg13g2_slgcp_1`` whose enable is the
previous stage's valid, so an idle stream stops every datapath clock. The
staged and active settings are gated by their write and copy strobes, and the
line-buffer read registers by their read slot. Only the input qualifiers, the
valid pipeline, counters, synchronisers and the register-port control remain
ungated, which keeps at least 90% of the flip-flops behind gates. The test
enable of every gate is ``scan_en``.

8 Scan
======

Every flip-flop is a scan flip-flop in one of eight chains. Chains 0 to 6 hold
``pclk`` flip-flops and chain 7 the ``cfg_clk`` flip-flops, so no chain mixes
clocks, and no chain ends on a synchroniser's first stage. Flip-flops are
swapped after the floorplan and stitched by location after global placement.
The macros are not in the chains.

9 Verification
==============

A bit-exact Python model (``model/spr_model.py``) was written from
``interface.rst`` before the RTL. The self-checking testbench ``tb/spr_tb.sv``
is written from the specification with its own reference model, and compares
one run against vectors of the Python model. Its runs are listed in
``design_review.rst`` against the findings they cover. Sign-off is the
installed ``signoff`` command, with ``signoff/spr.toml`` for release 1.0,
``signoff/spr_eco.toml`` for release 1.1 and ``signoff/spr_spares.toml`` for
release 1.2. The project's own scripts cover the
scan flush of every chain, the four-state reset check, clock-gating coverage,
power at full, half-rate and idle load, utilisation, latency, the drop under
the chip grid and the hand-off views.

Release 1.1 is signed off on the cell library that the block is handed off
with. Its configuration gives each corner the kit's cell Liberty of revision
0.1.4 (``libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_CORNER.lib``), which the
flow, the hand-off views and the top level read. Release 1.0 was signed off on
sign-off's default, the flow platform's copy of revision 0.1.3. The SRAM views
are the kit's in both releases. The corners are listed below.

===================  ========  ============================  ==========  ===============
Corner               Role      SRAM view                     Extraction  Checks
===================  ========  ============================  ==========  ===============
``slow_1p08V_125C``  slow      ``slow_1p08V_125C``           max RC      setup, hold
``typ_1p20V_25C``    typical   ``typ_1p20V_25C``             nominal     setup, hold,
                                                                         power, drop
``fast_1p32V_m40C``  fast      ``fast_1p32V_m55C``           min RC      setup, hold
===================  ========  ============================  ==========  ===============

The kit has no SRAM view at -40 C, so the fast corner times the macros with
their view at -55 C. Both modes are timed at every corner.

10 Engineering Change of Release 1.1
====================================

Release 1.1 adds the LOAD_COUNT register (``interface.rst`` section 5.3) to
the routed database of release 1.0 by a functional ECO. The RTL and scripts
that build release 1.0 stay unchanged, so ``make final`` still rebuilds its
database byte for byte. The RTL and bench change is the patch
``eco/load_count.patch``, which ``make eco-source`` applies to a copy of
``rtl/``, ``tb/`` and ``model/`` in ``build/eco/src``. The copy is synthesized
with the script and constraints of release 1.0.

The patch is found by ``scripts/eco_patch.py``, which compares the routed
DEF with the new netlist. Register outputs, ports and macro outputs are
matched by name, and every other net by a signature of 4,096 random patterns
over those names. An end point (a register, clock-gate or macro input, or an
output port) changes when its signature does. Only the 16 held read-data
registers of the register port change. Their new fan-in cones are copied
from the netlist gate by gate, until a net is reached whose function the
layout already carries with room for another load. The copy stops there and
loads the nearest such net. The signatures only choose where the copy stops,
and the result is proved by sign-off's ``equiv`` check against the new
netlist and ``rtl`` check against the patched RTL.

``flow/eco.tcl`` applies the patch to ``build/spr/final.odb`` in the steps
below.

1. The copied gates, the 16 counter registers as scan flip-flops and their
   clock gate are created. The held read-data registers are wired to their new
   cones, and gates of the old cones left without a load are removed.
2. The clock gate drives two ``sg13g2_buf_4`` leaf buffers of eight registers
   each, because Liberty's fanout limit of 8 binds clock nets too. It takes
   its clock from the ungated net of the pixel clock tree that brings the
   counter to the mean clock arrival of the held read-data registers.
3. The 16 registers are stitched into the pixel-clock chain whose two
   neighbours lie nearest them.
4. Repair sizes and buffers the new cells alone. Every start cell is locked
   and held by ``dont_touch``, with every net that the patch does not touch.
   Repair runs with sign-off's 5% on-chip variation and a margin of 0.15 ns.
5. Each new cell takes the free site nearest its aim, in a hole left by a
   removed gate or in place of whole fillers, so that no start cell moves.
   Repair and placement run twice, and the gaps are filled again.
6. The wires of every touched net are removed, the incremental global route
   routes them again, and ``flow/eco_route.tcl`` routes them in detail. The
   router cures antennas, and any that remain get diodes for up to three
   rounds.

The release 1.0 flow then writes the database, DEF, netlist and parasitics
(``flow/final.tcl``). ``signoff/spr_eco.toml`` judges the result with the
same locked limits. Its ``[frozen]`` table holds ports, pins, pin order,
outline, placement and the clock tree to those of release 1.0, except for the
cells that ``signoff/spr_eco.frozen.toml`` lists: the removed gates and the
clock gate, leaf buffers and registers added to the tree. That file is
generated from the stage's cell list, and ``make eco`` fails if it differs.
The goals are at most 300 added cells and no moved start cell.

11 Spare Cells of Release 1.2
=============================

Release 1.2 adds spare cells to the routed database of release 1.1, so that a
later fix can be made in the metal and via layers alone. The function is
unchanged: there is no RTL or bench change, and the release 1.1 sources and
netlist stay the reference. The spares stand in islands, each island a
complete set of the cells that a fix to this design's control or datapath
would need, placed in filler sites so that no start cell moves.

11.1 Island mix
---------------

Each island holds the cells below. The flip-flop and the clock gate are the
cells that the design's own registers and gates use, so a spare register
behaves and is timed like its neighbours.

=======  ======================  =====  ==================================================
Kind     Cell                    Count  Use in a fix
=======  ======================  =====  ==================================================
flop     ``sg13g2_sdfrbpq_1``    2      missing or extra pipeline or control register,
                                        with reset and scan like every register
icg      ``sg13g2_slgcp_1``      1      clock gate for the spare registers
nand     ``sg13g2_nand2_1``      2      decode and enable terms
nor      ``sg13g2_nor2_1``       2      decode and enable terms
inv      ``sg13g2_inv_2``        2      polarity fixes, or a buffer pair
aoi      ``sg13g2_a21oi_1``      1      and-or term of a select or a next-state fix
oai      ``sg13g2_o21ai_1``      1      or-and term of a select or a next-state fix
xor      ``sg13g2_xor2_1``       1      sign, parity or compare fixes in the datapath
mux      ``sg13g2_mux2_1``       1      load enable or bypass of a register
buf      ``sg13g2_buf_8``        1      long fix net across the island's reach
tielo    ``sg13g2_tielo``        5      ties of the island's 35 spare inputs
tiehi    ``sg13g2_tiehi``        1      constant one for a fix, unloaded
=======  ======================  =====  ==================================================

An island has 14 spare cells and 6 tie cells, 20 in all, with a cell width
of 82.6 um in the rows.

11.2 Island grid
----------------

Every register of the design, and every cell of the register port and the
settings, must lie within 200 um (Manhattan, centre to centre) of every cell
of at least one island. These cells lie in the standard-cell band between the
two macro rows, from 222.7 um to 926.4 um above the die's south edge outside
the 20 um macro halos, and across the core width of 1,803.4 um.

The islands form a lattice of rows across the band, every second row shifted
by half a pitch. With a reach R from an island centre, a column pitch a, a
row pitch b, and the outer rows a distance e inside the band, the band is
covered when

- e + a/2 <= R at the band's edges,
- b/2 + a/4 + k/2 <= R between rows, where k = 44 um is how far the end
  islands of the shifted rows stand inside the core edge (the window half
  width of 24 um and a 20 um keep-out), and
- 2e + 3b = 703.8 um with four rows.

R is 175 um, which leaves 25 um for an island's own extent and small moves.
The largest pitch that meets all three is 230.5 um, so the band takes eight
columns: a = 225.4 um, e = 62.3 um and b = 193.1 um. Rows of eight and nine
islands alternate, 34 in all, and no point of the band is farther than
175.6 um from a lattice point.

``scripts/spare_plan.py`` then moves each lattice point to the nearest centre
where a window of 48 x 30.2 um

- lies outside the macro halos and 20 um or more inside the core edge,
- keeps 20 um from every pin, so that no island blocks a pin's access,
- crosses no gcell that the routing-usage map shows full, and
- holds the whole island in free filler runs, every cell placed in filler
  sites alone.

The routing-usage map is the wire length of the routed release 1.1 layout in
each 7.2 um gcell and routing layer, over the capacity that global routing
offered there (the tracks less the flow's layer adjustment). A gcell counts
as full at 80% of that capacity on any layer from Metal2 to Metal5. Eleven
gcells are full, all beside the SRAM read-data pins. The densest parts of the
logic near the macro pins have few runs of free sites as long as the
flip-flop (16.8 um), so 18 of the 34 lattice points move, by up to 93.6 um.
The moves leave two groups of registers beyond 200 um. Each gets an infill
island aimed at its farthest register, which makes 36 islands. The farthest
register or port cell is then 194.5 um from a whole island.

11.3 Count and ties
-------------------

The 36 islands hold 720 cells: 504 spare cells and 216 tie cells. The
release 1.1 layout has 46,223 logic cells (fillers and macros aside), so the
spares add 1.56%. Every cell count in the documents gives the spares apart.

Every spare input is on a tie-low net of its own island, eight inputs at most
to a tie cell, because Liberty's fanout limit of 8 holds for tie cells too.
No input is on a supply rail and none floats. Every spare output is left
unconnected. The tie-high cell drives nothing: it gives a fix a constant one
inside the island. The spare flip-flops have their clock, reset, data, scan
data and scan enable low, so they are held in reset with their clock stopped.
The spare clock gates have their clock, enable and test enable low. No spare
toggles, draws clock power, or joins a scan chain or the clock tree. Every
spare and tie cell is named ``spare_NN_KINDn`` and every tie net
``spare_NN_loN``, with NN the island, so scripts and sign-off find them by
that prefix.

11.4 Metal-only fixes
---------------------

A fix removes a spare's tie wires and routes its pins to the logic in the
metal and via layers. A spare flip-flop is clocked through its island's clock
gate. The gate's clock comes from the nearest ungated pixel-clock net that
has fewer than eight loads. The SRAM clock nets are not used, because a load
more would shift the lead that the tree stage set for the macros. The gate's
enable comes from the fix, and its test enable from the scan-enable net of a
neighbouring register. The flip-flop's reset comes from the reset net of its
neighbours.

``make spares-clock`` connects each island's gate and first flip-flop that
way in a trial session, and reports the arrival at the flip-flop against the
mean arrival of the registers within 200 um at the slow corner, with
placement parasitics. On the layout of run 017 the nearest such net lies
within 102 um of half the islands, and up to 465 um from islands at the
band's ends, because most leaf nets already carry eight loads. The spare
flip-flop then arrives between 0.68 ns before and 0.44 ns after its
neighbours. A fix must time its own paths with that skew. Where the margin
is too small, the spare may instead take the gated leaf net of the registers
that it works with, if that net has a free load.

A spare flip-flop that a fix uses goes onto the scan chain of its clock
between two neighbours, as the release 1.1 registers did (section 10): the
neighbour's scan output goes to the spare's scan input, and the spare's
output to the next register's scan input. The chain grows by one, and the
test patterns are generated again. A spare left off the chain would leave its
own logic cone untested.

11.5 Stage and sign-off
-----------------------

``make spares`` takes ``build/eco/layout/final.odb``, which ``make eco``
builds, and runs ``flow/spares.tcl`` and ``flow/spares_route.tcl``.

1. Each cell of the plan is checked against the database: only fillers may
   lie under its sites. Those fillers are removed, and the cell is placed
   fixed in the row's orientation.
2. The tie nets are created and connected, the supplies are connected, and
   the gaps beside the spares are filled again.
3. The incremental global route routes the 180 tie nets. Every other wire
   stays. The detailed router routes them, and its repairs move wires of
   neighbouring nets near the islands.
4. Antennas are checked, and the release 1.0 final stage writes the
   database, DEF, netlist and parasitics.

``signoff/spr_spares.toml`` judges the result with the same locked limits and
the release 1.1 corners and SRAM power. Its ``[frozen]`` table holds ports,
pins, pin order, outline, placement, clock tree and netlist to release 1.1,
except for cells named ``spare_*``. The goals are at most 720 added cells and
no moved, removed or resized start cell. The rerouted nets are recorded, and
``make spare-check`` lists every rerouted net that is not a tie net with its
distance from the nearest island.

12 Metal-only Fix of Release 1.3
================================

Release 1.3 adds STATUS bit 6, FRAME_LONG (``interface.rst`` sections 3.2
and 5.4), to the routed database of release 1.2 with the metal and via layers
alone. Every cell of release 1.2 keeps its master, name, place and
orientation, fillers and unused spares included, so the base masks of 1.2
stay valid. The RTL change is the second patch in ``eco/``, applied after the
release 1.1 patch to a copy of the sources. The layout takes the same logic
from spares, and sign-off proves the two equal.

12.1 Logic
----------

The stream unit already computes the end of a complete line (``line_done``)
and the saturated row count (``row_full``, row 4,095). Their AND is the set
term of the new bit, so the fix needs no counter or compare of its own. The
new register is loaded with the set term whenever its clock gate opens, and
the gate opens on the set term, on the clear term (a STATUS write with bit 6)
and in reset, like every other gate of the block. A set in the cycle of the
clear therefore wins, as for bits 0 to 5, and the register keeps fine-grained
gating. The read term is ORed into the held read data of bit 6 in the
register port.

12.2 Used spares
----------------

``scripts/metal_plan.py`` finds the five logic nets that the fix reads by
function, not by name. It simulates every net of the release 1.2 layout over
4,096 random states of the registers involved, with the compared values drawn
often, and compares each net with the signal as the RTL defines it. Exactly
one net matched each of ``line_done`` (inverted), ``row_full``, the STATUS
write strobe (inverted) and the STATUS read select, and one of the buffered
copies of write data bit 6 (inverted) was taken. The script then tries every
assignment of the eight gates to the spares of the four islands nearest those
nets, and keeps the one with the least wire (half perimeters, 1,448 um) that
leaves each tie net at least one load. Seven fell into island ``spare_21``,
at (1024, 671) um, which lies 92 um from the STATUS registers. Its OAI21 is
the only load of its tie net, so the OAI21 of ``spare_22``, 225 um east and
next to the write data copy, takes the clear term.

===================  ====  ==========================  ============================================
Spare                Kind  Pins                        Function
===================  ====  ==========================  ============================================
``spare_21_inv0``    inv   A: ``row_full``             row count not full
``spare_21_nor0``    nor   ``line_done`` (inverted),   set: a complete line with the row count full
                           row count not full
``spare_22_oai0``    oai   STATUS write (inverted),    clear (STATUS write with bit 6) or reset
                           write data 6 (inverted),
                           pixel reset
``spare_21_mux0``    mux   A0 set, A1 and S clear      gate enable: set, clear or reset
``spare_21_icg0``    icg   enable, ``pclk`` leaf       clock gate of the new register
``spare_21_flop1``   flop  D set, gated clock          STATUS bit 6 register
``spare_21_aoi0``    aoi   read select, bit 6,         read term of bit 6 with the other read terms
                           other read terms
``spare_21_inv1``    inv   AOI output                  held read data bit 6
===================  ====  ==========================  ============================================

The island keeps ``spare_21_flop0``, a NAND2 pair, a NOR2, its OAI21, the
XOR2 and the eight-drive buffer free, ``spare_22`` keeps all but its OAI21,
and every other island is untouched: 496 of the 504 spares stay free, tied
and unloaded.

12.3 Clock, reset and scan
--------------------------

``flow/metal.tcl`` chooses these connections by query on the database.

- The clock gate takes the nearest ungated ``pclk`` net with a free load,
  ``clknet_leaf_13_pclk`` (seven loads before, eight after), whose driver
  lies 44.5 um from the gate. The SRAM clock nets are not used.
- The register's reset and the OAI's reset term are the pixel domain's
  synchronised reset. The nearest registers hold RESET_B high, because they
  have no reset in the RTL, so for each pin the stage takes the nearest
  register whose RESET_B traces back through buffers to the same source as
  that of the STATUS register.
- The scan enables of the gate and the register come from the nearest
  registers whose scan-enable net traces back to ``scan_en`` through the
  buffers and inverter pairs of its tree.
- The register goes into the pclk chain link with the shortest way through
  it whose second register sits on an ungated leaf:
  ``u_window.history_2[63]`` to the spare to ``u_stream.row_odd``, 137 um
  of wire through the spare. The spare's clock comes straight off a leaf
  through its own gate, 0.28 ns ahead of the gated registers around it at
  the slow corner. With a gated register after it, the shift path held by
  only 0.038 ns at the fast corner; with the ungated one it holds by
  0.099 ns.

12.4 Nets cut and joined
------------------------

The stage reconnects pins and then removes the wire of every net whose pins
changed, so that each such net is routed again as a whole. The nets are
listed below.

==========================================  =====  ================================================
Nets                                        Count  Change
==========================================  =====  ================================================
``frame_long_*``,                           8      new nets between the used spares, the read
``u_settings.frame_long_status``                   register and the next register of the chain
``_37869_``, ``_37882_``, ``_38214_``,      5      logic nets that gain a load: line done
``net1626``, ``_02458_``                           (inverted), row full, STATUS write (inverted),
                                                   write data 6 (inverted), read select
``eco_net_105``                             1      other read terms of bit 6: the read register's
                                                   data pin leaves it, the AOI joins it
``u_window.history_2[63]``                  1      chain link: the next register's scan input
                                                   leaves it, the spare's joins it
``clknet_leaf_13_pclk``, ``net9191``,       5      clock tap, the two reset taps and the two
``net5949``, ``net4943``, ``net9226``              scan enables
``spare_21_lo0`` to ``spare_21_lo3``,       5      tie nets that lose the used spares' inputs,
``spare_22_lo2``                                   each keeping at least one load
``clknet_leaf_1__34152_``, ``_01687_``,     5      released: their Metal2 ran over a spare output
``_01819_``, ``net838``, ``_02200_``               that had no net in release 1.2, leaving the
                                                   router no way in
==========================================  =====  ================================================

A spare output had no net in release 1.2, so the router was free to run wires
over it. The stage releases every net with Metal1, Via1 or Metal2 within half
a Metal2 pitch of a new output pin. One of the five is a gated clock leaf of
the settings.

12.5 Routing with held wires
----------------------------

The router loads the wires of a routed design and moves them to make way, and
neither a FIXED wire type nor dont_touch stops it. ``flow/metal_route.tcl``
therefore holds every other net for the route: each wire is detached from its
net, its shapes stand in as special wires of the net (761,443 shapes of
46,573 nets in run 020), and the net is marked special, so that the router
treats it as fixed metal. The router then
routes the 30 changed nets, curing antennas with metal bridges alone, since a
diode or repeater is a cell. Afterwards the special shapes are removed and
every wire is attached to its net again as it was. The route ended with no
violation and no antenna, and the DEF of release 1.3 differs from that of
release 1.2 on exactly the 30 nets of section 12.4: components, pins and
special nets are equal byte for byte.

12.6 Section 11.4 against the fix
---------------------------------

The account of section 11.4 held for the clock: the tap is the net that the
trial named for ``spare_21``, and the trial's skew of 0.27 ns ahead of the
neighbours (placement parasitics) matched the 0.28 ns of sign-off's
parasitics. It was incomplete in three places:

1. "The reset net of its neighbours" is the wrong rule on this design. Half
   the registers near an island have no reset and hold RESET_B high, so the
   reset must be traced to the pixel reset's source.
2. A spare's outputs have no way in once other wires pass over them. The
   release 1.2 stage did not keep them open, so five nets were released.
3. The scan link is a hold path from an early clock. The neighbour after the
   spare must be on an ungated leaf, or the shift path needs a delay.

12.7 Stage and sign-off
-----------------------

``make metal`` runs ``scripts/metal_plan.py``, ``flow/metal.tcl``,
``flow/metal_route.tcl`` and the release 1.0 final stage, from
``build/spares/layout/final.odb``, and writes the database, DEF, netlist,
SPEF and GDS of release 1.3 into ``build/metal/layout/``. ``make
metal-picture`` draws the used spares and the changed nets over the die, and
``make metal-timing`` reports the new register's clock arrival and the paths
through the fix on sign-off's parasitics. ``make metal-equivalence`` proves
the 1.3 netlist equal to the sources with both patches with the
equivalence checker. The spare flip-flop and clock gate keep their spare
names in the layout, so the checker's copy of the netlist declares them
under the names of the RTL's register and gate, taken from the plan by role;
without that, the checker found no relation between the registers and gave
no answer.

``signoff/spr_metal.toml`` judges the result with the locked limits, the
release 1.1 corners and SRAM power, and the sources with both patches. Its
``[frozen]`` table holds the base layers, ports, pins, pin order and outline
of release 1.2, with no exception. Sign-off keeps unchanged the wire layers
that the table lists, so it lists the chip grid's TopVia2 and TopMetal2. The
routing layers from Metal1 to TopMetal1 are the ones that the fix changes: a
trial with those listed failed on exactly the 30 nets of section 12.4. The
project's mask check compares the two GDS files layer by layer. The goals
allow no added, removed, moved or resized cell, and record the rerouted nets.

13 Speed Grade of Release 2.0
=============================

Release 2.0 is a second implementation of the block at a pixel clock of
140 MHz (7.142 ns), enough for a 1440 x 3120 panel at 60 Hz with two pixels a
cycle. It is a new base-layer layout built from synthesis, and a drop-in for
the 115 MHz part: the function of release 1.3 (the locked sources with both
patches of ``eco/``), the latency of LP + 12 cycles, the ports, pin places and
shapes, the outline, the six macros, ``cfg_clk``, scan shift at 20 MHz, the
corners, uncertainties, port budgets, power ratios and the IR-drop limit are
those of the 115 MHz part. Releases 1.0 to 1.3 keep their own folders, scripts
and sign-off at 115 MHz.

13.1 Budgets
------------

The stage budgets of section 4.1 at 7.142 ns are listed below, at the slow
corner with the 5% derate. The register port keeps 26.5 ns on ``cfg_clk``.

==========================  ==============================================
Path                        Budget
==========================  ==============================================
Register to register        7.142 - 0.26 = 6.882 ns, about 6.55 ns of logic
                            after the derate
Input to first register     7.142 - 3.5 - 0.26 = 3.382 ns
Last register to output     7.142 - 4.3 - 0.26 = 2.582 ns
SRAM read                   clock to output 6.38 to 6.69 ns (6.70 to 7.02 ns
                            derated), the read flip-flop's setup of about
                            0.31 ns and 0.26 ns of uncertainty: 7.27 to
                            7.59 ns against 7.142 ns, so the macro clock must
                            lead its read registers by 0.13 to 0.45 ns and
                            the wire's delay
SRAM input setup            7.142 - 0.26 - lead - macro setup (up to 0.85 ns
                            on the enables): 5.18 ns at a 0.85 ns lead
SRAM input hold             macro hold up to 1.38 ns at the slow corner and
                            0.64 ns at the fast corner, less the lead
Crossings and resets        7.0 ns from launch to capture, below one period
``scan_en`` in the flow     the whole period (section 13.5)
==========================  ==============================================

13.2 Baseline
-------------

The routed layout of release 1.3, timed at 7.142 ns with the grade's
constraints (run 024), misses in seven classes at the slow corner. The table
below gives the failing endpoints of each, from sign-off's endpoint slacks
sorted by ``scripts/timing_classes.py``.

===========  ========  ========  =======  ==============================================
Class        WNS (ns)  TNS (ns)  Failing  Cause
===========  ========  ========  =======  ==============================================
filter       -0.572    -34.57    150      first resample and sharpen stage, mapped for
                                          8.695 ns
reset        -0.370    -1.82     10       recovery from the synchronised pixel reset,
                                          tree built for 8.695 ns
decode       -0.362    -4.79     34       segment search of the decoders
encode       -0.335    -8.46     38       code of the colour encoders
crossing     -0.287    -1.30     6        register read data against the 7.0 ns bound
sram_read    -0.286    -1.72     48       macro clock lead of 0.40 to 0.47 ns
sram_input   -0.059    -0.06     1        one macro enable, after the lead
===========  ========  ========  =======  ==============================================

The pixel ports keep +1.65 ns (in) and +1.78 ns (out), and hold at the fast
corner keeps +0.041 ns, so both are figures to hold. The filter, the SRAM
read and the crossing were expected to miss. The decode and encode stages
had 1.1 to 1.2 ns to spare at 8.695 ns and lose the whole 1.553 ns, and the
reset release is a recovery check of ``pclk`` itself.

13.3 Synthesis and area
-----------------------

Synthesis maps the sources for 7.142 ns at the slow corner. Because the
synthesis tool keeps no margin of its own, it times the late paths with a
derate of 1.10, 5% over the layout's, and it builds at its high effort,
which also builds at the default and keeps the better netlist. Its estimate
meets 7.142 ns in every class but the SRAM read (-0.02 ns, timed with an ideal
macro clock, which the lead of section 13.4 pays for). The count by unit is
given below against the synthesis of the release 1.3 sources at 8.695 ns.

==================  ===============  ===============  =====================  =====================
Unit                Cells, 8.695 ns  Cells, 7.142 ns  Area, 8.695 ns (um2)   Area, 7.142 ns (um2)
==================  ===============  ===============  =====================  =====================
``spr_sharpen``     11,369           11,592           124,436                127,504
``spr_degamma``     10,567           10,952           131,682                133,872
``spr_resample``    7,068            6,968            74,322                 74,863
``spr_engamma``     3,566            3,578            40,508                 40,695
``spr`` (top)       2,626            2,959            23,300                 25,755
``spr_window``      2,498            2,487            63,185                 62,681
``spr_settings``    1,125            1,125            49,803                 49,787
other units         1,936            1,927            43,965                 43,795
Total               40,755           41,588           551,201                558,952
==================  ===============  ===============  =====================  =====================

The faster netlist has 2.0% more cells and 1.4% more area, so the grade's
area budget is 559,000 um2 of logic before scan. With scan flip-flops the
cells take 611,219 um2, and the floorplan measures 53.6% of the unchanged
core, against the 53% rule that fixed the outline from the 1.x netlist. The
utilisation check of the grade holds the floorplan to 53.6% within 2 points.
Trial global routes of the grade at 56.4% (no spares) and 57.3% (with spares,
two netlists and two placement densities) ended with at most one gcell edge
over the adjusted capacity, with free tracks on it (no overflow on the
physical tracks). The check's ceiling is that figure rounded up to half a
point, 57.5%, for the placed and the final layout. The signed-off layout,
with the pins of release 1.3, stands at 57.1% and its global route ends with
no overflow at all. That leaves 42.9% of the 2,031,377 um2 core free, and
0.4 points (about 8,000 um2) below the ceiling. A later trial on the
signed-off placement, with islands planned for three in reach (113 islands,
57.6%), also ended its global route with no overflow and met timing there,
so the ceiling lies below a utilisation that is known to route.

13.4 Macro clock lead
---------------------

Each macro is clocked from its own buffer on the ungated part of the tree,
chosen after the tree is built for the arrival nearest the target lead over
the mean of the macro's 32 read registers (section 7). The lead of the grade
is set to 0.85 ns at the slow corner. The read then has about 0.4 ns to spare
over the 0.45 ns that the read needs without wire, which covers the read
data's wires from the macro's pin edge to the registers along it and the
spread of the taps' arrivals, with room left for the difference between the
flow's estimates and sign-off's extraction. The input
setup costs no more than the budget above, since the address and data had
over 5 ns to spare. Hold into the macros gains the lead.

A tap drives at most eight loads. At this lead all six macros first took the
same early tap, which then drove nine (sign-off ``electrical``), so a tap net
that earlier macros filled is passed over.

On the signed-off layout (run 026) the leads are 0.74 to 0.91 ns at the slow
corner and 0.31 to 0.40 ns at the fast corner. The SRAM read has +0.497 ns.
Into the macros, setup has +1.181 ns at the slow corner (``A_ADDR``) and
+4.606 ns at the fast corner, and hold +0.249 ns at the slow and +0.073 ns at
the fast corner, both at ``A_DIN`` of ``u_line1_green``.

13.5 Scan enable in the flow
----------------------------

The flow's branch of the functional constraints leaves ``scan_en`` free so
that hold repair sees the shift paths. At 8.695 ns it had a 3.5 ns input
delay on ``pclk``, which at 7.142 ns makes a class of 8,576 scan-enable and
test-enable pins that ``func`` does not time: ``scan_en`` is held at 0 there,
and sign-off times it in ``shift`` at 20 MHz, with 20 ns of its 50 ns. The grade
gives it a late budget of 0 ns in the flow's branch, which keeps the whole
period and is stricter than its use, so repair and the routing decision do
not chase it. With the 3.5 ns budget, the tree stage of the grade closed that
class at +0.288 ns but left the filter at +0.246 ns and the encoder at
+0.247 ns; with 0 ns, the class has +1.37 ns and the filter +0.405 ns (run 025).

13.6 Layout and closure
-----------------------

The floorplan, pins, macro rows, power grid, scan and routing settings are
those of the 115 MHz part, the pins placed from a table of their release 1.3
places; only the netlist, the constraints, the macro clock lead, the tap rule
and the spare stage differ. The grade's global-route stage stops on any
overflow left in its final report, so detailed routing starts only from a
route without overflow. Each idea was judged by class on the flow's
own timing after the tree, with propagated clocks and the macro taps in
(``flow/report_endpoints.tcl`` writes every endpoint's slack, which
``scripts/timing_classes.py`` sorts), and confirmed on the routed DEF by
sign-off's slack check. The first layout met timing, so no change to the
RTL was needed. The runs that decided are listed below.

=====  ==========================================  =================================
Run    Change                                      Result
=====  ==========================================  =================================
024    release 1.3 at 7.142 ns                     seven classes miss, worst -0.572 ns
025    synthesis at 7.142 ns, lead 0.85 ns,        met after the tree (+0.386 ns) and
       ``scan_en`` budget 0 ns                     in sign-off (+0.435 ns setup,
                                                   +0.060 ns hold); whole sign-off
                                                   fails the fanout of one macro tap
025    the same with ``scan_en`` at 3.5 ns         filter +0.246 ns after the tree,
                                                   kept out
025    spare islands, tap rule                     sign-off +0.308 ns, fanout met;
                                                   98 pins off their 1.3 places
025    pins from the release 1.3 table             sign-off +0.332 ns, +0.069 ns
                                                   hold, no overflow, pins equal
026    whole sign-off with ``--record``            SIGNOFF PASS (section 13.8)
=====  ==========================================  =================================

The attempts that failed or were set aside are these. The first layout let
all six macros take one early tap, which then drove nine loads. The pin
placer placed the grade's pins by its own netlist, 98 of them off the places
of release 1.3. The 3.5 ns budget on ``scan_en`` made repair trade the filter
for a class that sign-off does not time. A placement density of 0.60, a
netlist synthesised with a late derate of 1.20, and an island mix three
times as large were tried for the utilisation ceiling; the first two routed
as the grade does, and the third could not be planned (67 targets lacked a
second window). A synthesis at the default effort was counted but not laid
out.

13.7 Spare islands
------------------

Release 2.0 is a new base layout, so its spare islands are placed in the flow
after legal placement and before the clock tree (stage ``5_spares``), rather
than into fillers of a routed database as in release 1.2. The spares are
there for later fixes in the metal and via layers alone, as in sections 11
and 12.

13.7.1 Reach rule
~~~~~~~~~~~~~~~~~

The fix of release 1.3 used up most of its nearest island and left 54 to 70
registers more than 200 um from a free spare of some kinds. For release 2.0
every register, every cell of the register port and the settings, and every
port buffer that detailed placement inserts (one a port) must have a spare of
each kind within 200 um (Manhattan, cell centre to cell centre, as in
section 11.2) in at least two islands. A fix may then use up its nearest
island, and every such cell still has each kind within reach. On the placed
layout these are 4,363 cells: 4,145 registers, 66 cells named
``u_regport.*`` or ``u_settings.*``, and 152 port buffers.

13.7.2 Island mix
~~~~~~~~~~~~~~~~~

Each island holds the cells below. The mix is that of section 11.1 with one
flip-flop in place of two. Every register now sees at least two islands, so
at least two spare flip-flops, and each spare flip-flop is a clock sink of
the tree and the widest cell of the island.

=======  ======================  =====  ==========================================
Kind     Cell                    Count  Connections
=======  ======================  =====  ==========================================
flop     ``sg13g2_sdfrbpq_1``    1      CLK on ``pclk``, scan enable and chain link
                                        as in section 13.7.4, D tied low, RESET_B
                                        tied high
icg      ``sg13g2_slgcp_1``      1      all inputs tied low
nand     ``sg13g2_nand2_1``      2      inputs tied low
nor      ``sg13g2_nor2_1``       2      inputs tied low
inv      ``sg13g2_inv_2``        2      input tied low
aoi      ``sg13g2_a21oi_1``      1      inputs tied low
oai      ``sg13g2_o21ai_1``      1      inputs tied low
xor      ``sg13g2_xor2_1``       1      inputs tied low
mux      ``sg13g2_mux2_1``       1      inputs tied low
buf      ``sg13g2_buf_8``        1      input tied low
tielo    ``sg13g2_tielo``        4      26 tied inputs, at most eight a tie
tiehi    ``sg13g2_tiehi``        1      reset of the island's flip-flop
=======  ======================  =====  ==========================================

An island has 13 spare cells and 5 tie cells, 18 in all, with 65.8 um of cell
width in the rows (248.6 um2).

13.7.3 Island places
~~~~~~~~~~~~~~~~~~~~

``scripts/spare_plan_140.py`` plans the islands on ``5_placed.def`` with the
settings of ``flow/spares_140.json``. A candidate window of 48 x 30.24 um is
taken every 9.6 um where it

- lies 20 um or more inside the core edge and outside the 20 um macro halos,
- keeps 20 um from every pin, and
- leaves the rows in the window at most 80% filled once the island is in.

The planner takes windows one at a time, each time the one with the most
target cells that still lack a second island within 178 um of its centre,
and never within 90 um of a window already taken, so that the two islands in
reach of a cell stand apart. Windows that no cell needs any more are then
dropped. Each island is packed into free sites of its window, nearest the
centre first, so that no placed cell moves. The 22 um between 178 and 200 um
covers the spread of the cells in an island. Where packing leaves a cell
short, an infill island is aimed at it.

The result on the layout of the grade is given below.

========================  =============================================
Item                      Value
========================  =============================================
Candidate windows         7,952
Islands                   77 (76 from the windows, 1 infill)
Cells                     1,386: 1,001 spares and 385 tie cells
Area                      19,140 um2, 0.94% of the 2,031,377 um2 core
Utilisation, final        57.1% with the islands
========================  =============================================

The islands stand in the logic band between the macro rows, in the columns
west and east of the macros, and in the north-west corner beside the
register port. The worst distances over all 4,363 cells are listed below, to
a spare of each kind in the nearest island and, the rule of section 13.7.1,
in the second island (``make spare-check-140`` on the final layout of run
026).

======  ==================  ==================
Kind    Nearest island      Second island
======  ==================  ==================
flop    174.9 um            191.5 um
icg     175.7 um            184.9 um
nand    164.6 um            187.6 um
nor     165.5 um            185.3 um
inv     171.3 um            180.5 um
aoi     171.4 um            188.6 um
oai     176.4 um            189.1 um
xor     173.1 um            195.8 um
mux     171.3 um            192.7 um
buf     178.7 um            190.5 um
======  ==================  ==================

13.7.4 Stage
~~~~~~~~~~~~

``flow/spares_place.tcl`` reads ``5_placed``, adds every cell of the plan
FIRM at its planned site, connects the ties and saves ``5_spares``, which the
clock tree starts from. Detailed placement moves no cell there, and the
timing before the tree equals that of ``5_placed``.

- Logic spares, tie cells and tie nets are dont_touch, so that repair neither
  removes, resizes nor buffers them. Their outputs stay unconnected.
- The spare flip-flops are not dont_touch, because a dont_touch sink stops
  the tree builder. Their FIRM place and their loaded output keep them.
- Each spare flip-flop has its clock on the ``pclk`` port net, so the tree
  builds its leaves as for every other register and the flow repairs its
  setup and hold. A fix therefore finds a spare flip-flop already on a
  balanced leaf.
- Its scan enable is the net of the nearest pixel-clock register whose
  enable net has fewer than eight loads.

13.7.5 Scan
~~~~~~~~~~~

The release keeps every flip-flop in the eight scan chains, spares included.
The chains are stitched in stage ``3_scan``, before the spares exist, so the
spare stage puts each spare flip-flop into the link of chains 0 to 6 whose
detour through it is shortest: the scan input of a rising-edge pixel-clock
register moves to the spare's output, and the spare's scan input takes that
register's old scan net. No spare follows a synchroniser's first stage. The
chains grow by 77 flip-flops to 4,222, and the shift paths get hold repair in
the tree stage with the rest. In run 026, 50 of the 77 links cost no extra
wire, and the 77 together cost 1,933 um, the longest 446 um.

The project checks of the grade run the scan flush and the gating count
without a spare prefix, since the spare flip-flops are clocked and in a
chain: both count them as registers. With the prefix, the release 1.2 checks
would take them for spares in use.

13.7.6 Checks
~~~~~~~~~~~~~

``make spare-check-140`` runs ``scripts/spare_check_140.py`` on the final
layout. It holds the islands to the plan (counts by kind, names, FIXED places
and orientations), the ties and their loads, the isolation of the logic
spares, the spare flip-flops' clock, scan enable and chain links, the 200 um
reach of every kind, and the reach with each of the 77 islands removed in
turn. A port buffer that hold repair turned into a delay cell, or that has a
delay cell between it and its port, still counts by its name.

``make spare-check-140-faults`` must see the check fail on two copies of the
final layout. In the first, the inverters of the island that the most cells
need as one of exactly two in reach are taken out. In run 026 that is
``spare_62``, for 46 cells, and the removal item then fails: without
``spare_55`` 40 cells, and without ``spare_63`` 7, have no inverter within
200 um, the worst at 285.2 um. In the second, one input of
``spare_00_nand0`` is left open, and the tie item fails.

13.7.7 Effect on the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below compares the flow's own reports at the slow corner without
the islands (``5_spares`` equal to ``5_placed``) and with them, on the
layout before the tap rule and the pin table (run 025 sections 2 and 4). Routing ends
with no router or antenna violation in both.

================================  ==============  ==============
Report                            Without spares  With spares
================================  ==============  ==============
Worst setup slack, tree           0.386 ns        0.530 ns
Worst setup slack, global route   0.393 ns        0.509 ns
Worst setup slack, final          0.465 ns        0.390 ns
Worst hold slack, final           0.067 ns        0.077 ns
Final design area                 1,145,173 um2   1,164,838 um2
================================  ==============  ==============

The final worst path moves from the SRAM read (0.465 to 0.600 ns) to the
first filter stage (0.473 to 0.390 ns), and crosses the box of island
``spare_58``. The two stages before routing gain where the final figure
loses 75 ps. Whether the loss comes from the islands' sites or from the
spread of routing and extraction on a changed tree has not been separated.

13.8 Stage and sign-off
-----------------------

``make spr140-final`` builds the grade into ``build/spr140/``: the patched
copy of the sources with a design file at 7.142 ns (``src/``), synthesis
(``synth/``), the spare plan (``spares/``) and the layout from floorplan to
GDS (``layout/``), with the stage scripts of the 115 MHz part and
``flow/settings_140.tcl``. ``make spr140-handoff`` writes its views
(``integration.rst`` section 13). ``make signoff`` builds it with the four
115 MHz layouts and signs it off with ``signoff/spr_140.toml``, which
includes the grade's locked limits, the corners of release 1.3, ``macro_mw``
of 1.472 mW for 140 MHz and the grade's constraints, and then runs the
grade's project checks.

Run 026, from a clean clone of 2de8172, gave SIGNOFF PASS with 29 checks
passed and its figures recorded. Its main figures are listed below.

=============================  ==============================================
Figure                         Run 026
=============================  ==============================================
Setup, worst                   +0.332 ns (filter, ``u_window.value_window`` to
                               ``g_site[1].u_sharpen.row_sum_1``)
Hold, worst                    +0.069 ns, fast corner
Frame rate, 1440 x 3120        61.62 Hz at 140 MHz (goal at least 60)
Power, sign-off                65.90 mW at the typical corner
IR drop                        0.089% (1.06 mV, VSS)
Clock                          pclk 1.864 ns mean arrival at the slow corner,
                               skew 0.163 ns, slew 58 ps at the typical
Cells                          41,588 from synthesis, 47,816 in the layout
Coverage, mutants              100% of lines, 99.1% of branches; 30 of 30
                               and 20 of 20 control mutants
DRC, LVS, antennas             0 with the main and extra rules, pass, 0
=============================  ==============================================


14 Compact Block of Release 3.0
===============================

Release 3.0 is the 140 MHz block of release 2.0 on a smaller outline, for a
display driver whose timing controller has less room. The die must be at most
four fifths of the 115 MHz part's (1,676,355 um2), 1.6:1 with the long side
east-west. Everything else is that of release 2.0: the netlist (the same
synthesis at 7.142 ns of the release 1.3 function), the latency, the port
names, edges and pin order, the pin layers and shapes, the six macros, the
clocks, corners, uncertainties, port budgets in ns, power ratios, clock
gating, the IR-drop share and the spare reach rule. It is a new base-layer
layout with a new abstract, which the top places in place of the 2.0 one.

14.1 Area budget and outlines
-----------------------------

The budget below is taken from the 2.0 netlist on the chosen outline: the
halos and given-up rows from its floorplan, the spares from its plan, and the
tree and repair from its final layout.

===================================================  ============  ==============
Item                                                 Area (um2)    Note
===================================================  ============  ==============
Six macros, 416.64 x 191.34 um                       478,319
Cells with scan flip-flops, at the floorplan         611,219       41,588 cells
Clock tree, repair, port buffers and diodes          53,734        after routing
Spare islands, 64 of 20 cells                        20,437        section 14.8
Halos, channels and rows given up beside macros      60,412        no cells
===================================================  ============  ==============

The outline is bounded three ways. Each bound is given as a die at 1.6:1 on
the 0.48 um site and 3.78 um row grid, with the core inset 10.08 um in x and
11.34 um in y.

========================================  ===================  ============  =============
Bound                                     Die (um)             Area (um2)    Of release 2.0
========================================  ===================  ============  =============
Die-area goal                             1,636.32 x 1,024.38  1,676,213     80.0%
Logic band of 600 um (260 rows)           1,608.48 x 1,005.48  1,617,294     77.2%
Release 2.0 north pins in the west        1,597.76 x 997.92    1,594,437     76.1%
column (section 14.5)
========================================  ===================  ============  =============

The two macro rows keep their 1,330 um span, so the height of the logic band
between them limits the outline, not its width. The flow stops below a band
of 600 um (``logic_band_min``), which holds the read registers along both pin
edges and the decoder, window and filter rows between them. The second limit
is the pin rule of section 14.5: the west column must hold the 44 north pins
of the register port at their release 2.0 offsets from its two ends, which
needs a column of at least 104 um, a core of at least 1,577.6 um wide. The
two limits fall within about a point of each other. A third macro row, or
macros turned on their side, would cut the band's width instead and
lengthen the west-to-east flow, and was not tried.

14.2 Outline trials
-------------------

The 2.0 netlist was laid out on three outlines, each through placement, the
spare islands, the clock tree, global route and detailed routing, and each
routed DEF timed by sign-off's slack check with its own ``--out`` (runs 030
to 032, after the earlier rounds of run 029). Release 2.0 lost 0.11 to
0.22 ns between the flow's timing after the tree and sign-off, so the choice
rests on sign-off's figures, not the tree's. ``make compact-trial-NAME``
builds a trial and ``make compact-trial-slack-NAME`` times it.

==============  ==============  ======  ======  ========  =====  ==========  ==========  ========
Trial           Die area (um2)  Band    Util.   Overflow  DRC    After tree  Sign-off    Hold
                                (um)                                         setup (ns)  (ns)
==============  ==============  ======  ======  ========  =====  ==========  ==========  ========
goal, 80.0%     1,676,213       619.0   71.7%   0         0      +0.444      +0.346      +0.086
two_row, 77.2%  1,617,294       600.1   74.5%   0         0      +0.432      +0.322      +0.063
band585, 74.9%  1,569,206       585.0   76.8%   1         0      +0.338      +0.154      +0.042
==============  ==============  ======  ======  ========  =====  ==========  ==========  ========

Overflow counts the global route's gcell edges over the adjusted capacity,
DRC the detailed router's markers, and both setup columns are the worst of
every class (the flow's after the tree, sign-off's on the routed DEF at the
slow corner). In every trial the filter is the worst class at sign-off
(+0.154 to +0.346 ns), followed by the SRAM read (+0.311 to +0.461 ns) and
the decoder (+0.393 to +0.520 ns); the reset, the crossing and the ports
keep more than 0.85 ns. Hold is worst at the fast corner.

The release takes the two-row outline, 1,608.48 x 1,005.48 um. It is the
smallest trial that routes with no overflow and no marker, signs off with
+0.322 ns of setup and +0.063 ns of hold (a margin of at least 0.1 ns setup
and 0.05 ns hold was asked of a trial, to cover the scatter between layouts
of the same netlist), and keeps the room of section 14.3. The band585 trial
routes with no marker, but its global route leaves one edge over, it signs
off with half the setup margin and +0.042 ns of hold, below the margin, and
its west column of 97 um cannot hold the
register-port pins at their release 2.0 offsets (``reg_write`` would land
among ``reg_wdata[15:13]``). Its band is also below the flow's minimum, which
was lowered for that trial alone. The pin rule therefore stops the outline
here before routing or timing does.

The trials were run four times before these figures (run 029). Each earlier
round found a fault in the flow, not in an outline:

1. With the 2.0 spare plan, islands could be packed only into free sites,
   and at 69% no window near the south-west corner had room for two islands
   in reach of its port buffers. Islands are now packed over the cells of
   their window and legalised around (section 14.8).
2. The first routed trials signed off at +0.205 ns (goal) and +0.075 ns
   (two_row), both on the reset pins in the shift mode: ``scan_mode`` bypasses
   the reset synchronisers there, and sign-off bounds the path from the pin
   to 1,359 reset pins to 7 ns, which the flow never saw because its
   functional constraints hold ``scan_mode`` at 0. Repair had built that
   reset net as chains of ``buf_1`` at fanout 8 (5.1 ns after the bypass
   multiplexer). The flow's branch of the constraints now leaves
   ``scan_mode`` free as it does ``scan_en``; the class went to +0.8 to
   +1.6 ns.
3. With that, the two-row trial ended its global route with two gcell edges
   one track over the adjusted capacity (Metal2 and Metal4, both with free
   tracks; detailed routing left no marker). At 0.62 the placement is at its
   minimum density, so the placer's routing spread has no room. An annealing
   pass on the legal placement (``improve_placement``) shortened the wires by
   2.4% and cleared it.
4. The release layout with unclocked spares (section 14.8) again left one
   Metal4 edge over, under a TopMetal1 strap, whose stacked vias to the
   rails take part of the vertical tracks of every gcell they cross. Raising
   the annealing effort from 1 to 4, which adds a pass that the timer judges
   on late paths, shortened the wires by 3.1% and left no overflow on the
   release outline.

14.3 Room for a fix
-------------------

The utilisation ceiling of the release comes from a trial on the chosen
outline taken through detailed routing. The ``two_row_ceiling`` trial plans
the spare islands for four in reach instead of two, 125 islands, which adds
about 21,600 um2 of cells spread over the band. It ends at 75.9%, with no
global-route overflow, no router marker and no antenna violation, passes
sign-off's DRC with the kit's main and extra rules, and signs off at
+0.398 ns setup and +0.069 ns hold (run 033). The ceiling of the
utilisation check is therefore 75.9% for the placed and the final layout.

The release ends at 74.5% (685,390 um2 of cells), so the room below the
ceiling is about 21,000 um2 of the 1,561,001 um2 core. At the layout's mean
cell area of 14.3 um2 that is about 1,450 cells, or 330 scan flip-flops of
63.5 um2, for a base-layer functional fix. The fix of release 1.1 took 181
gates and 16 registers, under 3,500 um2. The same trial on the goal outline
ended at 72.9% with one gcell edge over and no marker.

14.4 Floorplan
--------------

The floorplan is that of release 2.0 on the smaller core: two rows of three
macros flush with the north and south core edges, 40 um channels, 20 um
halos east and west of each macro, and the band of 600.1 um between them.
The rows start at x = 139.20 um, which leaves a west column of 109.1 um and
an east column of 109.3 um. The placement keeps the data flow of release
2.0: the stream front end and write-word assembly at the west end, the read
registers along both pin edges, decoders and window in the west half, the
filters and blend across the centre, encoders and output registers at the
east end. The worst paths over the die (``runs/036-paths.png``) are the
filter paths from the window into the sharpen sums, the worst of which runs
west into the west column, where part of one sharpen stage was placed beside
the input pins, then the SRAM read, the decoder's first stage and the
encoder. The register-read crossing runs from the register port in the
north-west corner to the held read data in the middle of the band.

The congestion map of the chosen outline (``runs/031-congestion.png``)
gives the usage by tile and layer. The fullest tiles are on Metal3 along the
pin edge of the north-west macro, where its read data leave it, on a strip
across the middle of the band where the window's buses cross to the filters,
and at the east end; 5 tiles of 7.2 um are above 90% of their tracks (the
global router's adjusted capacity leaves them room). The west column is the
busiest vertical region, with the input pins and the register port.

14.5 Pins
---------

The pins keep their release 2.0 edges, order, layers and shapes, and move by
one rule (``flow/pins_rule.tcl``, from the 2.0 table ``flow/pins_115.tcl``):

- A north or south pin lies in one segment of its edge in release 2.0: the
  west column (core edge to the first halo), channel 1, channel 2 or the
  east column. It keeps its offset from the nearer end of that segment. No
  pin lands over a macro or a halo, and the four clock and reset pins stay in
  channel 1, the west one of the two channels nearest the centre.
- A west or east pin scales with the die height and is rounded half up to
  the 0.42 um track grid, in whole nanometres. Every such pin stays in the
  logic band.
- The supply pins are the TopMetal1 straps of section 14.6.

``scripts/pin_check_compact.py`` compares the 3.0 abstract with the 2.0
abstract: names, directions, uses, layers, shapes, edges and order equal,
every signal pin at the rule's place, the segments and band, and the straps
by the grid rule. It fails on two neighbouring west pins exchanged (order and
places) and on a strap moved 5 um (supply item alone).

14.6 Power grid
---------------

The grid rule is that of release 2.0 on the new core: TopMetal1 straps of
4 um at a 100.8 um pitch, the first VSS strap centred 30 um and the first VDD
strap 50 um east of the core's west edge, each over the full die height,
and Metal5 straps of 2 um at a 15 um pitch over the macros, joined to the
macros' Metal4 supply pins and to the TopMetal1 straps. On a core of
1,588.32 um that gives 16 straps a net (18 in release 2.0), each 1,005.48 um
long. The chip grid's crossings are written from the new DEF into
``signoff/spr_compact.sources.toml`` (224 feed points on VDD and 208 on VSS),
and ``make project-checks-compact`` holds the static drop to the block's
share of 1.0% at full load.

14.7 Closure
------------

The clock, constraints and classes are those of release 2.0, with the flow
changes of section 14.2 (``scan_mode`` free in the flow's branch, annealing
after legal placement) and the place density raised from 0.62 to 0.64, just
above the minimum of 0.62 that the outline leaves. No RTL patch, useful skew
or region was needed. The macro clock lead of 0.85 ns is kept; the tree
gives each macro the tap nearest the lead over the mean of its read
registers. On the release layout (the flow's report after the tree) the
north macros lead by 0.83 to 0.87 ns at the slow corner and 0.36 to 0.38 ns
at the fast corner, and the south macros, whose nearest taps arrive later,
by 0.67 to 0.71 ns and 0.29 to 0.30 ns. The SRAM read keeps +0.461 ns at
sign-off, and hold into the macros +0.101 ns at the fast corner
(``u_line1_green`` ``A_DIN[10]``, run 036).

14.8 Spare islands
------------------

The islands keep the release 2.0 mix and reach rule, with two spare
flip-flops in each island (finding DR-21), so that a fix of two new
registers can use up its nearest island. The plan's window is ten rows tall
(48 x 37.8 um) for the wider island. At this density the free sites of a
window cannot hold an island, so the plan packs each island over the cells of
its window and the spare stage's legal placement moves those cells aside
(``make_room``). The window's density is judged over a 96 x 60.48 um box
around it, the room that legalisation spreads the cells into, at most 0.8
with the island. Islands stand 70 um apart, and a closer island is taken
where that spacing leaves a target short. On the release layout the plan has
64 islands of 20 cells (1,280 cells, 896 spares, 20,437 um2).

The fix that the islands carry is two registers, one clock gate and the
logic of one island (two NAND2, two NOR2, two inverters, an AOI21, an OAI21,
an XOR2, a MUX2 and a BUF8): with each island removed in turn, every kind,
and two flip-flops, still lie within 200 um of every register,
register-port and settings cell and port buffer (``spare-check-compact``).

The spare flip-flops are held unclocked (finding R-10): every input, the
clock among them, is tied low in the island, and they sit on no chain. The
idle load was split by group (``scripts/idle_groups.py``) on release 2.0 and
on a 3.0 layout with clocked spares, and the table below gives each group's
share of full-load cell power.

==========================================  ================  ================  ================
Group, at idle                              2.0, clocked      3.0, clocked      3.0, unclocked
                                            (run 026)         (run 034)         (run 036)
==========================================  ================  ================  ================
Spare flip-flops with their leaf share      1.85%             2.68%             0.00%
Rest of the clock tree                      5.24%             5.06%             4.52%
Other cells                                 1.91%             1.86%             1.93%
Idle share                                  8.99%             9.60%             6.45%
Full-load cell power                        46.228 mW         47.291 mW         45.512 mW
==========================================  ================  ================  ================

Clocked, the 126 spare flip-flops of the 3.0 islands drew 1.36 mW at full
load with their share of the leaves, and the full-load cell power (limit
46.228 mW) and sign-off's power (66.967 mW, goal at most 65.905 mW) both
failed. Unclocked, the tree also lost the leaves that fed them, and the
layout meets both with 0.72 mW to spare (45.512 mW of cells, 65.188 mW at
sign-off). The price is paid by a later fix:
its new registers must take a clock from a free load of a nearby leaf net in
metal, and release 1.3 showed that such a tap arrives early (0.28 ns at the
slow corner there) and sets the fix's hold and setup. A fix must also stitch
its registers into a chain, and until then the spare flip-flops carry no
scan test. Gating its spares behind an island clock gate, enabled by
``scan_en`` for shift, would have kept them on the chains, but with the gate
clocked in every island it saves an estimated 1.0 mW, too little against the
limit, and was not laid out.

14.9 Stage and sign-off
-----------------------

``make compact-final`` lays out the release into ``build/compact/layout/``
from the release 2.0 netlist with ``flow/settings_compact.tcl``, and
``make compact-handoff`` writes its views. ``make signoff`` builds it with the
five earlier layouts and signs it off with ``signoff/spr_compact.toml``,
which includes the locked ``signoff/spr_compact.limits.toml``, the corners,
power setup and design file of release 2.0 and the new chip-grid feed
points, and then runs the project checks of ``signoff/scripts_compact.mk``.

15 Wide-Line Derivative of Release 4.0
======================================

Release 4.0 is a derivative of the block, ``spr_wide``, for a 2,560 x 1,600
diamond-PenTile tablet panel at 60 Hz, whose source lines are 2,560 pixels
long. Six 512x32 macros hold 2,048 pixels a line, so the line buffers become
six ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` macros (416.64 x 336.46 um), of which
640 of 1,024 words are used at 2,560 pixels. The function is that of release
1.3 with lines of up to 1,280 pairs (``interface.rst`` section 8), applied
as one RTL patch to a copy of the sources with both released patches. The
hard macro carries the cell name ``spr_wide`` in every view, so that it
cannot be mixed up with the 140 MHz part in one library. The ports, the
latency of LP + 12 cycles, ``cfg_clk`` and scan shift at 20 MHz, the corners,
uncertainties, port budgets in ns, power ratios, clock gating, the IR-drop
share, the spare rule, the 1.6:1 outline with the long side east-west and
the pin edges and order of release 2.0 are kept.

15.1 Clock
----------

The macro sets the clock. The kit's datasheet gives the 1024x32 macro a
one-cycle access of 7.32 ns at 1.08 V and 125 C, and its Liberty gives a
clock to output of 7.14 to 7.55 ns by load and slew, against 6.27 to 6.69 ns
for the 512x32 macro. At full rate the line buffer reads a line's macros at
one edge and writes them at the next, so a period shorter than the access
would start each write before the read has finished. A clock skew moves
both edges together, and the Liberty has no minimum-period arc, so neither
the flow nor sign-off would see it. The derivative therefore runs at
130 MHz (7.692 ns), which leaves the cycle margin below against the
datasheet's access time at the slow corner. The kit gives no separate cycle
time.

==========================================  ==============  ==============
Figure                                      140 MHz         130 MHz
==========================================  ==============  ==============
Period                                      7.142 ns        7.692 ns
Worst access, datasheet, slow corner        7.32 ns         7.32 ns
Cycle margin                                -0.178 ns       +0.372 ns
Worst clock to output, Liberty              7.551 ns        7.551 ns
Margin against the Liberty's worst          -0.409 ns       +0.141 ns
==========================================  ==============  ==============

At 2,560 pixels the shortest line period is 1,288 cycles (1,280 pairs and
8 cycles of blanking, ``interface.rst`` section 8), and the shortest
1,600-line frame 1,601 x 1,288 + 12 = 2,062,100 cycles, 63.0 Hz at 130 MHz.

15.2 Area budget and outlines
-----------------------------

The budget below starts from release 3.0, whose netlist differs from the
derivative's only in the widths of the line-buffer addresses and the line
counters. The cell figures are estimates until the derivative's first
floorplan replaces them.

===================================================  ============  ===================
Item                                                 Area (um2)    Note
===================================================  ============  ===================
Six macros, 416.64 x 336.46 um                       841,096       478,319 in 3.0
Cells with scan flip-flops, at the floorplan         613,000       611,219 in 3.0
Clock tree, repair, port buffers and diodes          54,000        53,734 in 3.0
Spare islands, about 80 of 20 cells                  25,500        20,437 in 3.0
Halos beside the macros, 12 of 20 x 336.46 um        80,750        no cells
Rows given up beside the macros' pin edges           14,500        no cells
===================================================  ============  ===================

The die is at most 2,458,220 um2, the 2.0 die plus the 362,776 um2 that the
taller macros add. The outlines below are given as dies at 1.6:1 on the
0.48 um site and 3.78 um row grid, with the core inset 10.08 um in x and
11.34 um in y. The logic room is the core less the macros and halos, the
band the core height less two macro rows, and the column the core width
west or east of the macro rows (3 x 416.64 + 2 x 40 = 1,329.92 um).

==================  ===================  ============  ======  ========  ===========  ==========
Outline             Die (um)             Area (um2)    Band    Column    Logic room   Expected
                                                       (um)    (um)      (um2)        util.
==================  ===================  ============  ======  ========  ===========  ==========
goal                1,982.40 x 1,239.84  2,457,859     544.2   316.2     1,466,515    64.2%
mid                 1,881.12 x 1,175.58  2,211,407     480.0   265.5     1,223,655    71.5%
room of 3.0         1,777.92 x 1,111.32  1,975,837     415.7   213.9     991,725      80.1%
==================  ===================  ============  ======  ========  ===========  ==========

The expected utilisation is that of the final layout, cells of about
692,500 um2 with the macros, over the core. The last outline gives the
logic the room that it had in release 3.0. Release 3.0 routed at 74.5% and
its ceiling trial at 75.9% with 3.9% of its core in halos; the derivative's
halos take 4.4% of the mid core and 5.0% of the smallest, so at the same
routed density the ceiling lies near 75% on the mid outline and near 74.8%
on the smallest, below that outline's 80.1%. The budget therefore expects
an outline between the goal and the mid one, and the trials of section
15.5 decide.

15.3 Floorplan
--------------

The data flow of release 2.0 is kept: pixels enter on the west edge, the
line buffers sit in two rows of three macros, north and south, with their
pin edges facing a logic band between them, and the output leaves on the
east edge. The north row keeps R0 and the south row is mirrored (MX), with
40 um channels and 20 um halos east and west of each macro, as in release
2.0. The read registers sit along both pin edges, the decoders and the
window in the west half of the band, the filters and the blend across the
centre, the encoders and output registers at the east end.

The taller macros shorten the band. At the goal it is 544 um high, below
the flow's minimum of 600 um, which was set for the 1,586 um wide band of
release 3.0, but it is 1,962 um wide, and west and east of the macro rows
two columns of 316 um hold cells over the whole core height. A band height
alone is therefore no longer the limit. The flow states the limit as the
band's area and its cut:

- The band and the four column areas beside the macro rows must hold the
  logic at no more than the density of release 3.0's band, 65%
  (685,000 um2 of cells in 1,052,000 um2), so at least 1,065,000 um2. This
  holds on the goal (1,494,000 um2) and mid (1,247,000 um2) outlines and
  fails on the smallest (1,020,000 um2).
- The band must be at least 400 um high, so that the 96 read-data bits of
  each row, the decoders' knots and the window's rows still pass north to
  south over about 2.5 times the 160 um that the read registers and the
  decoders' first stage take at each pin edge.

Each limit is a setting of the flow, checked at the floorplan, in place of
the 600 um height, which stays the rule of the earlier releases. Another
arrangement (macros turned on their side in the columns, or one row of six)
would lengthen the west-to-east flow or leave one row's read data 1,000 um
from the window, and is not tried while two rows fit.

15.4 SRAM read budget
---------------------

The read registers sit at the macro pins and capture at the next edge after
the read, at full rate, at half rate and in the prefetch cycle. The read is
therefore a single-cycle path at every rate, in both constraint sets, with
no exception: a two-cycle exception cannot tell the half-rate read from the
others and would pass a full-rate read short of its period. The class
closes with an earlier macro clock, as in releases 2.0 and 3.0. The budget
is taken at the slow corner with the 5% late derate, against 7.692 ns.

==========================  ===================================================
Path                        Budget
==========================  ===================================================
SRAM read                   clock to output 7.14 to 7.55 ns (7.50 to 7.93 ns
                            derated), the read flip-flop's setup of about
                            0.31 ns and 0.26 ns of uncertainty: 8.07 to
                            8.50 ns against 7.692 ns, so the macro clock must
                            lead its read registers by 0.38 to 0.81 ns and
                            the wire's delay
Lead                        1.15 ns at the slow corner, 0.30 ns over release
                            2.0's 0.85 ns, for the 0.36 ns that the read
                            gains over the period (0.91 ns derated, less the
                            0.55 ns longer period); release 3.0's macros took
                            0.67 to 0.87 ns and kept +0.461 ns
SRAM input setup            7.692 - 0.26 - lead - macro setup (``A_MEN`` and
                            ``A_WEN`` up to 0.97 ns): 5.31 ns at a 1.15 ns
                            lead, for the register's clock to output and the
                            address and enable logic
SRAM input hold             ``A_ADDR`` hold up to 1.38 ns at the slow corner
                            and 0.64 ns at the fast corner, less the lead at
                            that corner (about 0.45 of the slow lead)
Decode                      the read registers stay on ordinary leaves; a
                            read register clocked later than its leaf
                            neighbours is charged to the decode class that
                            it feeds (+0.520 ns at 7.142 ns in run 036,
                            about +1.0 ns at 7.692 ns), not to the read
==========================  ===================================================

The flow places one macro tap for each macro on the ungated part of the
tree, chosen for the arrival nearest the lead over the mean of the macro's
read registers, as in section 13.4. The closure is judged on the flow's
and sign-off's slack of three classes: the SRAM read, the SRAM input and
the decode, at the slow corner, and hold into the macros at the fast
corner.

15.5 Outline trials
-------------------

The derivative's netlist is laid out on the outlines of section 15.2, from
the goal downward, each through the spare islands, the clock tree, global
and detailed routing, and each routed DEF timed by sign-off's slack check
with its own ``--out``. An outline is judged by the global route's
overflow, the congestion map, the router's markers, sign-off's slack by
class at the slow corner and hold at the fast corner, and the room for a
fix. The release takes the smallest outline that routes clean and keeps at
least 0.1 ns of setup and 0.05 ns of hold at sign-off, the margins asked of
a trial in release 3.0. The utilisation ceiling and the room for a fix, in
um2 and cells, come from a detailed-routed trial on the chosen outline with
islands for four in reach, as in section 14.3.

15.6 Pins
---------

The pins keep their release 2.0 names, edges, order, layers and shapes, and
move by the rule of release 3.0 (section 14.5) on the derivative's outline:

- A north or south pin keeps its offset from the nearer end of its segment
  of the 2.0 edge (west column, channel 1, channel 2 or east column). The
  macros are flush with the north and south core edges, so no pin lands over
  a macro or a halo, and the four clock and reset pins stay in channel 1.
- A west or east pin scales with the die height and is rounded half up to
  the 0.42 um track grid. The macros stand 316 um or more from the west and
  east edges, so these pins need no other rule.
- The supply pins are the TopMetal1 straps of section 15.7.

The pin check compares the 4.0 abstract with the 2.0 abstract: signal pins
by this rule, supplies by the grid rule, and it must fail on two pins
swapped.

15.7 Power grid
---------------

The grid rule is that of release 2.0 on the new core: TopMetal1 straps of
4 um at a 100.8 um pitch, the first VSS strap centred 30 um and the first VDD
strap 50 um east of the core's west edge, each over the full die height,
and Metal5 straps of 2 um at a 15 um pitch over each macro, joined to the
macros' Metal4 supply pins and to the TopMetal1 straps. The taller macros
take 22 Metal5 straps a macro instead of 12. On the goal core of
1,962.24 um that gives 19 to 20 straps a net. The chip grid's crossings are
written from the derivative's DEF into ``signoff/spr_wide.sources.toml``,
and the project checks hold the static drop to the block's share of 1.0% at
full load. The macros draw more: a read takes 48.27 pJ and a write
58.92 pJ at the typical corner, against 36.01 and 42.32 pJ for the 512x32
macro, so the SRAM addition to sign-off's power (``macro_mw``, section 6.5)
is derived again from the 1024x32 energies and the workload's duties at
2,560 pixels.

15.8 Closure plan
-----------------

Synthesis maps the patched sources for 7.692 ns at the slow corner with the
settings of release 2.0 (late derate 1.10, high effort). The flow is that
of release 3.0 on the derivative's outline: ``scan_en`` and ``scan_mode``
free in the flow's branch of the constraints, annealing after legal
placement, spare islands before the tree, the macro taps of section 15.4.
Judged at placement and after the tree, and confirmed on the routed DEF by
sign-off's slack:

1. The SRAM read, input and decode classes, by the lead of section 15.4.
2. The filter class. In release 3.0 part of one sharpen stage was placed in
   the west column beside the input pins, so the worst filter path ran
   about 400 um west from the window (finding R-13). The wire by net class
   and the routed-to-Steiner ratio are measured for 3.0 and 4.0, and the
   filter's and sharpen's cells are looked at by site; placement guidance
   is added only where it shortens the filter class and the wire at
   placement.
3. Hold at the fast corner with the 0.1 ns margin into the macros.
4. Full-load cell power at most 42.926 mW, release 2.0's 46.228 mW at
   130 MHz for the same work a cycle. Release 3.0 drew 45.512 mW at
   140 MHz, about 42.26 mW at 130 MHz, so the margin is about 0.7 mW and the
   longer wires of the larger die count against it.

The last violations, if any, are fixed by a scripted ECO stage on the routed
database.

15.9 Spares
-----------

The islands follow the rule of release 3.0: two flip-flops an island, each
kind within 200 um of every register, register-port and settings cell and
port buffer, also with an island removed, and the fix-size item. They are
placed before the tree. Clocked, release 3.0's spare flip-flops added
1.36 mW at full load, more than the margin of section 15.8, so the spare
flip-flops are held unclocked, as in release 3.0, unless the idle split by
group of the derivative shows room. The spare plan names, for each island,
the leaf clock net within reach that a fix would tap, with its free load,
and the spare check fails when an island has none (finding R-14).

15.10 Trials and choice
-----------------------

The derivative's netlist has 41,124 cells and 557,375 um2 before scan, and
608,439 um2 with its scan flip-flops at the floorplan, 0.7% under the
budget's estimate. It was laid out on the three outlines of section 15.2,
each through detailed routing and timed by sign-off's slack check (runs 039
to 041), with the release's settings. ``make wide-trial-NAME`` builds a
trial and ``make wide-trial-slack-NAME`` times it.

==============  ==============  ======  ======  ========  =====  ==========  ========
Trial           Die area (um2)  Band    Util.   Overflow  DRC    Sign-off    Hold
                                (um)                             setup (ns)  (ns)
==============  ==============  ======  ======  ========  =====  ==========  ========
goal            2,457,859       544.2   63.9%   1         0      +0.233      +0.080
mid             2,211,407       480.0   71.3%   0         0      +0.467      +0.059
room of 3.0     1,975,837       415.7   79.5%   6         0      +0.155      +0.076
==============  ==============  ======  ======  ========  =====  ==========  ========

Overflow counts the global route's gcell edges over the adjusted capacity,
DRC the detailed router's markers, and setup is the worst of every class at
the slow corner. The goal outline is slower than the mid one: at the same
placement density the placer spreads the cells over a fifth more room, and
the encoder's and filter's paths run longer. The room outline fails the
band and column area of section 15.3, so its trial lowers the limit for
itself, and its global route overflows on six edges. The release takes the
mid outline, 1,881.12 x 1,175.58 um (90.0% of the die limit), the smallest
that routes with no overflow and no marker and keeps more than 0.1 ns of
setup and 0.05 ns of hold at sign-off. Its band and columns hold
1,250,571 um2 against the limit of 1,065,000 um2.

15.11 Room for a fix
--------------------

The ceiling trial on the chosen outline plans the spare islands for four in
reach, 138 islands instead of 74. The first one (run 042), made with the
spare configuration of the outline trials, routed through detailed routing
with no marker at 72.3%, with one global-route edge over and +0.085 ns of
setup, below the trial margin, because the packed islands push the filter's
and read registers' cells apart. It was repeated with the release's spare
rule, the clock gates of section 15.13 included (run 051). The table
compares the two.

==========================  =============  =============
Figure                      Run 042        Run 051
==========================  =============  =============
Final utilisation           72.3%          72.1%
Global route overflow       1 edge         1 edge
Detailed route markers      0              0
Sign-off setup (ns)         +0.085         +0.147
Sign-off hold (ns)          +0.068         +0.059
==========================  =============  =============

The utilisation check's ceiling is 72.1%, the figure of the release's own
configuration. The release ends at 71.1% (684,370 um2 of cells, run 049;
71.3% before the spare clock gates), which leaves the 22,194 um2 that the
trial adds, about 1,540 cells at the layout's mean cell area or 340 scan
flip-flops, for a base-layer fix, at the cost of setup margin as it is used.

15.12 Closure
-------------

The first layouts on the mid outline found two faults of the flow, each
fixed in the release's settings:

1. The pixel clock's root net filled to the fanout limit of 8 before every
   macro had its tap on it, and two macros took late leaf taps with a lead
   of 0.72 ns. The macro taps now hang from a buffer of their own on the
   clock port (``macro_clock_root_cell``). A first version named that buffer
   like its net, and the timer then read the net's SPEF nodes as the
   buffer's pins and dropped the net's parasitics; the buffer is now named
   apart.
2. The global route left three edges one track over, on Metal2 and Metal4
   beside the TopMetal1 straps of the west column, at about 23% mean usage.
   A placement density of 0.60 instead of 0.64 and one to two tracks less of
   routing reserve on Metal2 to Metal5 end with none. With release 3.0's
   reserve the release placement still leaves one Metal2 edge over, while
   the detailed router leaves no marker either way (run 042).

On the first release layout (runs 043 to 046) the SRAM read closed as
budgeted. The macros led their read registers by 1.17 to 1.21 ns at the slow
corner and 0.50 to 0.52 ns at the fast corner. Sign-off gave the SRAM read
+0.511 ns, the SRAM inputs +0.811 ns and decode +0.788 ns at the slow
corner, and hold into the macros +0.185 ns at the fast corner. The flow's
figures after the tree were +0.478, +0.790 and +0.632 ns. The worst class
was the filter (+0.467 ns), whose second path still runs from the window's
weight row into the west column, where part of one resample stage is placed
beside the input pins. The routed wire was 2.178 m of signal, 0.135 m of
clock and 0.114 m of scan, 1.038, 1.024 and 1.034 of the Steiner estimate,
the same ratios as releases 2.0 and 3.0, so the wire is set at placement; no
placement guidance was added, since the filter kept more than 0.4 ns.

Full-load cell power was 42.882 mW against the limit of 42.926 mW, and
``macro_mw`` is 1.884 mW a macro: the engine leaves out 14.495 pJ a cycle of
the 1024x32 energies at the workload's duties (each macro read in 39.73% and
written in 19.83% of the cycles). Idle was 7.5% and half rate 57.0% of full
load.

The spare clock gates of section 15.13 give the tree 15 more sinks, and the
tree that the builder makes with them has 0.16 ns less latency at the slow
corner (mean register arrival 1.624 ns against 1.786 ns), 28 fewer buffers
and 0.18 mW less power. The macros were already on the earliest nets (their
own buffer on the clock port and the root net), so their lead fell with the
registers' arrival: 1.00 to 1.10 ns at the slow corner and 0.41 to 0.47 ns
at the fast corner, below the planned 1.15 ns. Sign-off of the release
layout (run 049) gives:

==========================  =============  =============
Class (slow corner)         Run 049        Run 046
==========================  =============  =============
SRAM read                   +0.283 ns      +0.511 ns
SRAM inputs                 +0.915 ns      +0.811 ns
Decode                      +0.544 ns      +0.788 ns
Filter                      +0.378 ns      +0.467 ns
Encode                      +0.323 ns
Hold into macros (fast)     +0.146 ns      +0.185 ns
Hold, worst (fast)          +0.045 ns      +0.059 ns
==========================  =============  =============

The SRAM read is now the worst class, with 0.283 ns of the 7.692 ns period
left. The lead of 1.00 to 1.10 ns is still above the 0.38 to 0.81 ns that
the budget of section 15.4 asks before the wire, and the worst path's clock
to output is 7.65 ns derated against the budget's worst case of 7.93 ns. A
larger lead would need the macro taps to arrive earlier than the root net,
or the registers later; neither was tried. The routed wire is 2.192 m of signal,
0.139 m of clock and 0.080 m of scan, 1.038, 1.025 and 1.043 of the Steiner
estimate (``make wire-classes``). Full-load cell power is 42.657 mW
(0.269 mW below the limit), idle 7.3% and half rate 56.8% of full load
(run 049).

15.13 Spares and their taps
---------------------------

The plan has 74 islands of 20 cells (1,480 cells, 1,036 spares,
23,631 um2), with every kind and two spare flip-flops within 200 um of
every target also with an island removed (worst second flip-flop 177.0 um).
The spare flip-flops are unclocked, as planned. On the first release
layout (runs 043 to 046) the taps named from the final layout left 10 of 74
islands without an ungated leaf net of ``pclk`` with a free load within
200 um: the eight islands in the south corners of the columns beside the
macro rows and two in the west column, where every register within 200 um
is behind a clock gate and no clock gate stands within 200 um (run 048).
Clocking those islands' spare clock gates was then estimated at about
0.1 mW from the 126 clocked spare flip-flops of run 034, more than the
0.044 mW left below the power limit, and the tap item failed.

The release now applies a rule at the spare stage, before the tree: an
island whose clock gate has no ungated sink of the pixel clock (a clock gate
or a register on the clock port's net, macros and spares aside) within
200 um gets that gate's clock pin on the clock net, with its enable and test
enable still tied low, so its output stays low; the tree builder then brings
a leaf net into the island (``gate_clock_reach_um`` in
``flow/spares_wide.json``). The rule names 15 islands: the ten above and
five whose nearest ungated sink stood 204 to 241 um away. With them every
island has a leaf net with a free load within 200 um, the farthest tap
132 um away, and the fewest free loads one (run 049). The 15 gates draw
29 uW at full load, and the tree built with them draws 0.18 mW less than
the tree before, so full-load cell power fell from 42.882 to 42.657 mW. The
spare check holds the clocked gates to the rule, recomputed on the placed
layout that the plan was made from, and fails on a gate moved back onto its
tie net (run 048). ``runs/048-taps.png`` shows each island with its tap.

15.14 Placement guides
----------------------

The first resample and sharpen stages of both sites (their ``row_sum``
registers) and the window's weight rows are placed in the west column and
the west end of the band, beside the 540 weight-setting registers, which sit
near the register port on the north-west edge. The worst filter path runs
from the window in the band west to these row sums (finding R-13).

The flow takes placement guides (``place_guides`` in a settings file). After
the first global placement, each guide's registers outside the band are
moved to the nearest point 10 um inside it and held, and the rest is placed
again around them. A placement region does not serve here, because the
placer and the legaliser keep every other cell out of it. Two guides were
tried on the release outline and judged at placement (run 052).

==============================  ==========  ==========  ================
Figure at placement             Release     Guide 1     Guide 2
==============================  ==========  ==========  ================
Registers held in the band      --          622         1,162
Legalised HPWL (m)              2.145       2.206       2.193
First sharpen stage (ns)        +0.244      +0.086      -1.033
Filters (ns)                    +0.385      +0.130      -0.788
==============================  ==========  ==========  ================

Guide 1 holds the row sums, the window's weight rows and its value window;
guide 2 adds the weight settings. The first leaves the weights in the west
column and stretches the logic between them and the row sums over the same
distance as before. The second overfills the band. The placer's choice
follows the weight registers and their nets, so the release takes no guide.

16 Power Recovery of Release 5.0
================================

Release 5.0 is a new base-layer layout of ``spr_wide`` whose standard cells
draw at least 8% less power at full load than release 4.0's: at most
39.24 mW against 42.657 mW, a saving of 3.417 mW. The cell name, function,
ID value (0x5357), latency, ports, pin places and shapes, outline, layers,
clocks, corners, uncertainties, port budgets, power grid, macro places, spare
rule and taps are those of release 4.0, so the top level swaps the GDS,
netlist, SPEF and Liberty and keeps the abstract. What changes inside is the
synthesis settings, the clock tree, cell sizes and the placement. The limit
is set on the cells alone (sign-off's power less its macro power), so that
the SRAM addition of 1.884 mW a macro and the macros' access duties neither
help nor hurt it, and the macro clock stays ungated. Setup must keep
+0.10 ns at sign-off and no timing exception is added.

16.1 Measured split
-------------------

The split below is taken from sign-off's power run of the release 4.0
layout at full load (the workload run, typical corner, DEF 6d10911b). Each
cell's internal, switching and leakage power is that of sign-off's own
instance table, sorted by cell class. Switching power is charged to the
cell that drives the net.

==========================  ======  =========  ==========  =========  =======
Class                       Cells   Internal   Switching   Total      Share
==========================  ======  =========  ==========  =========  =======
Flip-flops                  4,298   17.826     3.114       20.943     49.1%
Combinational cells         33,190  3.684      5.857       9.545      22.4%
Signal buffers, inverters   8,894   0.599      3.723       4.322      10.1%
Clock-tree buffers          863     3.467      3.768       7.235      17.0%
Clock gates                 217     0.434      0.178       0.612      1.4%
==========================  ======  =========  ==========  =========  =======

Figures are in mW (leakage is below 0.01 mW in every class). The
flip-flops' internal power is mostly their clock pins: at about 0.021 pJ a
cycle in the typical Liberty, the 3,000 registers of the window and the two
filter sites, clocked on the 79.4% of cycles on which their half of the
pipeline has valid pairs, take about 6.5 mW, and the registers of the whole
block about 11 mW. The clock-tree buffers' switching power is the tree's
wire and the registers' clock pins. Neither moves without fewer registers
clocked.

The clock-tree buffers are larger than their loads need. The tree below the
root holds 104 buffers of drive 16 (78 upper-level buffers, most at the top
of a gated branch, and 26 leaf buffers) and 174 of drive 8, and their
internal power alone grows with their size:

==========================  ======  ===================  =====================
Clock-tree cell             Cells   Internal (mW)        Internal a cell (uW)
==========================  ======  ===================  =====================
Leaf, drive 2               203     0.226                1.1
Leaf, drive 4               371     1.029                2.8
Leaf, drive 8               123     0.704                5.7
Leaf, drive 16              26      0.404                15.5
Upper level, drive 8        51      0.299                5.9
Upper level, drive 16       78      0.801                10.3
==========================  ======  ===================  =====================

Among the signal buffers, the setup repair's rebuffers (3,893 cells,
1.6 mW) and the 3,808 inverters of synthesis (2.0 mW) are the largest
groups. The split by unit and by switched capacitance (pins against wire,
clock nets against signal nets), and each clock gate's enable duty against
the share of cycles in which one of its registers changes, come from
``make power-split-wide`` (finding R-18).

16.2 Levers
-----------

Three levers of a first draft are already spent in release 4.0 and are not
counted: the line-buffer read and write registers are enabled on exactly
their load cycles at every rate, every flip-flop is the scan cell without
the inverted output, and the SRAM enables are raised only on accesses. The
levers below are estimated from the split, with the saving over the
workload's full window. Each is judged on its own as a routed trial of the
release 4.0 netlist, by sign-off's power and slack checks on that layout,
before it goes into the release. A routed trial takes about three minutes
and sign-off's power and slack three more, so each lever is judged on the
measure of the goal itself rather than an estimate at placement.

=====  ==============================  ==========  ==================================
Lever  Change                          Estimate    Cost
=====  ==============================  ==========  ==================================
L1     Clock tree of drive 2 to 8       0.8 mW     Later register clocks: the SRAM
       below the root                              read gains, the SRAM inputs and
                                                   ports lose the same
L2     Power recovery: cells on paths   0.9 mW     Setup slack given up down to the
       with slack above a guard band               guard band; more hold buffers
       downsized
L3     Synthesis without the 1.10       0.5 mW     Setup at placement; fewer upsized
       late derate                                 cells and rebuffers
L4     Higher placement density         0.3 mW     Routing congestion, room for a fix
       (0.60 to 0.70)
L5     Placement that prices register   0.5 mW     Setup of the filter sites
       clock pins and keeps each
       gate's registers together
L6     Leaf buffers of drive 2 and 4    0.4 mW     Clock slew at the registers
       only
=====  ==============================  ==========  ==================================

The estimates add up to 3.4 mW. L1 takes the 104 buffers of drive 16 below
the root to drive 8 or less (0.6 mW of internal power) and the input pins
that they load off the nets above them. L2 counts about 7% of the 13.8 mW
of combinational cells and signal buffers, the share of cells that a
downsizing pass reaches with 0.3 ns of slack held back. L3 is the share of
the signal buffers and upsized cells that the derate added. L4 counts 5%
less signal wire at about half of the signal switching power. L5 counts a
fifth of the tree's wire. L6 takes the leaf buffers of drive 8 to drive 4
and a part of those of drive 4 to drive 2.

The register enables are the last lever. A register clocked on a cycle in
which it holds can be gated more narrowly in the RTL, with a proof or an
assertion that its held value is never read. The enable duties of
``make power-split-wide`` show whether any group does so; the lever is taken
only if the levers above fall short, because it changes the sources that the
locked bench judges.

The workload's full window holds two frames of four lines, in which each
half of the pipeline has valid pairs on 79.4% of the cycles, against 99.3%
on a 2,560 x 1,600 frame. A lever that saves power while half of the
pipeline is stopped counts about thirty times more in the workload than on
the panel, so ``make power-loads`` also reports the full load over the
steady part of each frame (from LP + 12 to 4 x LP cycles after the frame
starts), and the results give both figures (finding DR-32). The levers
above act on every cycle, so the two figures should move together.

16.3 Tree and SRAM read lead
----------------------------

The macros take their clock from their own buffer on the clock port and the
root net, so their lead over the read registers is the read registers'
latency less a fixed macro path. A tree with less latency at the read
registers shortens the lead one for one and costs the SRAM read its slack.
In release 4.0 the worst macro (``u_line0_blue``) leads the mean of its read
registers by 0.975 ns at the slow corner, and its SRAM read has +0.283 ns.
The lead floor therefore comes from the locked setup goal: a macro's lead
may fall by no more than its SRAM read slack less 0.10 ns, which puts the
floor of the worst macro at 0.792 ns and those of the others at 0.73 to
0.79 ns (findings R-16 and DR-29). A floor from the read budget (0.38 to
0.81 ns) would pass a lead that fails the goal. Hold into the
macros at the fast corner (+0.146 ns in release 4.0) falls by about 0.45 of
any cut in the slow lead. The read registers' branch keeps its latency, or
is delayed on purpose and charged to the decode class (+0.544 ns in release
4.0). The lead check reports each macro's lead over the mean and the
earliest of its read registers at both corners after every tree trial.

Smaller tree buffers (L1, L6) make the tree later, not earlier, so they
raise the lead. The SRAM input class (registers that drive the macros'
address, data and enables, captured by the early macro clock) and the
output ports then lose what the SRAM read gains.

A clock gate clocked earlier than the registers that launch its enable, as
a gate high in the tree is, gives the enable less time; one clocked later
gives it more and costs hold on the enable (finding DR-33). The
gating-enable class is reported in setup and hold at both corners with the
other classes.

16.4 Power measurement
----------------------

Power is measured as in release 4.0: the workload run, its streaming
window, the typical corner and ``macro_mw`` of 1.884 mW a macro. No lever
changes the macros' access duties, so ``macro_mw`` stays. Glitch power is
not counted by sign-off's zero-delay activity, as before.

16.5 Lever trials
-----------------

Each lever was laid out through detailed routing as a trial (``make
lp-trial-NAME``) and judged by sign-off's power and slack checks on that
layout (``make lp-trial-checks-NAME``), in six rounds (runs 056 and 057).
The first two rounds change one setting of release 4.0 on its own netlist,
the third combines them, and the fourth adds the netlists that synthesis
priced by the workload's switching. The table gives the cells' power at full load
(sign-off's power less its macro power), its parts as sign-off sorts them,
sign-off's worst setup and hold slack, and the overflow left by global
routing.

==================  ========  =======  =========  ======  =======  ======  ========
Trial               Cells     Clock    Registers  Logic   Setup    Hold    Overflow
==================  ========  =======  =========  ======  =======  ======  ========
Release 4.0         42.657    7.91     20.94      13.80   +0.283   +0.045  0
tree                42.437    7.53     20.99      13.92   +0.449   +0.031  0
tree_small          42.421    7.51     20.95      13.97   +0.357   +0.054  1
tree8               41.897    7.26     20.91      13.72   +0.212   +0.073  1
recover             42.659    7.91     20.94      13.80   +0.297   +0.043  0
density (0.70)      42.165    7.78     20.86      13.52   +0.187   +0.028  0
dense80             41.516    7.16     20.70      13.65   +0.077   +0.083  2
combined            41.505    7.10     20.84      13.56   +0.230   +0.071  2
priced              42.521    7.68     20.99      13.84   +0.294   +0.073  0
d80_tree8           41.739    7.38     20.75      13.62   +0.167   +0.077  1
d80_tree4           41.179    6.72     20.74      13.72   +0.111   +0.057  0
syn3                42.343    7.80     20.84      13.70   +0.342   +0.067  1
syn1                43.166    8.64     20.89      13.64   +0.099   +0.081  2
syn3_d80_tree8      40.756    6.93     20.53      13.29   +0.132   +0.082  2
syn3_d80_tree4      40.449    6.59     20.56      13.29   +0.269   +0.082  0
syn3_rec10          40.612    6.94     20.55      13.12   -0.146   +0.084  2
syn3_rec05          40.579    6.95     20.54      13.10   -0.375   +0.081  2
syn3_spend          40.732    6.66     20.54      13.53   -0.012   +0.073  0
==================  ========  =======  =========  ======  =======  ======  ========

Power is in mW and slack in ns. ``tree`` builds the tree of drive 2 to 8
below a root of drive 16, ``tree8`` and ``tree4`` also take the roots of the
gated branches to drive 8 (with buffers of drive 2 to 8, or 2 and 4),
``tree_small`` uses drive 2 and 4 below roots of drive 16. ``density`` and
``dense80`` place at 0.70 and 0.80 against 0.60 in release 4.0 (0.90 left no
room for the spare islands). ``recover`` downsizes above 0.30 ns of slack on
global routes, ``rec10`` and ``rec05`` above 0.10 and 0.05 ns. ``priced``
and ``spend`` are the layout tool's own pricing of register clock pins, and
with ``spend`` also of slack beyond the target. ``syn1`` and ``syn3`` are the
netlists that synthesis built with the workload's switching priced at 1 and
3 times the area; the latter has 43,527 cells against 41,130.

The fourth round's best, ``syn3_d80_tree4`` (40.449 mW, +0.269 ns), was
the first release setting. Two more rounds followed (run 057). The fifth
starts from ``syn3_d80_tree4`` (``flow/trials/lp_round5_base.tcl``) and
changes the tree's cells and roots, the setup repair's aim, density, power
recovery above 0.25 ns and the placer's resizing; the sixth starts from the
release settings (``flow/settings_lp.tcl``) and changes one setting, or
takes the netlists of power weight 2 and 5. ``tNN`` names the tree's cells
by drive (``t12`` is drive 1 and 2), ``rN`` the drive of the roots (4 where
not named in a ``t`` trial, 8 in the base), and ``mNN`` the setup repair's
aim ahead of the target in hundredths of a ns.

=====================  ========  =======  =========  ======  =======  ======  ========
Trial                  Cells     Clock    Registers  Logic   Setup    Hold    Overflow
=====================  ========  =======  =========  ======  =======  ======  ========
syn3_d80_tree4         40.449    6.59     20.56      13.29   +0.269   +0.082  0
*Fifth round*
syn3_margin            40.434    6.59     20.56      13.28   +0.286   +0.069  0
syn3_rec25             40.449    6.59     20.56      13.30   +0.312   +0.079  0
syn3_buf4              40.959    6.97     20.59      13.39   +0.312   +0.059  0
syn3_t24r4             40.123    6.26     20.55      13.31   +0.203   +0.065  0
syn3_t124r4            40.517    6.50     20.58      13.43   +0.294   +0.078  0
syn3_t12r8             39.921    5.93     20.46      13.53   +0.049   +0.069  3
syn3_t12               39.609    5.65     20.43      13.53   +0.081   +0.066  0
syn3_t12m10            39.571    5.64     20.44      13.49   +0.034   +0.074  0
syn3_t12m15            39.572    5.61     20.45      13.50   +0.227   +0.077  0
syn3_t12m15p           39.749    5.64     20.45      13.66   +0.156   +0.075  1
syn3_t12r2m15          39.661    5.49     20.46      13.71   +0.109   +0.062  2
syn3_t1m15             40.761    6.03     20.42      14.32   +0.154   +0.067  0
syn10                  41.438    6.63     20.70      14.12   +0.239   +0.069  0
*Sixth round*
Release (run 059)      39.541    5.59     20.45      13.50   +0.243   +0.070  0
r5_h07                 39.553    5.61     20.45      13.49   +0.179   +0.055  0
r5_c40                 40.526    6.25     20.53      13.75   +0.362   +0.009  1
w2                     40.138    5.87     20.60      13.67   -0.135   +0.012  1
=====================  ========  =======  =========  ======  =======  ======  ========

Power in mW, slack in ns, as in the table above. ``margin`` aims setup
repair 0.05 ns short of the target and ``rec25`` recovers power above
0.25 ns, which changed nothing; ``buf4`` builds the tree of drive 4 alone;
``t12m15p`` is ``t12m15`` with the layout tool's pricing of register clock
pins; ``syn10`` is the netlist of power weight 10 on the fifth round's base.
In the sixth round ``h07`` aims hold repair at 0.07 ns, ``c40`` limits the
leaf clusters to 40 um, and ``w2`` lays out the netlist of power weight 2.
Five trials stopped before routing: ``syn3_d85`` (density 0.85), ``r5_d82``
(0.82) and ``w5`` (weight 5) at the spare plan, which found 38, 19 and 12
registers with fewer than two candidate windows within reach; ``syn3_keep0``
(the placer's resizing kept at every overflow) at the spare plan too (95
registers); ``syn3_keep0d70`` (the same at 0.70) at the clock tree, which
found 38 cells under the names of ``u_line0_blue``'s read registers where
the flow expects 32; and ``r5_port2`` (port buffers of
drive 2) at the spare plan, which found no port buffer of the cell it
looks for.

Drive 1 and 2 in the tree is the largest step of the last rounds: the clock
tree's buffers fall from 7.33 mW in release 4.0 to 5.07 mW (``make
power-split-wide``): 1,163 buffers against 870, at 1.4 uW of internal power
each against 4.0 uW. It makes the register clocks
later, and with them the read registers' clock, so the SRAM read keeps its
slack (section 16.6); what it costs is the decode class, whose launching
settings registers (``u_settings.g_decode[*].active``) sit on short
branches: sign-off's setup fell to +0.081 ns in ``t12``, below the goal's
+0.10 ns. Setup repair aimed 0.15 ns ahead of the target gives +0.227 ns
with no loss of power in the measure (``t12m15`` against ``t12``). Roots of drive 2 leave overflow, and drive 1 alone, or
drive 4 beside 1 and 2, draws more.

The levers and what they gave against their estimates:

=====  ==============================  ==========  ==========================
Lever  Change                          Estimate    Measured
=====  ==============================  ==========  ==========================
L1     Clock tree of drive 2 to 8       0.8 mW     0.22 mW (tree), 0.76 mW
       below the root                              with the gated roots at 8
L2     Power recovery                   0.9 mW     0 at 0.30 ns; 0.14 to
                                                   0.18 mW at 0.10 and
                                                   0.05 ns, at the cost of
                                                   setup (-0.146, -0.375 ns)
L3     Synthesis priced by switching    0.5 mW     0.31 mW alone, 0.73 to
                                                   0.98 mW with L1 and L4
L4     Placement density 0.60 to 0.80   0.3 mW     0.49 mW at 0.70, 1.14 mW
                                                   at 0.80; above 0.80 the
                                                   spare plan has no room
L5     Register clock pins priced       0.5 mW     0.14 mW; with slack
                                                   spent, setup -0.012 ns
L6     Tree buffers of drive 2 and 4,   0.4 mW     0.31 to 0.56 mW with L4
       then 1 and 2                                (drive 2 and 4), 0.87 mW
                                                   more with drive 1 and 2
=====  ==============================  ==========  ==========================

Two estimates were wrong in kind. Nearly every logic cell is already of the
smallest drive (39,621 of 40,884 signal cells), so downsizing has little to
act on, and power recovery mostly takes out buffers that the setup repair
then needs. The clock tree's power varies by 0.3 to 0.5 mW between trees
built from nearly equal placements, more than some levers give, so a lever
is only taken where it shows in more than one trial. The split's flip-flop
clock pins (12.3 mW) and the data energy of the registers (5.4 mW) are set
by the locked function and workload, and no layout lever moves them.

The release takes ``t12m15`` on the release settings: the netlist of weight
3 placed at 0.80, a tree of drive 1 and 2 under roots of drive 4, and setup
repair aimed 0.15 ns ahead. A gate pin that the repair hangs on an input
port's net beside the port buffer moves behind the buffer
(``port_loads_behind_buffer``), since sign-off's port buffer rule failed the
first build of these settings on ``pclk_rst_n``, and the macros' own clock
buffer on the port, which no macro tap takes with this tree, is taken out
before detailed routing (section 16.6), since the hand-off check failed its
unrouted net in run 058. Its cells draw 39.541 mW at full load, 3.116 mW
(7.3%) below release 4.0, with +0.243 ns of setup, +0.070 ns of hold and no
overflow (run 059). The goal of 39.24 mW is missed by 0.301 mW after three attempts that each combine the levers in another
way (tree and density, priced synthesis with them, and power recovery or
spent slack on top) and two further rounds on the tree, and stays pending
(section 16.8).

The steady part of each frame (finding DR-32) is measured by ``make
power-loads`` on the sign-off run: release 5.0's cells draw 48.289 mW over
the steady windows against release 4.0's 52.072 mW, 3.783 mW (7.3%) less,
the same share as over the full window (3.116 mW of 42.657). The levers act
on every cycle, as section 16.2 expected, so the workload's short frames do
not over-credit them. Idle draws 2.517 mW (6.4% of full load, limit 15%)
and half rate 22.410 mW (56.7%, limit 60%), run 059.

16.6 Closure, tree and lead
---------------------------

Closure is judged by class at the slow corner in setup and at the fast
corner in hold, on the final DEF and the flow's extraction (``make
timing-classes-lp``, ``flow/report_classes.tcl``), and by sign-off's slack
over every mode and corner. The gating-enable class (every working clock
gate's ``GATE`` pin) is one of the classes (finding DR-33).

=============  ==============  ==============  ==============  ==============
Class          Setup slow 4.0  Setup slow 5.0  Hold fast 4.0   Hold fast 5.0
=============  ==============  ==============  ==============  ==============
SRAM read      +0.311          +0.272          +2.039          +1.989
SRAM input     +1.010          +1.726          +0.148          +0.114
Decode         +0.624          +0.405          +0.086          +0.084
Gate enable    +1.373          +1.106          +0.251          +0.245
Window         +1.356          +1.371          +0.084          +0.101
Filters        +0.529          +0.417          +0.117          +0.090
Blend          +0.397          +0.317          +0.091          +0.083
Encode         +0.368          +0.327          +0.119          +0.062
Settings       +1.373          +1.106          +0.101          +0.083
Inputs         +2.167          +1.900          +0.107          +0.122
Outputs        +2.263          +2.166          +0.142          +0.164
All            +0.311          +0.272          +0.062          +0.062
=============  ==============  ==============  ==============  ==============

Slack in ns, from the flow's extraction, which puts the SRAM read about
0.03 ns above sign-off. Sign-off's own worst setup on release 5.0 is
+0.243 ns, on the decode class (``u_settings.g_decode[6].active`` into a
degamma stage), and its worst hold +0.070 ns at the fast corner; the locked
goal asks +0.10 ns of setup. Decode loses most against release 4.0
(+0.405 against +0.624 ns in the flow), since its launching settings
registers sit on short branches of the later tree.

The smaller tree makes the registers' clocks later, the read registers'
too. The flow's tap search (``flow/cts.tcl``) hangs each macro from the
ungated net whose arrival brings it nearest the planned lead over the mean
of its read registers. In release 4.0 those were the earliest nets, the
macros' own buffer on the clock port and the root net (macro clock
arrivals of 0.57 to 0.66 ns at the slow corner in the flow's estimate after
the tree). With the later tree of release 5.0 the search takes later nets,
leaf and third-level nets of the tree (arrivals of 1.32 to 1.54 ns), so the
macros' clock moves later with their read registers and the lead stays near
the plan. The macros' own buffer on the port is then left driving nothing,
and the detailed-route stage takes it out (``flow/detail_route.tcl``), so
that the port drives the tree's root alone. The leads after routing (``make
macro-lead-wide CHECK_RELEASE=5.0``, flow extraction):

===================  ===========  ===========  ===========  ===========  ========
Macro                Lead 4.0     Lead 5.0     Read 5.0     Floor 5.0    Margin
===================  ===========  ===========  ===========  ===========  ========
``u_line0_blue``     0.997        1.095        +0.382       0.813        +0.282
``u_line0_green``    1.082        1.245        +0.604       0.741        +0.504
``u_line0_red``      1.046        1.018        +0.358       0.761        +0.258
``u_line1_blue``     1.028        0.954        +0.272       0.782        +0.172
``u_line1_green``    1.095        1.137        +0.506       0.731        +0.406
``u_line1_red``      1.050        1.193        +0.557       0.737        +0.457
===================  ===========  ===========  ===========  ===========  ========

Leads in ns at the slow corner over the mean of the read registers; the
floor is the lead less the read slack less 0.10 ns (section 16.3). Every
macro stays above its floor, the least by 0.172 ns (``u_line1_blue``,
whose tap gives the shortest lead). Hold into the macros at the fast
corner falls from +0.148 to +0.114 ns, with the SRAM input's setup up from
+1.010 to +1.726 ns. No timing exception is added: the constraints are release 4.0's, and
sign-off's ``exceptions`` check counts them against the limit of 16.

16.7 Spares, scan and room
--------------------------

The spare rule and its taps are release 4.0's (section 15.13): the same
configuration (``flow/spares_wide.json``), islands planned for two in reach,
and a spare clock gate put on the clock net where an island has no ungated
leaf within 200 um. At densities of 0.82 and above the plan came out short
of candidate windows (trials ``r5_d82`` and ``syn3_d85``), which bounds
lever L4. The spare checks, the scan flush and the clock
gating coverage run on the 5.0 layout as project checks (run 059).

The release layout has 67 islands, 10 of whose clock gates go on the clock
net by the 200 um rule (release 4.0: 74 and 15), and ends at 72.0% of the
core (703,060 um2 of cells; release 4.0: 71.1%). The room for a base-layer
fix comes from a ceiling trial (``make lp-trial-release_ceiling``, run 057):
the release settings and netlist with the islands planned for four in reach,
as in release 4.0's run 051. At the release's density of 0.80 the doubled
plan found no window within 120 um of one of its points, so the trial places
at 0.75 (``flow/trials/lp_release_ceiling.tcl``). It places 128 islands and
routes through detailed routing with no overflow and no router marker at
72.8% (720,702 um2), with +0.108 ns of setup and +0.071 ns of hold at
sign-off. The room is the 17,642 um2 of cells that the trial adds to the
release layout, about 270 scan flip-flops, with the setup margin falling
toward +0.108 ns as it is used: less than release 4.0's 22,194 um2, since
the release's own cells take 18,690 um2 more than release 4.0's (the priced
netlist's 2,400 more cells, and 1,075 hold buffers against 193). The utilisation
check keeps release 4.0's ceiling of 72.1% on the same outline, which the
release layout meets.

16.8 What stays open
--------------------

The cell power goal is missed by 0.301 mW (0.71% of release 4.0's figure).
What limits it is the part of the split that no layout setting moves: the
flip-flops' clock pins (12.3 mW) and data energy (5.4 mW), which the locked
function and workload set, and the combinational and buffer power of the
filter sites, which the priced netlist already trims. Of the remaining
levers:

- The 71 clock gates of the settings, the register port and the stream's
  measurement registers are clocked on every cycle and never enabled in the
  workload (``make power-split-wide``, section 4). Their own power is
  0.134 mW on the release layout; with the tree's leaves and wire that feed
  them, an outer clock gate in the RTL on the register-write strobe could
  save an estimated 0.2 to 0.25 mW, short of the 0.301 mW alone. It needs a
  second level of clock gating, which the flow's tree, the spare plan and
  the gating checks have not been built or tested for, and a change to the
  sources that the locked bench judges. A probe outside the repository put
  such a gate in front of the eight families of staged-register gates on a
  copy of the release's sources and laid it out with the release settings:
  the spare plan found six registers short of candidate windows at a
  density of 0.80, and at 0.79 global routing left one edge over, so the
  release gates stopped both builds and the saving was not measured. The
  release settings leave little room for a change of the netlist.
- The 47 ungated flip-flops of the top level, the valid and tag pipeline
  (``valid``, ``first_tag``, ``last_tag``, ``frame_tag``, ``odd_tag``), are
  clocked on every cycle and change on few (section 4 of the split). Gating them
  needs an enable on the pipeline's valid bits, an RTL change of the
  control path that was not tried.
- Higher density than 0.80 would need a spare plan with fewer or smaller
  islands, which the release 4.0 rule does not allow.

The release therefore stands at 39.541 mW with the goal listed as pending,
and everything else of release 4.0 kept.

.. ===========================================================================
.. spares_140.rst: spare islands of release 2.0
.. ===========================================================================

14.6 Spare Islands of Release 2.0
=================================

Release 2.0 is a new base layout, so its spare islands are placed in the flow
after legal placement and before the clock tree (stage ``5_spares``), rather
than into fillers of a routed database as in release 1.2. The spares are
there for later fixes in the metal and via layers alone, as in sections 11
and 12.

14.6.1 Reach rule
-----------------

The fix of release 1.3 used up most of its nearest island and left 54 to 70
registers more than 200 um from a free spare of some kinds. For release 2.0
every register, every cell of the register port and the settings, and every
port buffer that detailed placement inserts (one a port) must have a spare of
each kind within 200 um (Manhattan, cell centre to cell centre, as in
section 11.2) in at least two islands. A fix may then use up its nearest
island, and every such cell still has each kind within reach. On the placed
layout these are 4,364 cells: 4,145 registers, 66 cells named
``u_regport.*`` or ``u_settings.*``, and 153 port buffers.

14.6.2 Island mix
-----------------

Each island holds the cells below. The mix is that of section 11.1 with one
flip-flop in place of two. Every register now sees at least two islands, so
at least two spare flip-flops, and each spare flip-flop is a clock sink of
the tree and the widest cell of the island.

=======  ======================  =====  ==========================================
Kind     Cell                    Count  Connections
=======  ======================  =====  ==========================================
flop     ``sg13g2_sdfrbpq_1``    1      CLK on ``pclk``, scan enable and chain link
                                        as in section 14.6.4, D tied low, RESET_B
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

14.6.3 Island places
--------------------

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
Candidate windows         7,724
Islands                   80 (79 from the windows, 1 infill)
Cells                     1,440: 1,040 spares and 400 tie cells
Area                      19,886 um2, 0.98% of the 2,031,377 um2 core
Utilisation, final        56.4% without spares, 57.3% with them
========================  =============================================

The islands stand in the logic band between the macro rows, in the columns
west and east of the macros, and in the north-west corner beside the
register port. The worst distances over all 4,364 cells are listed below, to
a spare of each kind in the nearest island and, the rule of section 14.6.1,
in the second island (``make spare-check-140`` on the final layout).

======  ==================  ==================
Kind    Nearest island      Second island
======  ==================  ==================
flop    182.5 um            193.3 um
icg     175.9 um            191.8 um
nand    174.5 um            178.3 um
nor     169.4 um            182.6 um
inv     174.4 um            183.4 um
aoi     179.0 um            188.5 um
oai     184.4 um            195.3 um
xor     170.0 um            189.4 um
mux     184.3 um            196.1 um
buf     183.1 um            194.0 um
======  ==================  ==================

14.6.4 Stage
------------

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

14.6.5 Scan
-----------

The release keeps every flip-flop in the eight scan chains, spares included.
The chains are stitched in stage ``3_scan``, before the spares exist, so the
spare stage puts each spare flip-flop into the link of chains 0 to 6 whose
detour through it is shortest: the scan input of a rising-edge pixel-clock
register moves to the spare's output, and the spare's scan input takes that
register's old scan net. No spare follows a synchroniser's first stage. The
chains grow by 80 flip-flops to 4,225, and the shift paths get hold repair in
the tree stage with the rest. Half of the links cost no extra wire, and the
islands in the corners west of the macros cost up to 476 um.

``scripts/scan_flush.py`` and ``scripts/gating_coverage.py`` are run without
``--spares`` on the grade (``make scan-flush-140`` and ``make
gating-coverage-140``): the spare flip-flops are clocked and in a chain, so
both count them as registers. With ``--spares`` the release 1.2 checks call
them spares in use.

14.6.6 Checks
-------------

``make spare-check-140`` runs ``scripts/spare_check_140.py`` on the final
layout. It holds the islands to the plan (counts by kind, names, FIXED places
and orientations), the ties and their loads, the isolation of the logic
spares, the spare flip-flops' clock, scan enable and chain links, the 200 um
reach of every kind, and the reach with each of the 80 islands removed in
turn. A port buffer that hold repair turned into a delay cell, or that has a
delay cell between it and its port, still counts by its name.

``make spare-check-140-faults`` must see the check fail on two copies of the
final layout. In the first, the inverters of ``spare_32`` are taken out; the
plan lists it as one of exactly two islands with an inverter in reach of 56
cells. The removal item then fails: without ``spare_28`` 41 registers, and
without ``spare_45`` 14, have no inverter within 200 um, the worst at
238.1 um. In the second, one input of ``spare_00_nand0`` is left open, and
the tie item fails.

14.6.7 Effect on the layout
---------------------------

The table below compares the flow's own reports at the slow corner without
the islands (``5_spares`` equal to ``5_placed``) and with them. Routing ends
with no router or antenna violation in both.

==============================  ==============  ==============
Report                          Without spares  With spares
==============================  ==============  ==============
Worst setup slack, tree         0.386 ns        0.530 ns
Worst setup slack, global route 0.393 ns        0.509 ns
Worst setup slack, final        0.465 ns        0.390 ns
Worst hold slack, final         0.067 ns        0.077 ns
Final design area               1,145,173 um2   1,164,838 um2
==============================  ==============  ==============

The final worst path moves from the SRAM read (0.465 to 0.600 ns) to the
first filter stage (0.473 to 0.390 ns), and crosses the box of island
``spare_58``. The two stages before routing gain where the final figure
loses 75 ps. Whether the loss comes from the islands' sites or from the
spread of routing and extraction on a changed tree has not been separated.

.. ===========================================================================
.. 025-layout-140.rst: first layouts of the 140 MHz grade
.. ===========================================================================

=============================================
Run 025: first layouts of the 140 MHz grade
=============================================

Run 025 covers the layouts of release 2.0 from the first synthesis at
7.142 ns to the layout that the sign-off run 026 judged, in the working tree
from commit 25d9d98 to c810299. Each change was judged by class on the flow's
own timing after the tree (``build/spr140/layout/6_cts.endpoints.tsv``,
sorted by ``scripts/timing_classes.py``) and confirmed with sign-off's slack
check on the routed DEF, each with its own ``--out``.

1 Synthesis
===========

``make spr140-synth`` maps the sources with both patches at 7.142 ns, with a
late derate of 1.10 and the synthesis tool's high effort. It counts 41,588
cells (4,145 registers) and 558,952 um2, against 40,755 cells and
551,201 um2 for the same sources at 8.695 ns. Its estimate meets the clock
in every class but the SRAM read, which it times with an ideal macro clock::

    [FLOW-040] 41594 cells, 4145 of them registers, area 1037271.8; the clock of 7.14 ns
               is missed by 0.02 ns, by an estimate of the layout
    [FLOW-046] the latest path runs from u_linebuf/u_line0_blue/u_macro/A_DOUT[0] to
               u_linebuf/g_line[0].g_channel[0].word[0]$_DFF_P_/D

A build at the default effort and the layout's own derate of 1.05 gave the
same estimate with 41,289 cells; it was not laid out.

2 First layout
==============

The netlist went through the 115 MHz stage scripts with the grade's
constraints and a macro clock lead of 0.85 ns, with no spare islands yet.
Routing ended with no violation. The flow's timing after the tree already met
the clock:

===========  ==============  ===============  ===========
Class        After the tree  Global route     Final
===========  ==============  ===============  ===========
filter       +0.405          +0.393           +0.473
encode       +0.386          +0.519           +0.562
sram_read    +0.452          +0.471           +0.465
decode       +0.509          +0.466           +0.528
crossing     +0.708          +1.863           +1.366
reset        +0.853          +1.274           +1.339
scan_enable  +1.372          +1.582           +1.753
===========  ==============  ===============  ===========

``signoff run signoff/spr_140.toml --only slack`` gave setup +0.435 ns
(filter, ``u_window.green_window[120]`` to ``g_site[1].u_sharpen.green_max_1[6]``),
SRAM read +0.487 ns, crossing +1.019 ns and hold +0.060 ns. A whole sign-off
of this layout without ``--record`` (31 minutes) passed 28 checks and failed
two::

    FAIL  electrical   13 of 19 items passed, 582 s
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_1_0__f_pclk/X 9 (at most 8)
    ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for spr_140: run once with --record, and commit it

At the 0.85 ns lead all six macros had taken the same early tap, whose net
then drove nine loads. The tap choice now passes over a net that earlier
macros filled (commit a2a2778); the 1.0 to 1.3 DEFs still rebuild byte for
byte. The record is written by run 026.

3 Scan-enable budget
====================

The same placed layout was taken through the tree stage once more with the
115 MHz budget of 3.5 ns on ``scan_en`` in the flow's branch. Repair then
closed a class that sign-off never times and paid for it elsewhere:

===========  ================  ==================
Class        ``scan_en`` 0 ns  ``scan_en`` 3.5 ns
===========  ================  ==================
scan_enable  +1.372            +0.288
filter       +0.405            +0.246
encode       +0.386            +0.247
decode       +0.509            +0.404
===========  ================  ==================

The grade keeps the 0 ns budget (``constraints/spr_140_func.sdc``).

4 Spare islands
===============

The spare stage ``5_spares`` places 80 islands before the tree
(``doc/plan.rst`` section 13.7). With them and the tap rule, sign-off's slack
on the routed DEF was +0.308 ns (filter) and hold +0.062 ns, and
``electrical`` and ``clocks`` passed. The global route ended with one gcell
edge over the adjusted Metal2 capacity by one track, with free tracks on it::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

5 Pins
======

The pin check against the release 1.3 abstract found 98 signal pins moved
(50 of 51 pixel inputs, every pixel output and four scan outputs), because
the pin placer places pins within their stretch by the netlist's connections.
The grade now places every signal pin from a table written from the release
1.3 DEF (``flow/pins_115.tcl``, commit c810299). All 160 signal pins of the
2.0 DEF then stand at the release 1.3 places, and the global route ends with
no overflow::

    Total          1464490        315950           21.57%             0 /  0 /  0

6 Layout of run 026
===================

The layout with pins from the table, spares and the tap rule is the one that
run 026 signs off. Its figures before the record run are listed below
against the baseline (run 024), at the slow corner in ``func``.

===========  ===============  ===========  ===================  ==============
Class        Release 1.3      Flow, tree   Flow, final          Sign-off
===========  ===============  ===========  ===================  ==============
filter       -0.572           +0.443       +0.417               +0.332
sram_read    -0.286           +0.480       +0.489               +0.497
crossing     -0.287           +0.753       +1.541               +1.206
reset        -0.370           +0.901       +1.278               +1.149
decode       -0.362           +0.568       +0.581               +0.508
encode       -0.335           +0.593       +0.558               +0.543
sram_input   -0.059           +1.167       +1.400               +1.181
pixel_in     +1.649           +1.543       +1.592               +1.486
pixel_out    +1.779           +1.739       +1.755               +1.873
hold, fast   +0.041           +0.099       +0.076               +0.069
===========  ===============  ===========  ===================  ==============

The macro clock leads at the slow corner are 0.74 to 0.91 ns over the mean
of each macro's read registers, and 0.31 to 0.40 ns at the fast corner.
``signoff run signoff/spr_140.toml --only slack,electrical,clocks`` passed
all three checks (setup +0.332 ns, hold +0.069 ns). The pin check passed
with 162 of 162 pins equal in shape and place, and the hand-off check passed
every item of the six views against that run.

``025-final.png`` is the routed layout and ``025-paths.png`` the worst
paths of sign-off's report over the die: the worst (magenta) runs from the
window registers to the first sharpen stage in the west half of the band.

7 Trials for the utilisation ceiling
====================================

Before the pin table, three trial global routes stood at 56.4% (no spares)
and 57.3% (with spares, once with a placement density of 0.60 and once with
a netlist synthesised with a late derate of 1.20, 6,700 um2 larger). Each
ended with one gcell edge over the adjusted capacity and free tracks on it,
and none was taken further. The ceiling of the utilisation check is 57.5%.

After the release run 027, one more trial took the signed-off placement
(``5_placed`` of run 026) with islands planned for three in reach instead of
two (113 islands, 2,034 cells, 1.38% of the core) through the tree and the
global route. At 57.6% its global route ended with no overflow::

    Total          1464490        318743           21.76%             0 /  0 /  0

and its timing was met there (setup WNS 0, hold +0.099 ns).

Unchecked
=========

No layout here had a whole sign-off but the first. Power was not measured
before run 026.

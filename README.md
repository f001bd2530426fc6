# Pisgah-SPR

Pisgah-SPR (`spr`) is the subpixel rendering engine of a mobile OLED display
driver. It takes a gamma-encoded RGB stream of two pixels per cycle and drives
the source-driver latches of a diamond-PenTile WQHD panel with two sites of
green and red-or-blue per cycle. Red and blue are resampled in linear light by
a 3x3 area filter, blended with a sharpening kernel under a green-gradient
detector, and clamped to the local green range at edges. The block is hardened
flat on IHP SG13G2 with six 512x32 single-port SRAMs as line buffers, in two
speed grades, 115 MHz (releases 1.0 to 1.3) and 140 MHz (release 2.0), and at
140 MHz on an outline 22.8% smaller (release 3.0). Its wide-line derivative
`spr_wide` (release 4.0) takes lines of up to 2,560 pixels in six 1024x32
SRAMs at 130 MHz, and release 5.0 is a new base-layer layout of it with
7.3% less standard-cell power at full load on the same outline and pins.
Each is handed to chip integration as a hard macro.

<img src="runs/059-layout.png" alt="routed layout of spr_wide, release 5.0" width="480">

## Release 5.0

Release 5.0 is a new base-layer layout of `spr_wide` (release 4.0) whose
standard cells draw less power at full load, on the same outline and pins:
the cell name, function and ID value (0x5357), latency LP + 12, ports, pin
places and shapes, outline, layers, clocks, corners, uncertainties, port
budgets, power grid, macro places, spare rule and taps are those of release
4.0, so the top swaps the GDS, netlist, SPEF and Liberty and keeps the 4.0
abstract ([doc/plan.rst](doc/plan.rst) section 16,
[doc/integration.rst](doc/integration.rst) section 16). The sources are
release 4.0's patched copy without change; what changes is synthesis, the
clock tree and the placement.

The goal is at most 39.24 mW of cells at full load (sign-off's power less
its macro power), 8% below release 4.0's 42.657 mW. Release 5.0 draws
**39.541 mW**, 3.116 mW (7.3%) less, and misses the goal by 0.301 mW; the
goal stays pending (`signoff/pending`). The split by class against release
4.0 (`make power-split-wide`, [runs/power-split-4.0.txt](runs/power-split-4.0.txt),
[runs/power-split-5.0.txt](runs/power-split-5.0.txt)):

| Class (mW at full load) | 4.0 (run 049 layout) | 5.0 (run 059 layout) | Change |
|---|---|---|---|
| Flip-flops | 20.942 (clock pins 12.435) | 20.450 (clock pins 12.334) | -0.492 |
| Combinational cells | 9.515 | 9.128 | -0.387 |
| Signal buffers and inverters | 4.259 (hold buffers 0.030) | 4.354 (hold buffers 0.208) | +0.095 |
| Clock-tree buffers | 7.328 (870 cells) | 5.067 (1,163 cells) | -2.261 |
| Clock gates | 0.582 | 0.522 | -0.060 |
| Spare cells | 0.029 | 0.020 | -0.009 |
| Cells | 42.657 | 39.541 | -3.116 |

What each lever gave, from routed trials judged by sign-off's power and
slack (runs 056 and 057, [doc/plan.rst](doc/plan.rst) section 16.5):

| Lever | Estimate | Measured |
|---|---|---|
| Placement density 0.60 to 0.80 (0.82 and above leave no room for the spare islands) | 0.3 mW | 0.49 mW at 0.70, 1.14 mW at 0.80 |
| Synthesis priced by the workload's switching (power weight 3) | 0.5 mW | 0.31 mW alone, 0.73 to 0.98 mW beside the others |
| Clock tree of smaller buffers: drive 2 to 8, then 2 and 4 with roots of 8 | 0.8 + 0.4 mW | 0.22 to 0.76 mW, then 0.31 to 0.56 mW more |
| Tree of drive 1 and 2 under roots of drive 4, setup repair aimed 0.15 ns ahead | (not estimated) | 0.877 mW more (40.449 to 39.572 mW) |
| Power recovery above a guard band of 0.05 to 0.30 ns | 0.9 mW | 0 to 0.18 mW, with sign-off setup down to -0.375 ns: not taken |
| Register clock pins priced in placement, slack spent on power | 0.5 mW | 0.14 mW, setup -0.012 ns with slack spent: not taken |

The flip-flops' clock pins (12.3 mW) and data energy (5.4 mW) are set by the
locked function and workload and no layout lever moves them. An RTL lever
remains, not tried: the 71 clock gates of the settings, register port and
stream measurement registers are clocked on every cycle and never enabled
in the workload, and an outer gate on the register write strobe is
estimated at 0.2 to 0.25 mW, short of the gap alone.

The smaller tree makes the registers' clocks later, the read registers' too,
and the flow's tap search hangs the macros from later nets of the tree to
keep their lead, so the macros' own buffer on the clock port is left idle and
is taken out before detailed routing. The SRAM read keeps its lead: every macro stays above the lead floor
that the +0.10 ns setup goal gives, the least by +0.172 ns (`make
macro-lead-wide`, finding R-16), and sign-off's worst setup is +0.243 ns on
the decode class, hold +0.070 ns. The worst paths of the release layout are
<a href="runs/059-paths-5.0.png">drawn over the die</a> (finding R-17), and
the clock trees of 4.0 and 5.0 side by side in
<a href="runs/059-clock-tree.png">the clock-tree picture</a>.

Run 059, from a clean clone of ae85fb9 beside the lock with `make signoff
SIGNOFF_FLAGS="-j 8 --record"`, built release 5.0 and the seven earlier
layouts (byte for byte as released) and gave SIGNOFF OPEN on
`signoff/spr_wide_lp.toml`: 28 checks passed, among them the lock, DRC with
the kit's main and extra rules, LVS, antennas, IR, coverage (99.5% of
branches) and mutants on the release's copy of the sources, and 7 of the 8
goals; the cell power goal is open at 39.541 mW. Of the 32 project checks,
31 passed and `power-loads` failed on the same figure
([runs/059-signoff-lp-record.rst](runs/059-signoff-lp-record.rst)). Run
058, on the layout before the idle port buffer was taken out, failed the
hand-off check on that buffer's unrouted net
([runs/058-signoff-lp-first.rst](runs/058-signoff-lp-first.rst)); the lever
trials are runs 056 and 057
([runs/056-levers-lp.rst](runs/056-levers-lp.rst),
[runs/057-levers-lp.rst](runs/057-levers-lp.rst)). CI passed on clean
clones of ae85fb9 and 473ac5e with an empty HOME: 23 steps, 0 failed, with
the 5.0 flow to placement and its early sign-off.

The shift mode times `scan_en` with the locked budget of 0 to 20 ns on both
clocks (it was held at 1 there before and at 0 in `func`, so no mode timed
its tree), and the crossing bounds of `shift` start at the registers of each
clock so that they do not take its `cfg_clk` budget to the `pclk` registers
(15 exceptions, one fewer). Every one of the 4,293 scan-enable pins of the
5.0 layout is timed from `scan_en`: setup +24.198 ns at the slow corner,
hold +0.326 ns at the fast corner (`make scan-enable-timing`), and the shift
views carry its arcs. Run 061, from a clean clone of ae91ed8 beside the lock
with `make signoff SIGNOFF_FLAGS="-j 8 --record"`, gave SIGNOFF OPEN again on
the same DEF with the same figures but the endpoint counts and exceptions,
the cell power goal open at 39.541 mW, and 33 of the 34 project checks
passed, `power-loads` failing on the same figure
([runs/060-scan-enable-shift.rst](runs/060-scan-enable-shift.rst),
[runs/061-signoff-lp-scan-enable.rst](runs/061-signoff-lp-scan-enable.rst)).

## Release 4.0

Release 4.0 is `spr_wide`, a derivative for a 2,560 x 1,600 tablet panel at
60 Hz, whose source lines are 2,560 pixels long. The line buffers are six
1024x32 macros (640 of 1,024 words used), lines run from 2 to 1,280 pairs,
the WIDTH error starts above 1,280 pairs, and the ID register reads 0x5357
([doc/interface.rst](doc/interface.rst) section 8). The change is one RTL
patch (`eco/wide_rtl.patch`) and one bench patch (`eco/wide_bench.patch`),
applied by make after both released patches to a copy of the locked
sources. The cell name is `spr_wide` in the netlist, LEF, GDS, SPEF and
Liberty. Everything else is that of release 1.3 at the 140 MHz grade's
budgets: latency LP + 12, ports, corners, port budgets in ns, power ratios,
clock gating, the IR share and the pin edges and order of release 2.0
([doc/plan.rst](doc/plan.rst) section 15,
[doc/integration.rst](doc/integration.rst) section 15).

The clock is 130 MHz (7.692 ns). The 1024x32 macro's access of 7.32 ns at the
slow corner is longer than the 140 MHz period, and each line's macros are
read at one edge and written at the next, so 130 MHz leaves a cycle margin
of 0.372 ns over the datasheet's access time (0.141 ns over the Liberty's
worst clock to output). A 2,560 x 1,600 frame at the shortest blanking
(a line period of 1,288 cycles) then runs at 63.0 Hz.

The SRAM read closes without an exception: the read registers capture at the
next edge at every rate, and the macros are clocked from a buffer of their
own on the clock port and from the root net, 1.00 to 1.10 ns ahead of their
read registers at the slow corner (0.41 to 0.47 ns at the fast corner),
against a planned lead of 1.15 ns. At sign-off the SRAM read keeps
+0.283 ns, the worst class of the block, the SRAM inputs +0.915 ns and the
decoders that the read registers feed +0.544 ns (run 049). The first release
layout had leads of 1.17 to 1.21 ns and +0.511 ns; the tree rebuilt with the
spare clock gates below has 0.16 ns less latency at the registers, while
the macros were already on the earliest nets.

The die is 1,881.12 x 1,175.58 um (2,211,407 um2), 90.0% of the limit of
2,458,220 um2. The netlist was taken through detailed routing and timed by
sign-off on three outlines: the die goal (+0.233 ns, one global-route edge
over), the chosen mid outline (+0.467 ns, no overflow, no marker) and one
with the logic room of release 3.0 (+0.155 ns, six edges over, below the
plan's band and column area). Two rows of taller macros leave a band of
480 um, below the 600 um of the earlier releases, but 1,861 um wide and
with 265 um columns beside the macro rows, so the plan states the limit as
the area of band and columns and a 400 um band
([runs/039-trial-goal-wide.rst](runs/039-trial-goal-wide.rst) to
[runs/042-ceiling-wide.rst](runs/042-ceiling-wide.rst)). A ceiling trial
on the chosen outline with the release's spare rule routed through detailed
routing at 72.1% with no marker and +0.147 ns of setup; the release ends at
71.1%, which leaves 22,194 um2 (about 1,540 cells) for a base-layer fix
([runs/051-ceiling-gates-wide.rst](runs/051-ceiling-gates-wide.rst)).

Every island of spare cells has an ungated leaf net of `pclk` with a free
load within 200 um, which a fix taps to clock a spare flip-flop (finding
RR-14). On the first release layout 10 of 74 islands had none, in the south
corners of the columns beside the macro rows and in the west column, where
every register is behind a clock gate that stands far away. An island with
no ungated sink of the clock within 200 um of its spare clock gate at
placement now gets that gate's clock pin on the clock net before the tree,
its enable tied low, so that the tree brings a leaf to it: 15 islands, at
29 uW ([runs/048-spare-gates-wide.rst](runs/048-spare-gates-wide.rst),
<a href="runs/048-taps.png">the islands and their taps</a>). The hand-off
SPEF, and the views and constraints made from it, come from OpenRCX's
extraction of the final DEF, the one that sign-off times; the flow's own
extraction kept the platform's via resistances, a tenth of the LEF's, and
put one port figure of the slow view 0.049 ns from sign-off
([runs/047-handoff-parasitics-wide.rst](runs/047-handoff-parasitics-wide.rst)).

Run 049, from a clean clone of 0fd4c95 beside the lock with `make signoff
SIGNOFF_FLAGS="-j 8 --record"`, built release 4.0 and the six earlier layouts
(byte for byte as released, 3.0 against run 036), and gave SIGNOFF PASS on
`signoff/spr_wide.toml` with every goal (two pixels a cycle, 2,560 pixels
read back from WIDTH, a line period of 1,288 cycles with 8 cycles of
blanking, 63.04 Hz for 2,560 x 1,600 at 130 MHz, the die area), DRC with the
kit's main and extra rules, LVS, antennas and the lock; all 26 project checks
passed and `make signoff` exited with 0
([runs/049-signoff-wide-record.rst](runs/049-signoff-wide-record.rst)). Setup
is +0.283 ns (SRAM read), hold +0.045 ns (`scan_in[4]` into its chain at the
fast corner), full-load cell power 42.657 mW against 42.926 mW, sign-off's
power 67.404 mW.

Run 053, from a clean clone of 41ed7d0 with two more tests in the
derivative's bench (PERIOD saturating at 65,535, and detector thresholds
above 1,023), gave the same verdict with the extra DRC rules and the lock,
the same 22 recorded figures, 99.5% branch coverage, and all 26 project
checks ([runs/053-signoff-wide-record.rst](runs/053-signoff-wide-record.rst)).

Release 4.0 is commit 2f37f93 (tagged release-4.0 locally), which adds the
record of run 053 to 41ed7d0. The release run 054 from a clean clone of
2f37f93, beside the lock, with `make signoff SIGNOFF_FLAGS="-j 8
--release"`, gave SIGNOFF PASS with the lock and all 24 recorded figures
matching, the same layout, and all 26 project checks; `make signoff`
exited with 0
([runs/054-release-wide.rst](runs/054-release-wide.rst)). Under the release
bars sign-off leaves out the kit's extra DRC rules at this size; runs 049
and 053 ran them on the same DEF. The commits after 2f37f93 add documents
only; none changes a layout, a netlist, a script or a configuration. The
first release commit with this layout, db6c8cb (release run 050), differs
from it only in the bench's two tests, the ceiling, the unused placement
guides and the spare scripts' banners.

The earlier runs of release 4.0 are kept as records: run 044 (first
recorded sign-off; its verdict failed only on a planted fault that sign-off
cannot aim at its goals, now a project check), run 045 (the first release
run, from 2d0c793, with two project checks failing), and run 046, each on
the first release layout with the spare tap item and one hand-off figure
failing ([runs/044-signoff-wide.rst](runs/044-signoff-wide.rst) to
[runs/046-signoff-wide-record.rst](runs/046-signoff-wide-record.rst)).

## Release 3.0

Release 3.0 is the 140 MHz block of release 2.0 on a smaller die, for a
display driver whose timing controller has less room: 1,608.48 x 1,005.48 um
(1,617,294 um2), 77.2% of the 2.0 die of 2,095,444 um2 and 3.5% under the
goal of 1,676,355 um2, still 1.6:1 with the long side east-west. The netlist
(the same synthesis at 7.142 ns), function, latency, port names, pin edges,
order, layers and shapes, macros, clocks and port budgets are those of
release 2.0. The pins move by one rule, the supply straps follow the grid on
the new core, and the top places a new abstract
([doc/plan.rst](doc/plan.rst) section 14,
[doc/integration.rst](doc/integration.rst) section 14).

The 2.0 netlist was taken through detailed routing and timed by sign-off on
three outlines: the die-area goal (80.0%), the smallest two-row outline with
the flow's 600 um logic band (77.2%) and a 585 um band (74.9%). All three
route with no router marker and meet 140 MHz, but the 74.9% outline cannot
hold the release 2.0 pins in order in its 97 um west column and keeps less
than the hold margin asked of a trial, so the release takes 77.2% ([runs/030-trial-goal.rst](runs/030-trial-goal.rst) to
[runs/032-trial-band585.rst](runs/032-trial-band585.rst)). A ceiling trial on
the chosen outline routed clean at 75.9%, which leaves about 21,000 um2
(1,450 cells) for a base-layer fix ([runs/033-ceiling.rst](runs/033-ceiling.rst)).
The earlier rounds found three faults of the flow, each fixed there
([runs/029-trials-first.rst](runs/029-trials-first.rst)): the spare plan had
no room at this density (islands are now packed over cells and legalised
around), the flow did not see sign-off's 7 ns bound on the reset bypass of
the shift mode (the flow's constraints now leave `scan_mode` free), and the
global route left an edge over at the placement's minimum density (an
annealing pass after legal placement). The spare islands hold two
flip-flops each, so that a fix of two registers can use up its nearest
island; clocked, they put the block over its power limit, so they are held
unclocked ([runs/034-spare-clock.rst](runs/034-spare-clock.rst)).

Run 036, from a clean clone of 78a0d0c with `make signoff SIGNOFF_FLAGS="-j 8
--record"`, built release 3.0 and the five earlier layouts (byte for byte as
released), gave SIGNOFF PASS on `signoff/spr_compact.toml` with every goal
(the die area, 65.188 mW at most 65.905 mW, two pixels a cycle, 61.62 Hz),
and passed all 21 project checks of the release
([runs/036-signoff-compact.rst](runs/036-signoff-compact.rst),
<a href="runs/036-paths.png">the worst paths over the die</a>). The run before
it, from 2b62837, failed one project check on tie-high nets without a load
([runs/035-signoff-first.rst](runs/035-signoff-first.rst)). Release 3.0 is
commit 2a608ae (tagged release-3.0 locally), which adds the recorded figures
and documents to 78a0d0c. The release run 037 from a clean clone of 2a608ae,
beside the lock, with `make signoff SIGNOFF_FLAGS="-j 8 --release"`, gave
SIGNOFF PASS with the lock and all 22 recorded figures matching run 036, the
same layout and views, and 21 of 21 project checks
([runs/037-release-compact.rst](runs/037-release-compact.rst)). `make
compact-handoff` builds the 3.0 views into `build/compact/handoff/`. Since
release 4.0, `make signoff-3.0` keeps release 3.0 and `make signoff-2.0`
release 2.0.

The shift constraints now time `scan_en` with its 20 ns budget on both
clocks: its 4,288 scan-enable pins have +24.811 ns of setup at the slow
corner and +0.151 ns of hold at the fast corner, and the shift views carry
its arcs. Run 062, in the clean clone of run 061 beside the lock with `make
signoff-3.0 SIGNOFF_FLAGS="-j 8 --record"`, gave SIGNOFF PASS on the same
DEF with 23 of 23 project checks, the recorded figures moving only in the
endpoint counts and the exceptions (15)
([runs/062-signoff-compact-scan-enable.rst](runs/062-signoff-compact-scan-enable.rst)).
The release run 063, from a clean clone of 8abe3c7 beside the lock with `make
signoff-3.0 SIGNOFF_FLAGS="-j 8 --release"`, gave SIGNOFF PASS with the lock
and all 22 recorded figures matching run 062, and 23 of 23 project checks
([runs/063-release-compact-scan-enable.rst](runs/063-release-compact-scan-enable.rst)).

## Release 2.0

Release 2.0 is the 140 MHz grade (7.142 ns), enough for a 1440x3120 panel at
60 Hz, and a drop-in for the 115 MHz part in the same chip floorplan. It is a
new base-layer layout built from synthesis, with the function of release 1.3
(the locked sources with both patches of `eco/`), the same latency, ports,
pin places and shapes, outline, macros, corners, port budgets and power
ratios ([doc/plan.rst](doc/plan.rst) section 13,
[doc/integration.rst](doc/integration.rst) section 13).

Timed at 7.142 ns, the release 1.3 layout missed in seven classes, worst the
filter at -0.572 ns ([runs/024-baseline-140.rst](runs/024-baseline-140.rst)).
Synthesis at 7.142 ns with a 10% late derate, a macro clock lead of 0.85 ns
and a scan-enable budget in the flow that matches its use closed every class
on the first layout, without a change to the RTL; the spare islands, a tap
rule for the macro clocks and the pin places of release 1.3 followed
([runs/025-layout-140.rst](runs/025-layout-140.rst),
<a href="runs/025-paths.png">the worst paths over the die</a>). The layout
carries 77 spare islands placed before the clock tree, planned so that every
register and port cell keeps each spare kind within 200 um in a second
island.

Release 2.0 is commit f964bc3 (tagged release-2.0 locally). Run 026, from a
clean clone of 2de8172 with `make signoff SIGNOFF_FLAGS="-j 8 --record"`,
built release 2.0 and the four 115 MHz layouts (byte for byte as released),
gave SIGNOFF PASS on `signoff/spr_140.toml` with every goal, and passed all
17 project checks of the grade
([runs/026-signoff-140.rst](runs/026-signoff-140.rst)). The commits from
there to f964bc3 add the recorded figures, documents and the target `make
spr140-equivalence`, and write the synthesis settings of the grade into its
script instead of reading them from the environment, which gives the same
netlist byte for byte. The release run 027 from a clean
clone of f964bc3, with `make signoff SIGNOFF_FLAGS="-j 8 --release"`, gave
SIGNOFF PASS with every recorded figure matching run 026
([runs/027-release-140.rst](runs/027-release-140.rst)).
[doc/integration.rst](doc/integration.rst) section 13 says what the top
sees as equal and as different. `make spr140-handoff` builds the 2.0 views
into `build/spr140/handoff/`: GDS, LEF, netlist, SPEF and stand-alone
constraints of each corner, and Liberty at the slow, typical and fast
corners in `func` and in `shift`. `make signoff-1.3` keeps release 1.3.

## Release 1.3

Release 1.3 is commit 052ac5d (tagged release-1.3 locally). It adds STATUS
bit 6, FRAME_LONG, which flags a frame of more than
4,095 lines, whose HEIGHT is not specified ([doc/interface.rst](doc/interface.rst)
sections 3.2 and 5.4). The fix was made on the routed database of release
1.2 in the metal and via layers alone, from eight of its spare cells: every
cell of release 1.2, fillers and free spares included, keeps its master,
name, place and orientation, and no cell was added, removed or resized
([doc/plan.rst](doc/plan.rst) section 12). The RTL, model and bench change is
a second patch in `eco/` (`eco/frame_long.patch`), applied by make after the
release 1.1 patch to a copy of the locked sources. The bench of the patched
sources also checks the line buffer's SRAM write order through a model of the
macro, which catches the control mutant that survived in release 1.2.

The scripted stage `make metal` finds the logic nets by function, picks
spares of the right kind in the nearest islands, taps the pixel clock,
the synchronised pixel reset and the scan enable by query, puts the new
flip-flop on scan chain 3 (now 600 long), and routes only the 30 changed
nets with every other wire held in place
(<a href="runs/020-metal.png">the used spares and their wires</a>). The GDS
differs from that of release 1.2 in the routing and via layers alone
(`make mask-check`), and the abstract is byte for byte that of release 1.2.

Run 020, from a clean clone of 801a50f with
`make signoff SIGNOFF_FLAGS="-j 8 --record"`, rebuilt the release 1.0, 1.1
and 1.2 layouts byte for byte, made the fix, and gave SIGNOFF PASS on the 1.3
configuration (`signoff/spr_metal.toml`) with the frozen check and the goals
of a metal-only change ([runs/020-metal-signoff.rst](runs/020-metal-signoff.rst)).
Sixteen of its seventeen project checks passed; the spare check failed on the
200 um rule for the free spares (see below). The release run 021 from a
clean clone of 052ac5d, with `make signoff SIGNOFF_FLAGS="-j 8 --release"`,
gave SIGNOFF PASS with every recorded figure matching run 020 and the same
layout and views; 18 of its 19 project checks passed, among them the check
of the fix's 11 mutants added after run 020, and the spare check failed as
in run 020 ([runs/021-release.rst](runs/021-release.rst)). Commits after
052ac5d change records, documents, the pending list and the separate equivalence-checker
target `make metal-equivalence` only; run 023 applied the release bars again
to the tree at 3894cb2, with the same result
([runs/023-release-check.rst](runs/023-release-check.rst)).
[doc/integration.rst](doc/integration.rst) section 12 says what changed for
the top level. `make metal-handoff` builds the 1.3 views into
`build/metal/handoff/`. Since release 2.0, `make signoff-1.3` runs its
configuration on its rebuilt database, which `make signoff` did before, and
the release 2.0 runs rebuild its DEF byte for byte (project check
`release-1.3-def`, against run 020).

## Release 1.2

Release 1.2 is commit 8f98ee7 (tagged release-1.2 locally). It adds 36
islands of spare cells to the routed database of release 1.1, so that a later
fix can be made in the metal and via layers alone ([doc/plan.rst](doc/plan.rst) section 11). Each island
holds two scan flip-flops with reset, a clock gate, two each of NAND2, NOR2
and inverters, one each of AOI21, OAI21, XOR2 and a 2:1 mux, an eight-drive
buffer, and its five tie-low and one tie-high cells. Every register and every
cell of the register port and the settings lies within 200 um of a whole
island (<a href="runs/017-spares.png">where they stand</a>). The spares were
placed into filler sites by a scripted stage (`make spares`) without moving
any start cell; their inputs are tied, their outputs unconnected, and the
spare flip-flops are held in reset with their clock low. The function, RTL and
bench are those of release 1.1, and the abstract (LEF) is byte for byte that
of release 1.1.

Release 1.2 also fixes two findings of a review of release 1.1
([doc/design_review.rst](doc/design_review.rst) section 1.4): no make
variable set on the command line can build a release folder from other
inputs any more, and the fast-corner hold figure is marked as resting on the
SRAM's -55 C view.

Run 017, from a clean clone of f78d2a6 with
`make signoff SIGNOFF_FLAGS="-j 8 --record"`, rebuilt the release 1.0 and 1.1
layouts byte for byte, added the spares, and gave SIGNOFF PASS on the 1.2
configuration (`signoff/spr_spares.toml`) with the frozen check and the
spare-stage goals ([runs/017-spares-signoff.rst](runs/017-spares-signoff.rst)).
Twelve of its thirteen project checks passed. The hand-off check failed
because it took the unconnected spare outputs for drivers without parasitics;
commit 8f98ee7 fixed the check. The release run 018 from a clean clone of
8f98ee7, with `make signoff SIGNOFF_FLAGS="-j 8 --release"`, gave SIGNOFF
PASS with every recorded figure matching run 017, and all thirteen project
checks passed ([runs/018-release.rst](runs/018-release.rst)).
[doc/integration.rst](doc/integration.rst) section 11 says what changed for
the top level. It stays buildable from this tree: `make spares` rebuilds its
database byte for byte (the project check `release-1.2-def` compares the DEF
with that of run 018), `make spares-handoff` builds the 1.2 views into
`build/spares/handoff/`, and `make signoff-1.2` runs its own configuration
(`signoff/spr_spares.toml`) on it. Run 022 did so after release 1.3: SIGNOFF
PASS with every recorded figure matching run 017, and all thirteen project
checks passed ([runs/022-signoff-1.2.rst](runs/022-signoff-1.2.rst)).

## Release 1.1

Release 1.1 is commit 0785541. It adds the read-only register LOAD_COUNT
(address 0x07), which counts the loads of the active settings so that
software can tell when a set written under HOLD has become active
([doc/interface.rst](doc/interface.rst) section 5.3). The register was added
by a functional ECO on the routed database of release 1.0, whose RTL and
scripts are unchanged ([doc/plan.rst](doc/plan.rst) section 10). The RTL and
bench change is the patch in `eco/`, applied to a copy of the sources. The
ECO added 281 cells, removed 140 and moved none
(<a href="runs/014-eco.png">where they went</a>). Run 014 signed it off from a
clean clone and the release run 015 passed the release bars
([runs/014-eco-signoff.rst](runs/014-eco-signoff.rst),
[runs/015-release.rst](runs/015-release.rst)).
[doc/integration.rst](doc/integration.rst) section 10 says what changed for
the top level. It stays buildable from this tree: `make eco` rebuilds its
database byte for byte (the project check `release-1.1-def` compares the DEF
with that of run 015), `make eco-handoff` builds its views into
`build/eco/handoff/`, and `make signoff-1.1` runs its own configuration
(`signoff/spr_eco.toml`) on it. Run 019 did so after release 1.2: SIGNOFF
PASS with every recorded figure matching run 014, and all nine project checks
passed ([runs/019-signoff-1.1.rst](runs/019-signoff-1.1.rst)).

## Release 1.0

Release 1.0 is commit 09325e1, signed off by run 012 and the release run 013
([runs/013-release.rst](runs/013-release.rst)). It stays buildable from this
tree: `make final` rebuilds its database byte for byte (the project check
`release-1.0-def` compares the DEF with that of run 013), `make handoff`
builds its views into `build/handoff/`, and `make signoff-1.0` runs its own
configuration (`signoff/spr.toml`) on it. Run 016 did so after release 1.1:
SIGNOFF PASS with every recorded figure matching run 012, and all nine project
checks passed ([runs/016-signoff-1.0.rst](runs/016-signoff-1.0.rst)).

## Status

Release 5.0 (`spr_wide`, the power recovery of release 4.0) is **not signed
off**: run 061 gave SIGNOFF OPEN on `signoff/spr_wide_lp.toml`, with every
check passing and one goal open, the cell power of 39.541 mW against at most
39.24 mW (`signoff/pending`); every project check of the release passed but the
power-loads check on the same figure, which is pending too, so `make
signoff` exits with 2. No release run was made, since
the release bars allow nothing open. `make signoff` builds and signs
off release 5.0, and `make signoff-4.0` keeps release 4.0. The 5.0 figures
below come from run 061 (commit ae91ed8, with `scan_en` timed in `shift`;
run 059 on commit ae85fb9 gave the same layout and figures but the shift
timing). CI (`.ci/run`) passed on a clean clone of 3343253 with an empty
HOME: 26 steps, 0 failed, in 14 minutes, among them the equivalence proofs
of the placed netlists of releases 2.0, 3.0 and 5.0, each with a copy of one
gate changed that was found different.

Release 4.0 (`spr_wide`) is **signed off** by sign-off: run 053 gave
SIGNOFF PASS on `signoff/spr_wide.toml` with every goal, the kit's extra DRC
rules and the lock, and every project check of the release passed; the
release run 054 gave SIGNOFF PASS under the release bars with the lock
compared and every recorded figure matching, and again every project check
passed. Both ran before the shift constraints, which 4.0 shares with 5.0,
timed `scan_en`; with them the 4.0 layout passes sign-off's timing checks and
its hand-off check (run 060), but its whole sign-off was not run again.
`signoff/pending` holds no row of release 4.0. Release 3.0 is **signed
off** by sign-off with `scan_en` timed in shift: run 062 gave SIGNOFF PASS on
the 3.0 configuration with every goal, the locked power goal among them, and
all 23 project checks of the release passed; the release run 063 from a clean clone of 8abe3c7 beside the lock gave SIGNOFF PASS under the release bars with the lock compared and all 22 recorded figures matching run 062, and again 23 of 23 project checks. Its DEF is
byte for byte that of runs 036 and 037. Release 2.0 stays signed off at
140 MHz on its own outline (runs 026 and 027, and run 038 through `make
signoff-2.0` after release 3.0, every recorded figure matching run 026 and
17 of 17 project checks); with the shared shift constraints its timing
checks pass, but its hand-off check fails one item (run 060,
`signoff/pending`). Release 1.3 stays signed off at 115 MHz (runs 020, 021,
023 and 028, with one project check open), and releases 1.0 to 1.2 as
released. `signoff lock` passes with the limits of all five configurations.
The 4.0 figures below come from run 049 (commit 0fd4c95), which run 053
(commit 41ed7d0) repeated with the same recorded figures and the same DEF,
with the `scan_en` figures of run 060; the 3.0 figures from run 062 (commit
ae91ed8), the 2.0 figures from run 026 (commit 2de8172) with those of run
060, and the 1.3 figures from run 020 (commit 801a50f). The block is
flat, so flat timing across a hierarchy does not apply to it.

## Targets and results

The table lists the targets of the specification against run 061 (release
5.0, the power recovery of `spr_wide`), run 049 (release
4.0, `spr_wide` at 130 MHz), run 062 (release 3.0, 140 MHz on the smaller
outline), run 026 (release 2.0, 140 MHz) and run 020 (release 1.3, 115 MHz):
slow corner at 1.08 V and
125 C with 5% OCV for setup, every corner for hold, the kit's cell Liberty at
every corner.

| Target | 5.0 limit | 5.0 measured (run 061) | 4.0 limit | 4.0 measured (run 049) | 3.0 limit | 3.0 measured (run 062) | 2.0 limit | 2.0 measured (run 026) | 1.3 limit | 1.3 measured (run 020) | Source |
|---|---|---| --- | --- |---|---|---|---|---|---|---|
| `pclk` setup, func | as 4.0; at least +0.10 ns (goal) | +0.243 ns worst slack (decode), TNS 0 | 130 MHz (7.692 ns), 0.26 ns uncertainty | +0.283 ns worst slack (SRAM read), TNS 0 | 140 MHz (7.142 ns), 0.26 ns uncertainty | +0.322 ns worst slack (filter), TNS 0 | 140 MHz (7.142 ns), 0.26 ns uncertainty | +0.332 ns worst slack (filter), TNS 0 | 115 MHz (8.695 ns) | +0.713 ns (register read crossing), TNS 0 | sign-off `slack` |
| Hold, every mode and corner | as 4.0 | +0.070 ns, at the fast corner (into `u_settings.g_decode[8]`'s scan input) | 0.05 ns uncertainty | +0.045 ns, at the fast corner (`scan_in[4]` into its chain) | 0.05 ns uncertainty | +0.063 ns, at the fast corner (`scan_in[3]` into its chain) | 0.05 ns uncertainty | +0.069 ns, at the fast corner | the same | +0.041 ns, into the SRAM write data | sign-off `slack` |
| SRAM read | as 4.0; lead above the floor of the setup goal | +0.272 ns in the flow (sign-off's worst is decode); leads 0.95 to 1.25 ns, least margin over the floor +0.172 ns; hold into the macros +0.114 ns | within one period, no exception | +0.283 ns, macro clock 1.00 to 1.10 ns ahead (planned 1.15 ns); SRAM inputs +0.915 ns, decode +0.544 ns | within one period | +0.461 ns | within one period | +0.497 ns, macro clock 0.74 to 0.91 ns ahead | within one period | +1.198 ns (run 005) | sign-off `slack`, flow `clocks.rpt` |
| Crossings and reset inputs | as 4.0 | +0.468 ns (crossing), +1.367 ns (reset in shift) | bounded at 7.0 ns | +0.612 ns (crossing), +1.182 ns (reset in shift) | bounded at 7.0 ns | +0.859 ns (crossing), +1.413 ns (reset bypass in shift) | bounded at 7.0 ns | +1.206 ns | bounded at 8.0 ns | +0.713 ns | sign-off `slack`, `crossings` |
| Scan shift mode | as 4.0 | met; `scan_en` to 4,293 scan-enable pins +24.198 ns setup, +0.326 ns hold | 20 MHz, 20 ns port budgets, `scan_en` on both clocks | met; `scan_en` to 4,293 pins +24.873 ns, +0.165 ns (run 060) | 20 MHz, 20 ns port budgets, `scan_en` on both clocks | met; `scan_en` to 4,288 pins +24.811 ns, +0.151 ns | 20 MHz, 20 ns port budgets, `scan_en` on both clocks | met; `scan_en` to 4,365 pins +25.525 ns, +0.155 ns (run 060) | the same, `scan_en` held at 1 | met, `scan_en` not timed | sign-off `slack`, `make scan-enable-timing` |
| Pixel input and output budgets | as 4.0 | +1.900 ns in, +2.166 ns out (flow extraction), port skew 0.223 ns in func, 0.366 ns with the `scan_en` registers of shift | 3.5 ns in, 4.3 ns out | +2.015 ns in, +2.246 ns out, port skew 0.060 ns | 3.5 ns in, 4.3 ns out | +1.037 ns in, +1.782 ns out, port skew 0.094 ns | 3.5 ns in, 4.3 ns out | +1.486 ns in, +1.873 ns out, port skew 0.072 ns | the same | met, port skew 0.083 ns | sign-off `slack`, `clocks` |
| Throughput | as 4.0 | 2.0; 2,560 pixels, line period 1,288 (8 cycles of blanking); 63.04 Hz | 2 pixels a cycle; lines of 2,560 pixels with at least 8 cycles of blanking; 60 Hz at 2560x1600 and 130 MHz | 2.0; 2,560 pixels read back from WIDTH, line period 1,288 (8 cycles of blanking); 63.04 Hz | 2 pixels a cycle; 60 Hz at 1440x3120 and 140 MHz | 2.0; 61.62 Hz | 2 pixels a cycle; 60 Hz at 1440x3120 and 140 MHz | 2.0; 61.62 Hz | 2 pixels a cycle; 60 Hz at 1440x2560 | 2.0; 61.68 Hz | bench `workload`, sign-off `goals` |
| Latency | as 4.0 | LP + 12 (1,300 cycles at LP 1,288) | LP + 12 exactly | LP + 12 (1,300 cycles at LP 1,288) | LP + 12 exactly | LP + 12 (740 cycles at LP 728) | LP + 12 exactly | LP + 12 (740 cycles at LP 728) | at most LP + 14 | LP + 12 | bench, `make latency` |
| Full-load cell power | at most 39.24 mW (8% below 4.0), sign-off's power less its macro power | **39.541 mW, not met** (7.3% below 4.0; SRAM 24.073 mW more); sign-off 64.288 mW; steady window 48.289 mW (4.0: 52.072 mW) | at most 42.926 mW (2.0 at 130 MHz) | 42.657 mW (SRAM 24.073 mW more); sign-off 67.404 mW | at most 46.228 mW (2.0); sign-off power at most 65.905 mW | 45.512 mW (SRAM 18.962 mW more); sign-off 65.188 mW | at most 49.2 mW (1.3's energy a pixel + 10%) | 46.228 mW (SRAM 18.962 mW more) | none | 36.752 mW (SRAM 15.575 mW more) | `make power-loads` |
| Idle cell power | as 4.0 | 6.4% | at most 15% of full load | 7.3% | at most 15% of full load | 6.5% | at most 15% of full load | 9.0% | the same | 6.7% | `make power-loads`, `make idle-groups` |
| Half-rate cell power | as 4.0 | 56.7% | at most 60% of full load | 56.8% | at most 60% of full load | 56.6% | at most 60% of full load | 57.8% | the same | 56.8% | `make power-loads` |
| Clock gating | as 4.0 | 96.6% of 4,150 (93.6% with the 134 unclocked spares as ungated) | at least 90% of flip-flops | 96.6% of 4,150 (93.3% with the 148 unclocked spares as ungated) | at least 90% of flip-flops | 96.6% of 4,145 (93.8% with the 128 unclocked spares as ungated) | at least 90% of flip-flops | 94.9% of 4,222 (77 clocked spares counted as ungated) | the same | 96.6% | `make gating-coverage` |
| Static IR drop | as 4.0 | 0.112% (1.34 mV) | 3% per rail, of which the block takes 1.0% | 0.173% (2.08 mV) | 3% per rail, of which the block takes 1.0% | 0.095% (1.13 mV) | 3% per rail, of which the block takes 1.0% | 0.089% (1.06 mV) | the same | 0.066% | sign-off `ir`, `make ir-chip-grid` |
| Scan | as 4.0 | 8 chains, 4,150 flip-flops; 134 spare flip-flops unclocked, off the chains | every flip-flop on a chain of its clock | 8 chains, 4,150 flip-flops; 148 spare flip-flops unclocked, off the chains | every flip-flop on a chain of its clock | 8 chains, 4,145 flip-flops; 128 spare flip-flops unclocked, off the chains | every flip-flop on a chain of its clock | 8 chains, 4,222 flip-flops | the same | 8 chains, 4,145 | `make scan-flush` |
| Outline | 4.0's outline, pins and straps | equal to 4.0 (`make pin-check-lp`: every pin and strap) | at most 2,458,220 um2, 1.6:1 | 1,881.12 x 1,175.58 um (2,211,407 um2, 90.0% of the limit), pins by the rule (160 of 160) | at most 1,676,355 um2, 1.6:1 | 1,608.48 x 1,005.48 um (1,617,294 um2, 77.2% of 2.0), pins by the rule (160 of 160) | die of the 115 MHz part | 1,823.52 x 1,149.12 um, pins of 1.3 (162 of 162 equal) | 1.6:1 at 53% | the same die | sign-off `goals`, `make pin-check-wide`, `make pin-check-compact`, `make pin-check-140` |
| Utilisation | ceiling from a detail-routed trial | 72.0% final (4.0's ceiling 72.1%; 5.0 ceiling trial 72.8% at density 0.75, run 057) | floorplan figure measured, ceiling from a detail-routed trial | 67.6% at the floorplan, 71.1% final (ceiling 72.1%, run 051) | floorplan figure measured, ceiling from a detail-routed trial | 69.8% at the floorplan, 74.5% final (ceiling 75.9%) | floorplan figure measured, ceiling from trial global routes | 53.6% at the floorplan, 57.1% final (ceiling 57.5%) | 53% at the floorplan | 53.0%, 56.7% final | `make utilisation` |
| Size | as 4.0 | 43,521 synthesized (power weight 3); 50,709 in the layout with 1,340 spare and tie cells | about 34,000 cells (estimate) | 41,124 synthesized; 47,462 in the layout with 1,480 spare and tie cells | about 34,000 cells (estimate) | 41,588 synthesized (as 2.0); 47,833 in the layout with 1,280 spare and tie cells | about 34,000 cells (estimate) | 41,588 logic cells synthesized at 7.142 ns; 47,816 in the layout with 1,386 spare and tie cells | the same | 40,755; 46,943 with 720 spare and tie cells | sign-off `size` |
| Spares | 4.0's rule | met: 67 islands by the 4.0 rule (4.0: 74), each with a leaf net with a free load within 200 um (farthest 170 um), 10 of them through their spare clock gate on the tree | as 3.0, and a leaf net with a free load within 200 um of each island | met: 74 islands as 3.0, each with a leaf net with a free load within 200 um (farthest 132 um), 15 of them through their spare clock gate on the tree | each kind, and two flip-flops, within 200 um with the nearest island used up | met: 64 islands, worst 188.2 um with one island removed, second spare flip-flop at most 180.6 um | each kind within 200 um of every register and port cell, also with the nearest island used up | met: 77 islands, worst second island 195.8 um | each kind within 200 um | not met after the fix (worst 262 um) | `make spare-check-wide`, `make spare-check-compact`, `make spare-check-140`, `make spare-check-metal` |
| DRC, LVS, antennas | as 4.0 | 0, pass, 0 | no marker, main and extra rules | 0, pass, 0 | no marker, main and extra rules | 0, pass, 0 | no marker, main and extra rules | 0, pass, 0 | the same | 0, pass, 0 | sign-off `drc`, `lvs`, `antenna` |
| Coverage, mutants | per sign-off | 100% lines, 99.5% branches; 30 of 30, control 20 of 20 | per sign-off | 100% lines, 99.5% branches (run 053); 30 of 30, control 20 of 20 | per sign-off | 100% lines, 99.1% branches; 30 of 30, control 20 of 20 | per sign-off | 100% lines, 99.1% branches; 30 of 30, control 20 of 20; the fix's 11 of 11 | per sign-off | 100% lines, 99.1% branches; 30 of 30, control 20 of 20 | sign-off `coverage`, `mutants` |
| Hand-off views | as 4.0 | 143 of 143 items with `scan_en` in shift, ports within 0.04 ns (views from OpenRCX's extraction) | every view as signed off, slow, typical and fast, func and shift | 143 of 143 items with `scan_en` in shift (run 060), ports within 0.04 ns (views from OpenRCX's extraction) | every view as signed off, slow, typical and fast, func and shift | 143 of 143 items with `scan_en` in shift, ports within 0.04 ns | every view as signed off, slow, typical and fast, func and shift | 138 of 138 items (run 026); with `scan_en` in shift 142 of 143 (run 060): the fast shift view's `scan_en` setup is 0.046 ns from sign-off, **not met** (views from the flow's extraction) | func, slow and fast | 63 of 63 | `make handoff-check-wide`, `make handoff-check-compact`, `make handoff-check-140`, `make handoff-check` |

## Closed and open

Closed in release 5.0: every sign-off check of `signoff/spr_wide_lp.toml`
but the cell power goal: the lock, the bench, coverage and mutants on the
release's copy of the sources, the equivalence proofs, DRC with the kit's
main and extra rules, LVS, antennas, IR, slack at every corner (setup
+0.243 ns against the goal's +0.10 ns), clocks, electrical rules, 15
timing exceptions (release 4.0's 16 less the case analysis of `scan_en` in
shift), and the goals of release 4.0; and 33 of the 34 project checks of the
release: every scan-enable pin timed from `scan_en` in shift with its fault
case, scan shift through all eight
chains, the four-state reset check, clock gating both ways, the power
loads' fault case, idle power by group, the power split against 4.0 and its
fault case, utilisation and latency, the IR share under the chip grid, the
hand-off check of every view, the spare taps and spare checks with their
faults, the pin check against the release 4.0 abstract with its faults, the
equivalence proof of the layout netlist, the FRAME_LONG mutants, the release
names, the planted blanking fault, the macro lead check with its fault, and
the 1.0 to 4.0 DEFs rebuilt byte for byte (run 061). The findings DR-29 to DR-33 of the release's plan review
and R-16 to R-18 of the release 4.0 review are answered
([doc/design_review.rst](doc/design_review.rst) sections 1.12 and 1.13).

Open or not checked in release 5.0:

- The cell power goal: 39.541 mW at full load against at most 39.24 mW,
  7.3% below release 4.0 where 8% is asked, after three attempts that each
  combine the levers in another way and two further rounds on the clock tree
  (runs 056 and 057). The project's `power-loads` check fails on the same
  figure. Both are in `signoff/pending`. What limits it: the flip-flops'
  clock pins (12.3 mW) and data energy (5.4 mW) are set by the locked
  function and workload; the RTL lever of an outer clock gate on the
  settings' write strobe (an estimated 0.2 to 0.25 mW) and the gating of the
  top level's valid and tag pipeline were not tried in the release; a probe
  of the first outside the repository was stopped by the spare plan at a
  density of 0.80 and by one global-route edge over at 0.79, so its saving
  was not measured ([doc/plan.rst](doc/plan.rst) section 16.8).
- The clock insertion at the registers is later than in release 4.0: the
  mean arrival at the port registers is 2.545 ns at the slow corner against
  1.624 ns, and the port skew 0.223 ns against 0.060 ns (limit 0.5 ns). The
  port budgets count from the mean arrival, so the block's own port timing
  holds, but a top that balances its clock to the block must allow for the
  later insertion ([doc/integration.rst](doc/integration.rst) section 16.2).
- Hold into the macros at the fast corner falls from +0.148 to +0.114 ns
  (flow extraction), and sign-off's worst hold is +0.070 ns.
- The room for a base-layer fix is smaller than in release 4.0: a ceiling
  trial at a density of 0.75 routes with no overflow and no router marker
  at 72.8% with +0.108 ns of setup, 17,642 um2 of cells more than the
  release (4.0: 22,194 um2); at the release's density of 0.80 the ceiling's
  doubled spare plan found no window for one point, and sign-off's DRC
  decks were not run on the trial (run 057). The utilisation check keeps
  release 4.0's ceiling of 72.1%, which the release layout (72.0%) meets.
- The lever trials of runs 056 and 057 were judged by sign-off's power and
  slack checks only; their DRC, LVS, IR and project checks were not run.
  They were built before the idle port buffer was taken out, so a rebuild
  of some now gives another layout.
- The RTL is release 4.0's, so no RTL patch, no power-fault check of new
  gating logic and no equivalence proof of changed sources apply.
- Power leaves out glitches, as before.

Closed in release 4.0: every sign-off check of `signoff/spr_wide.toml` with
its goals (two pixels a cycle, lines of 2,560 pixels read back from WIDTH, 8
cycles of blanking, 63.04 Hz at 2560x1600 and 130 MHz, a die of 2,211,407 um2
against at most 2,458,220), DRC with the kit's main and extra rules, LVS and
antennas, and all 26 project checks of the release: the planted fault
of the blanking goal, run through sign-off's goals on a patched copy, scan
shift through all eight chains, the four-state reset check, clock gating
both ways, utilisation against the floorplan figure and
the ceiling of a detail-routed trial, latency at 2,560-pixel lines, the three
power loads with the 42.926 mW limit and the 1024x32 SRAM addition, the idle
power by group, the IR share under the chip grid, the spare check with a
tapped leaf net within 200 um of every island and the spare clock gates held
to their rule, with its fault cases, the hand-off check of every view, the
pin check against the release 2.0 abstract with its faults, the equivalence
proof of the layout netlist against the derivative's sources, the FRAME_LONG
mutants on the derivative's bench, the release names of the 4.0 stages, and
the 1.0 to 3.0 DEFs rebuilt byte for byte. The findings DR-24 to DR-28 of the
release's plan review and RR-13 to RR-15 of the release 3.0 review are answered
([doc/design_review.rst](doc/design_review.rst) sections 1.10 and 1.11).

Open or not checked in release 4.0 (`signoff/pending` holds no row of the
release):

- The shift constraints, shared with release 5.0, now time `scan_en`. On
  the 4.0 layout sign-off's timing checks pass with them (4,293 scan-enable
  pins, setup +24.873 ns, hold +0.165 ns) and its hand-off check passes 143
  of 143 items, and the timing figures in `runs/signoff.csv` were renewed
  (run 060); the whole sign-off of 4.0 was not run again.

- The SRAM read is the worst class at +0.283 ns: the macros lead their read
  registers by 1.00 to 1.10 ns at the slow corner, below the planned
  1.15 ns, because the tree rebuilt with the spare clock gates has 0.16 ns
  less latency and the macro taps already hang from the earliest nets. No
  earlier macro tap was tried.
- The full-load cell power is 42.657 mW against the limit of 42.926 mW, a
  margin of 0.6%; power leaves out glitches. The spare flip-flops stay
  unclocked and off the chains, as in release 3.0: a fix clocks them from
  the named leaf net, or from its island's clock gate where that is on the
  tree, and stitches them into a chain in metal.
- Release 3.0 keeps 6 of its 64 islands without a leaf net in reach; it is
  not changed.
- The ceiling trial at 72.1% (run 051) routes with no marker and keeps
  +0.147 ns of setup, but its global route leaves one Metal2 edge one track
  over; sign-off's DRC decks were not run on it. The room for a fix of
  22,194 um2 costs setup margin as it is used.
- The worst filter paths still run into the west column, where the first
  resample and sharpen stages sit beside the 540 weight-setting registers
  (finding RR-13). Two placement guides that held these registers in the
  band lengthened the placed wire by 2.2 to 2.9% and cost the filter class
  0.16 ns or more at placement, so none was taken (run 052). The routed
  wire is 1.025 to 1.043 of the Steiner estimate by class on 4.0, as on 2.0
  and 3.0, so the router adds no extra detour.
- The release layout holds back less routing capacity on Metal2 to Metal5
  than release 3.0; with the 3.0 reserve its global route leaves one Metal2
  edge over (run 042).
- Hold at the fast corner is +0.045 ns, on `scan_in[4]` into its chain, which
  rests on the port's 0 ns early input budget.
- The static IR drop on VDD rose from 0.097% to 0.173% with the new tree, at
  a clock buffer of a gated branch in the west column; it stays within the
  block's 1.0% share.
- Sign-off's `rtl` proof leaves 527 of 13,459 compare points to random
  simulation (degamma `linear`); the equivalence checker proves the layout
  netlist in full (`make wide-equivalence`).
- Under other mutant draws than sign-off's default, mutants survive that
  change nothing which the interface specification defines: three of seed
  1, two of seed 2 and one of seed 3, all in logic unchanged from release
  1.3 (the count since `in_sol` stopping one short of 262,143, the window's
  weight reload gate, the accept without its error term, a prefetch in the
  blanking, the acknowledge flop's asynchronous reset). Two more of seed 3
  are caught by tests added to the derivative's bench (PERIOD saturating at
  65,535 after a line of 65,536 cycles, and detector thresholds above
  1,023). The saturation of the count since `in_sol` at 262,143 stays
  uncovered: it needs 262,143 cycles without a line start, about 9 s more
  of simulation, beyond the bench's time budget.

Closed in release 3.0: every sign-off check of `signoff/spr_compact.toml`
with its goals (two pixels a cycle, 61.62 Hz at 1440x3120 and 140 MHz, a die
of 1,617,294 um2 against at most 1,676,355, and sign-off power 65.188 mW
against at most 65.905), DRC with the kit's main and extra rules, LVS and
antennas, and every project check of the release (run 062): every
scan-enable pin timed from `scan_en` in shift with its fault case, scan shift
through all eight chains, the four-state reset check, clock gating both
ways, utilisation against the floorplan figure and the ceiling of a
detail-routed trial, latency, the three power loads with the 46.228 mW limit, the idle power by
group, the IR share under the chip grid, the spare check with each island
removed in turn and a fix of two registers, the hand-off check of every
view, the pin check against the release 2.0 abstract with the supply straps
held to the grid rule, the equivalence proof of the layout netlist, the
fix's mutants, and the 1.0, 1.1, 1.2, 1.3 and 2.0 DEFs rebuilt byte for byte.
The findings DR-19 to DR-23 of the release's plan review and RR-10 to RR-12
of the release 2.0 review are answered ([doc/design_review.rst](doc/design_review.rst)
sections 1.8 and 1.9).

Open or not checked in release 3.0:

- The 128 spare flip-flops are held unclocked, every input tied low, and sit
  on no scan chain, so the scan target of every flip-flop on a chain holds
  for the 4,145 working flip-flops only. Clocked and chained, as in release
  2.0, the spares and their share of the clock leaves took the full-load cell
  power to 47.291 mW and sign-off's power to 66.967 mW, over both limits
  (run 034). A fix that uses them must clock them from a free load of a
  nearby leaf net in metal and stitch them into a chain, and until then
  they carry no scan test.
- The power margin is 0.72 mW (1.6% of the cell limit), and power leaves out
  glitches. The routed wire of the smaller die is no shorter than release
  2.0's, so the saving came from the spares alone.
- The antenna figures of the 3.0 abstract differ from release 2.0's on 144 of
  162 pins, because they describe the new wiring behind each pin. The pin
  check lists them without failing, so the top's antenna check must read the
  3.0 abstract.
- The ceiling trial at 75.9% passed the router's markers, sign-off's slack
  and sign-off's DRC with the extra rules; no trial above 75.9% was made on
  the chosen outline. The 585 um band trial placed its pins by
  the rule although the rule breaks their order there, so its timing is that
  of a layout with the wrong pin order.
- Hold at the fast corner is +0.063 ns, on `scan_in[3]` into its chain, which
  rests on the port's 0 ns early input budget.
- Sign-off's `rtl` proof rests on random simulation for 527 of 13,432 compare
  points (degamma `linear`), as in earlier releases; the equivalence checker
  proves the layout netlist in full (`make compact-equivalence`).
- The plan's section 14 was committed after the first trial layouts had
  been run (commit a5746cc after dc3ee74), not before any layout; the
  outline and the abstract were fixed only after it and the trials.
- Run 036 ran in a clean clone with no lock folder beside it, so its lock
  check was not applicable; the release run 037 compared the lock and passed.
- The release run 037 leaves out the kit's extra DRC rules at this size; run
  036 ran them on the same layout and they passed. Density was not checked,
  since the block carries no fill.

Closed in release 2.0: every sign-off check of the 2.0 configuration with its
goals (two pixels a cycle, 61.62 Hz at 1440x3120 and 140 MHz, the die area of
the 115 MHz part), and every project check of the grade: scan shift through
all eight chains, the four-state reset check, clock gating both ways,
utilisation against the measured floorplan figure and the ceiling, latency,
the three power loads with the 49.2 mW limit, the IR share under the chip
grid, the spare check with each island removed in turn, the hand-off check
of every view at three corners in both modes, the pin check against the
release 1.3 abstract, the fix's mutants, and the 1.0, 1.1, 1.2 and 1.3 DEFs
rebuilt byte for byte. Outside `make signoff`, `make spr140-equivalence`
proves the 2.0 layout netlist, chains and spares included, equal to the
sources with both patches. The findings DR-14 to DR-18 of the grade's plan
review and RR-8 and RR-9 of the release 1.3 review are answered
([doc/design_review.rst](doc/design_review.rst) sections 1.6 and 1.7).

Open or not checked in release 2.0:

- The shift constraints, shared with release 3.0, now time `scan_en`. On
  the 2.0 layout sign-off's timing checks pass with them (4,365 scan-enable
  pins, setup +25.525 ns, hold +0.155 ns) and its timing figures in
  `runs/signoff.csv` were renewed, but the hand-off check fails one item:
  the fast shift view puts the `scan_en` setup 0.046 ns from sign-off
  against the check's 0.04 ns (27.551 against 27.506 ns), because the 2.0
  views come from the flow's own extraction, whose via resistances are a
  tenth of the LEF's, and the `scan_en` tree is the block's longest net
  tree. The 2.0 views were left as released; the item is in
  `signoff/pending` (run 060). The whole sign-off of 2.0 was not run again.

- The antenna figures of the 2.0 abstract differ from those of release 1.3
  on 116 of 162 pins, because they describe the new wiring and gates behind
  each pin. The pin check lists them without failing, so the top's antenna
  check must read the 2.0 abstract. Size, pin names, directions, uses,
  layers, shapes and places are equal, and only obstructions otherwise
  differ.
- The utilisation ceiling of 57.5% was set from trial global routes at up to
  57.3% that left no overflow on the physical tracks. A trial after the
  release at 57.6% (more spare islands) routed globally with no overflow; no
  trial above that was made, and none was taken to detailed routing. The
  final layout stands at 57.1%.
- The idle share rose to 9.0% (6.7% in release 1.3), because the 77 spare
  flip-flops are clocked and the tree of the faster clock is larger.
- No useful skew, region or RTL change was needed; the only clock-structure
  change is the 0.85 ns macro clock lead.
- Sign-off's `rtl` proof rests on random simulation for 527 of 13,432 compare
  points (degamma `linear`), as in the 1.x releases.
- The spare flip-flops sit in the pixel-clock chains, which adds 1,933 um of
  scan wire in all, at most 446 um for one link.
- The release run 027 leaves out the kit's extra DRC rules at this size;
  run 026 ran them on the same layout and they passed. Density was not
  checked, since the block carries no fill.

Closed in release 1.3: every sign-off check of release 1.3 with the frozen
check (base layers, ports, pins, pin order, outline, and the chip grid's
TopVia2 and TopMetal2), the outline goal and the goals of a metal-only
change, the mask check, the power ratios, clock gating, scan shift through
all eight chains, the four-state reset check, utilisation, latency, the
block's share of the IR-drop limit under the chip grid, the hand-off views
against the sign-off figures, the rebuilt release 1.0, 1.1 and 1.2 layouts,
the fix's mutants, the equivalence checker's proof of the 1.3 netlist against the 1.3
sources, and each finding of the earlier design reviews.
`signoff/pending` holds one row, the project's own (key `spr-project:`), for
the spare check's free-spare reach below; no sign-off check is pending.

Open or not checked in release 1.3 and earlier:

- Their shift constraints (`constraints/spr_shift.sdc`) still hold `scan_en`
  at 1, so their sign-off does not time the `scan_en` tree; they were not
  changed.

- The spare check of release 1.3 fails the 200 um rule for the free spares.
  Each island holds one clock gate, AOI21, OAI21, mux, XOR2 and buffer, so a
  fix that takes one of them from an island near the logic leaves the
  registers around it beyond 200 um of a free one; only the islands at the
  ends of the band and the two infill islands, 686 um or more from the STATUS
  registers, could give one up without that. The fix also took both
  inverters of `spare_21`, which a choice of an inverter of `spare_22` would
  have avoided; the spare choice weighs wire length and tie loads only
  ([runs/020-metal-signoff.rst](runs/020-metal-signoff.rst) section 4).
- `[frozen] layers` of `signoff/spr_metal.toml` lists TopVia2 and TopMetal2,
  not Metal1 to TopMetal1. Sign-off reads the list as layers whose wires must
  stay unchanged, so listing the routing layers fails on exactly the fix's 30
  nets (the trial is in the run 020 record). The routing and via layers are
  compared with release 1.2 by `make mask-check`, and the base layers by
  sign-off's `base_layers`.
- Sign-off's `rtl` proof of the 1.3 synthesis rests on random simulation for
  526 of 13,432 compare points, as in earlier releases. `make
  metal-equivalence` (the equivalence checker) proves the 1.3 layout netlist equal to the 1.3
  sources in full, once its copy of the netlist gives the fix's spare
  flip-flop and gate the RTL's names; on the 1.2 netlist, which lacks the
  fix, it ends inconclusive (exit 2) rather than with a difference.
- Sign-off's own mutant draw reached no mutant of the FRAME_LONG logic (nor
  did draws 1 to 3 of `--seed`); `make frame-long-mutants` takes each of 11
  in turn instead.
- A frame of 4,096 lines or more: its HEIGHT, and the output of rows from
  4,096 on, are not specified in any release ([doc/interface.rst](doc/interface.rst)
  section 3.2); release 1.3 flags such a frame but does not define them.
- The cell count is 40,755 against the planned 34,000. SEGMENTS = 8 is the
  smallest setting the specification allows, and the planned size in
  [doc/plan.rst](doc/plan.rst) was corrected to 41,000. The price is accuracy:
  the grey ramp misses the ideal 2.2 curve by up to 18 codes, against 6 at
  SEGMENTS = 16 ([doc/interface.rst](doc/interface.rst) section 4.6).
- Hold margin at the fast corner is thin (+0.041 ns into the SRAM write data
  on the kit's Liberty), and it rests on the SRAM's -55 C view. The fix's
  own thinnest hold path, its scan link, holds by 0.098 ns there.
- The fix's flip-flop is clocked 0.276 ns (slow) and 0.107 ns (fast) ahead
  of the 437 registers within 200 um, straight off a leaf of the pixel clock;
  its paths are timed with that lead.
- The spare stage of release 1.2 moved wires of 144 start nets near the
  islands; release 1.3 held every wire but the 30 of the fix.
- The ECO of release 1.1 cost the register read crossing 0.165 ns.
- Density rules were not run, because the block carries no metal fill, so the
  top's fill and density check must cover it. The SRAMs are checked as the
  kit's black boxes. IR drop is static. Power leaves out glitches.
  `macro_mw` is a constant, so sign-off's half-rate and idle runs carry the
  full-load SRAM addition, which `make power-loads` takes out.
- The timing views of releases 1.0 to 1.3 hold `func` only, so `shift` at
  the top rests on the block's own sign-off, and there is no typical-corner
  view. Release 2.0 hands off both.
- Two branches stay uncovered: PERIOD saturation and the saturation of the
  count since `in_sol`, both reachable only with over 65,535 cycles between
  line starts, which no bench run of the time budget reaches.
- The bench's SRAM write-order check of release 1.3 does not see a line of a
  single word written twice with word 0 (a write to word 0 is always taken as
  the start of a line). Releases 1.0 to 1.2 keep their bench, in which the
  control mutant `pending` never cleared survives (19 of 20).
- `reg_wdata[15:13]` is unread, as no register has a field above bit 12.
- The release run leaves out the kit's extra DRC rules at this size. They
  passed in run 020 on the same layout.

## Documents

| Document | Content |
|---|---|
| [doc/interface.rst](doc/interface.rst) | ports, stream contract, processing, registers, resets: what is verified; section 8 for `spr_wide` |
| [doc/plan.rst](doc/plan.rst) | pipeline, line-buffer schedule, budgets, floorplan, power grid, clocking, scan, the release 1.1 ECO, the release 1.2 spares, the release 1.3 metal-only fix, the 140 MHz grade of release 2.0, the compact block of release 3.0, the wide-line derivative of release 4.0 and its power recovery in release 5.0 |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for the DDI top level and the hand-off views |
| [runs/](runs/) | run table (`runs.csv`), run records and layout pictures |
| [tools/README.rst](tools/README.rst) | which tool runs each step, with versions |

## Building

The project needs the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow
scripts' IHP platform under `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3
with pytest, the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`, which
is the project's sign-off. `build/` holds every result and is never
committed. Each release builds in folders of its own from inputs that those
folders fix, so make stops if one of the variables that name them is set on
the command line.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants through sign-off (release 1.0 and the patched sources of 1.1 and 1.3, which release 2.0 shares), layout to placement, equivalence, early sign-off, floorplan and scan checks, the 2.0 and 3.0 flows to placement with early sign-off, for release 4.0 the bench, coverage and mutants on its patched sources, its flow to placement with early sign-off, the equivalence proof of its placed netlist, and the floorplan check of the 2.0, 3.0 and 4.0 placed layouts, the release 5.0 flow (workload dump, priced synthesis, placement with spares) with early sign-off, and the equivalence proofs of the placed netlists with their spares of releases 2.0, 3.0 and 5.0, each with a copy of one gate changed that must be found different |
| `make synth` | synthesized netlist and count by unit (`build/synth/`) |
| `make final` | release 1.0 layout from floorplan to GDS (`build/spr/final.def`, `final.gds`) |
| `make eco` | release 1.1: the patch applied to a copy of the sources, synthesized, and brought into the 1.0 database (`build/eco/layout/final.def`, `final.gds`) |
| `make eco-handoff` | the hand-off views of release 1.1 (`build/eco/handoff/`) |
| `make spares` | release 1.2: the spare islands placed, tied and routed on the 1.1 database (`build/spares/layout/final.def`, `final.gds`) |
| `make spares-handoff` | the hand-off views of release 1.2 (`build/spares/handoff/`) |
| `make spare-check` | the islands against their plan, the 200 um rule, ties, loads and rerouted nets (`scripts/spare_check.py`) |
| `make metal` | release 1.3: both patches applied to a copy of the sources and synthesized, and the FRAME_LONG fix wired from spares on the 1.2 database in the metal and via layers (`build/metal/layout/final.def`, `final.gds`) |
| `make metal-handoff`, `make metal-picture`, `make metal-timing` | the hand-off views of release 1.3 (`build/metal/handoff/`), the picture of the fix, and the fix's paths on sign-off's parasitics |
| `make spare-check-metal`, `make mask-check`, `make frame-long-mutants` | the used and free spares of the fix, the 1.3 GDS against the 1.2 GDS layer by layer, and the bench against each mutant of the fix's logic |
| `make handoff` | GDS, LEF, slow and fast Liberty, netlist, SPEF and stand-alone SDC of each mode and corner of release 1.0 (`build/handoff/`) |
| `make handoff-check` | the hand-off views against the sign-off run of the same layout (`scripts/handoff_check.py`) |
| `make spr140-synth`, `make spr140-final` | release 2.0: both patches applied to a copy of the sources and synthesized at 7.142 ns, and its layout from floorplan to GDS with the spare islands (`build/spr140/layout/final.def`, `final.gds`) |
| `make spr140-handoff`, `make spr140-picture`, `make spr140-paths-picture`, `make spr140-equivalence` | the 2.0 views at three corners in both modes (`build/spr140/handoff/`), the layout picture, the worst paths over the die, and the equivalence checker's proof of the 2.0 layout netlist |
| `make spare-check-140`, `make pin-check-140`, `make handoff-check-140` | the 2.0 islands with each removed in turn, the 2.0 abstract against that of release 1.3, and every 2.0 view against its sign-off run |
| `make compact-final`, `make compact-handoff`, `make compact-equivalence` | release 3.0: the 2.0 netlist laid out on the smaller outline (`build/compact/layout/final.def`, `final.gds`), its views at three corners in both modes (`build/compact/handoff/`), and the equivalence checker's proof of its layout netlist |
| `make compact-trial-NAME`, `make compact-trial-slack-NAME` | an outline trial (`goal`, `two_row`, `band585`, `goal_ceiling`, `two_row_ceiling`) through detailed routing in `build/compact-trials/NAME/`, and sign-off's slack check on it |
| `make compact-paths-picture`, `make compact-congestion-picture` | the worst paths over the die with a legend, and the track usage of the routed layout by tile and layer |
| `make spare-check-compact`, `make pin-check-compact`, `make handoff-check-compact`, `make idle-groups` | the 3.0 islands with each removed in turn and a fix of two registers, the 3.0 abstract against that of release 2.0 by the pin and grid rules, every 3.0 view against its sign-off run, and the power of each load by group |
| `make wide-source`, `make wide-synth`, `make wide-final`, `make wide-handoff` | release 4.0: the derivative's patched copy of the sources, its synthesis at 7.692 ns, its layout (`build/wide/layout/final.def`, `final.gds`) and its views at three corners in both modes from an OpenRCX extraction of the final DEF (`build/wide/handoff/`) |
| `make wide-trial-NAME`, `make wide-trial-slack-NAME` | an outline trial (`goal`, `mid`, `room`, `mid_stock`, the ceiling trials `NAME_ceiling` and `mid_gate_ceiling` with the release's spare rule, and the placement guide trials `guided` and `guided_weights`) through detailed routing in `build/wide-trials/NAME/`, and sign-off's slack check on it |
| `make wide-paths-picture`, `make wide-congestion-picture` | the worst paths over the die with a legend, and the track usage of the routed layout |
| `make spare-check-wide`, `make spare-taps-wide`, `make wide-taps-picture`, `make pin-check-wide`, `make handoff-check-wide`, `make wide-equivalence`, `make wire-classes` | the 4.0 islands with their clock taps and a picture of them, the 4.0 abstract against that of release 2.0, every 4.0 view against its sign-off run, the equivalence proof of the layout netlist, and the routed wire by net class against the Steiner estimate |
| `make lp-synth`, `make lp-final`, `make lp-handoff` | release 5.0: the workload's value dump (poppy) and synthesis priced by it at power weight 3 on the release's copy of the 4.0 sources, its layout (`build/lp/layout/final.def`, `final.gds`) and its views at three corners in both modes (`build/lp/handoff/`) |
| `make lp-trial-NAME`, `make lp-trial-checks-NAME` | a lever trial of `doc/plan.rst` section 16.5 (settings in `flow/trials/lp_NAME.tcl`, the ceiling trial `release_ceiling`) through detailed routing in `build/lp-trials/NAME/`, and sign-off's power and slack checks on it |
| `make power-split-wide`, `make macro-lead-wide`, `make timing-classes-lp`, `make pin-check-lp`, `make lp-clock-picture`, `make lp-paths-picture` | cell power by class, unit, switched capacitance and clock gate from a sign-off power run; each macro's clock lead over its read registers against the floor of the setup goal (`CHECK_RELEASE=5.0` for release 5.0); setup and hold by class at the slow and fast corners; the 5.0 abstract against 4.0's; the clock trees of 4.0 and 5.0; the worst paths over the die |
| `make scan-enable-timing`, `make scan-enable-timing-fault` | every scan-enable pin of a layout netlist (`FINAL_NETLIST`) timed for setup and hold from `scan_en` in a sign-off run's shift mode (`SIGNOFF_RUN`), and the same check on a copy with one path taken out, which must fail; project checks of releases 2.0 to 5.0 |
| `make signoff` | release 5.0: its layout and views, the seven earlier layouts, the whole sign-off run of `signoff/spr_wide_lp.toml` and the release's 34 project checks |
| `make signoff-4.0` | release 4.0: its layout and views, the six earlier layouts, the whole sign-off run of `signoff/spr_wide.toml` and the release's project checks |
| `make signoff-3.0` | release 3.0: its layout, the five earlier layouts, the whole sign-off run of `signoff/spr_compact.toml` and the release's project checks |
| `make signoff-2.0` | release 2.0: its layout, the four 115 MHz layouts, the whole sign-off run of `signoff/spr_140.toml` and the grade's project checks |
| `make signoff-1.3` | release 1.3: the 1.0 database, the 1.1 ECO, the spares, the metal fix, the whole sign-off run and the project's own checks |
| `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the same for releases 1.2, 1.1 and 1.0 on their own configurations and databases |

CI runs `.ci/run`, which installs what it needs and calls `make ci`. The
sign-off command is installed with the other tools. The project configures it
in `signoff/` and adds its own scripts only for what it does not measure
(`signoff/scripts.mk`). Only a run that prints SIGNOFF PASS counts as signed
off. `make signoff SIGNOFF_FLAGS="-j 8 --release"` applies the release bars.

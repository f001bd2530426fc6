.. ===========================================================================
.. design_review.rst: review findings and the tests that cover them
.. ===========================================================================

==========================
Pisgah-SPR Design Review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, in three passes (ordinary operation, limits and mode
changes, budgets). A second reading of the plan later added cases R-1 and R-2.
Each finding below gives the failing case, its severity, the fix, and the
testbench run (``+test=NAME`` of ``tb/spr_tb.sv``) or flow run that covers it.
The status column gives the result of that test or run on the frozen design.
Run numbers refer to the records in ``runs/``.

1.1 First review
----------------

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - DR-1
     - high
     - Uniform encoder segments put linear 0 to 255 in one segment, so code 32 encodes to 49 instead of 128 and dark greys miss by up to 80 codes.
     - Encoder segments follow octaves of the linear value, with the upper octaves split (interface 4.5). The accuracy of both curves is stated (interface 4.6).
     - Model grey ramp against the ideal curve (``tests/test_model.py``), ``+test=edges`` (all 256 grey levels, RTL against model)
     - covered: model test passes (worst grey-ramp error +18 codes at SEGMENTS = 8, +6 at 16 from code 16), and the grey ramp vectors match the RTL in ``+test=vectors``
   * - DR-2
     - high
     - A settings copy started by a freeze handshake at ``in_sof`` lands 16 to 40 ``pclk`` cycles late, so rows 0 to 2 of a small frame use old settings, and a ``cfg_rst_n`` near the copy tears it.
     - All registers live in the ``pclk`` domain, and the copy is one ``pclk`` cycle after ``in_sof``. A ``cfg_rst_n`` alone leaves the settings unchanged.
     - ``+test=settings`` (W = 4, minimum LP, new curve just before ``in_sof``, ``cfg_clk`` stopped across it), ``+test=resets``
     - covered: ``+test=settings`` and ``+test=resets`` pass (run 008)
   * - DR-3
     - high
     - A curve written across ``in_sof`` takes effect in part, so a frame can run on a non-monotonic curve or weights that no longer sum to 32.
     - HOLD bit: while it is set the active copy is not updated.
     - ``+test=settings`` (``in_sof`` after the eighth knot write and inside a weight set, with and without HOLD)
     - covered: ``+test=settings`` passes (run 008)
   * - DR-4
     - medium
     - Measurements read through per-bit synchronisers near a change of LP can return a value that was never measured.
     - Measurements are read in the ``pclk`` domain and returned as held read data, a qualified crossing.
     - ``+test=regport`` (polling across a rate change), sign-off ``crossings``
     - covered: ``+test=regport`` passes, and ``crossings`` passes with the read data as a qualified crossing (run 008)
   * - DR-5
     - medium
     - A read schedule that needs the line's cadence at its first edge reads the wrong columns at one of the two cadences.
     - Reads are issued from the registered input pair (even pair reads the next word, odd pair writes the word), so the schedule needs no cadence. Word 0 is prefetched in the blanking. No read in row 0.
     - ``+test=workload``, ``+test=half_rate``, ``+test=widths`` (W = 4, 6, 1,440, cadence change between frames at minimum vertical blanking)
     - covered: ``+test=workload``, ``+test=half_rate`` and ``+test=widths`` pass (run 008)
   * - DR-6
     - medium
     - At half rate the window selection, edge replication and colour select fall in the filter's first stage and cost about 1 ns.
     - A window register at cycle 5, so K = 12 and the latency is LP + 12.
     - Timing report grouped on the filters' first stage, ``+test=half_rate`` (first and last pair of every line)
     - covered: window group +1.085 ns and filters' first stage +0.963 ns at the slow corner (run 007), ``+test=half_rate`` passes
   * - DR-7
     - medium
     - Code 255 never reaches the last knot, so white encodes to 1,019.
     - The last decode knot is the value at code 256, with 13 bits, and the result saturates at 4,095.
     - ``+test=edges`` (flat white gives 1,023 on every subpixel), model test of codes 240 to 255
     - covered: ``+test=edges`` gives 1,023 on every subpixel of a white frame, and the model test of codes 240 to 255 passes
   * - DR-8
     - medium
     - A throughput figure of pixels per cycle cannot fail and does not show 60 Hz.
     - Minimum blanking is specified (8 cycles horizontal, 2 x LP + 12 vertical), and the workload prints the frame rate of 1440x2560 at the blanking it ran.
     - ``+test=workload`` prints ``FIGURE pixels_per_cycle`` and ``FIGURE frame_hz``
     - covered: 2.0 pixels per cycle and 61.68 Hz, both goals pass (run 008)
   * - DR-9
     - high
     - A count by unit gives 37,000 to 40,000 cells, not 34,000.
     - Budget and outline raised, SEGMENTS chosen by trial synthesis, planned size corrected if still off.
     - ``runs/synth-sizing.rst``, sign-off ``size``
     - covered: 43,972 cells at SEGMENTS = 16 and 40,741 at 8 (``runs/synth-sizing.rst``), built at 8, planned size corrected to 41,000, ``size`` passes
   * - DR-10
     - medium
     - Metal5 straps run parallel to the Metal1 rails and feed almost none of them.
     - TopMetal1 straps reach the rails through stacked vias. Metal5 serves only the macro grid.
     - ``signoff run --early`` on the placed DEF, ``grid`` and ``ir`` on the routed layout
     - covered: the early run passes on the placed DEF, and ``grid`` and ``ir`` pass on the routed layout (run 008). Fed only at the chip grid's TopMetal2 crossings, the worst drop is 0.775 mV, 0.065% against the block's 1.0% share (run 012)
   * - DR-11
     - medium
     - Three macros with 30 um gaps do not fit the row, and the gaps inside two halos hold no buffer.
     - 40 um channels, row span 1,330 um, clock pins over the channel nearest the centre, root buffer in the middle of the band.
     - ``scripts/check_floorplan.py`` in CI, clock tree report of the first full pass
     - covered: the floorplan check passes (16 items), and the clock tree report gives the macro lead and skew (runs 005 and 007)
   * - DR-12
     - medium
     - Macro input hold of 0.70 to 0.85 ns at the slow corner against an early macro clock.
     - About 0.2 ns of hold buffering budgeted on each macro input, hold margin in the flow.
     - Hold slack at the macros' input pins at both corners, first full pass
     - covered: the block's worst hold is on an SRAM write-data pin, +0.061 ns at the fast corner in sign-off (run 012), and the flow reports all 924 macro input pins at both corners
   * - DR-13
     - low
     - A pair in the first cycles after ``pclk_rst_n`` rises meets a reset still held in the synchroniser, and a frame is lost without notice.
     - The first accepted cycle after each reset is specified (edge 3), and earlier transfers are ignored.
     - ``+test=resets`` (``in_sof`` and a register access in each of the first four cycles after each reset)
     - covered: ``+test=resets`` passes (run 008)

1.2 Second reading
------------------

The cases of the second reading are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R-1
     - high
     - A reset of one domain in the middle of an access clears the held address, data and write flag at different times, so another register is written, or clears the held read data, so zero is acknowledged as read data.
     - Held address, data, write flag and read data are registers without reset, changed only while the handshake is idle. After ``cfg_rst_n`` no access starts until the old acknowledge reads low.
     - ``+test=resets`` (each reset at several offsets across a write and a read)
     - covered: ``+test=resets`` passes (run 008); it catches the register-port mutants that survived an earlier bench (commit 70e1cf8)
   * - R-2
     - medium
     - The end of an access is not defined, so a master that holds ``reg_req`` for back-to-back writes loses the second one.
     - Four-phase handshake specified (interface 5.1): request held until ``reg_ack``, ``reg_ack`` held until ``reg_req`` is low.
     - ``+test=regport`` (back-to-back writes)
     - covered: ``+test=regport`` passes (run 008)

1.3 Review of release 1.0
-------------------------

Release 1.0 was reviewed after hand-off, and release 1.1 fixes the findings
listed below. The LOAD_COUNT register of release 1.1 adds no unit to the
plan's architecture: it sits beside the settings' active copy and is read
through the existing register port.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - RR-1
     - medium
     - Sign-off times with the flow platform's copy of the cell Liberty (revision 0.1.3), while the flow, the hand-off views and the top read the kit's (0.1.4), so the block is not signed off on the library it is handed off with.
     - ``signoff/spr_eco.toml`` gives all three corners the kit's cell Liberty (``plan.rst`` section 9). The hand-off check's tolerance is derived again without the revision term (0.04 ns), and the check fails on a sign-off run of another revision.
     - Sign-off ``slack`` and ``clocks`` of release 1.1, ``make handoff-check`` on its views
     - covered: run 014 signs off on the kit's Liberty at all three corners (setup +0.722 ns, hold +0.041 ns), and the hand-off check passes 63 of 63 items, the largest port difference 0.035 ns
   * - RR-2
     - medium
     - The power engine weighs the SRAMs' access states as independent, which leaves out about 7 mW of full-load SRAM power, so ``power`` and ``ir`` run at too small a load.
     - ``[power] macro_mw`` adds 1.209 mW to each macro, derived at the typical corner from the access duties (``plan.rst`` section 6.5). ``make power-loads`` fails if the constant stands over 2% from the part left out.
     - Sign-off ``power`` and ``ir``, ``make ir-chip-grid`` and ``make power-loads`` of release 1.1
     - covered: in run 014 sign-off gives the SRAMs 16.170 mW of 52.912 mW and drops 0.644 mV on VDD and 0.788 mV on VSS, and ``make power-loads`` finds ``macro_mw`` within 2% of the part left out
   * - RR-3
     - low
     - The func hand-off SDC carries a comment that names a variable of the layout flow.
     - ``flow/handoff_sdc.tcl`` leaves out any sentence of a reason that names a flow variable, and the hand-off check fails on a file that names one.
     - ``make handoff-check`` of release 1.1, and its faults record (``runs/project-checks-faults.rst``)
     - covered: the hand-off check of run 014 finds no flow variable in the four stand-alone SDCs, and fails on the release 1.0 file

1.4 Review of release 1.1
-------------------------

Release 1.1 was reviewed after its sign-off, and release 1.2, which adds spare
cells to its database (``plan.rst`` section 11), fixes the findings listed
below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - RR-4
     - medium
     - A make variable given on the command line (``SYNTH_DIR``) reaches the release 1.0 layout stages, which then lay another netlist out into the release 1.0 folder.
     - Every synthesis, layout and hand-off folder takes its sources, netlist and settings from the rule for that folder, and make stops with an error when one of the 32 variables that name them is set on the command line or in the environment.
     - ``make final SYNTH_DIR=build/eco/synth``; the project checks ``release-1.0-def`` and ``release-1.1-def`` of the release 1.2 run
     - covered: the command stops before any stage runs, and the clean clone of run 017 rebuilds the 1.0 and 1.1 DEFs byte for byte
   * - RR-5
     - low
     - The fast-corner hold figure (+0.041 ns, into the SRAM write data) rests on the SRAM's -55 C view timed against cells at -40 C, because the kit has no SRAM view at -40 C, and the documents did not say so.
     - The README's hold row and the integration notes' timing sections say which SRAM view the figure rests on.
     - README, ``integration.rst`` sections 1.2 and 11
     - covered

1.5 Review of release 1.2
-------------------------

Release 1.2 was reviewed after its sign-off, and release 1.3, which makes a
functional fix on its spares in the metal and via layers alone (``plan.rst``
section 12), answers the findings listed below. The review named them R-6 and
R-7; they are RR-6 and RR-7 here, since R-1 and R-2 name the cases of the
plan's second reading (section 1.2).

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - RR-6
     - medium
     - The spare stage let the router move 144 start nets near the islands, wires that a metal-only fix would otherwise keep, because the router moves sound wires to make way.
     - The metal-only stage of release 1.3 holds every net that the fix leaves alone as special wires during detailed routing and puts each wire back after (``flow/metal_route.tcl``). Nets whose Metal2 ran over a spare output are released and listed with their reason.
     - Sign-off ``frozen`` and ``goals`` of release 1.3 (``nets_rerouted``), ``make spare-check-metal``
     - covered: run 020 reroutes 30 nets, each listed in ``plan.rst`` section 12.4 (25 that the fix cuts or joins, 5 released over new outputs); the DEF's components, pins and special nets equal release 1.2's
   * - RR-7
     - low
     - The line buffer's control mutant "``pending`` never cleared" survives the mutation check (19 of 20 control mutants killed). It rewrites a word with the data that it holds, which the ports cannot see, but each needless SRAM write costs power that the idle and half-rate targets count.
     - ``interface.rst`` section 3.4 states the write order of the line-buffer macros, and the release 1.3 bench's model of the macro (``tb/spr_sram_model.sv`` of the patch) fails a run on any write that breaks it. Releases 1.0 to 1.2 keep their bench and figures.
     - Sign-off ``mutants`` of release 1.3
     - covered: the mutant (number 97 of run 020's draw) fails the ``edges`` run, and the control figure of run 020 is 20 of 20

1.6 Review of the 140 MHz grade plan
------------------------------------

The plan of release 2.0 (``plan.rst`` section 13) was reviewed against the
requirements, the grade's locked limits and the released documents before
layout. The review recomputed the frame-rate goal (61.62 Hz for 1440 x 3120
at 140 MHz), the power target (49.2 mW), the 7.0 ns crossing bound, the port
budgets (3.38 ns in, 2.58 ns out) and the die-area goal, and listed the
findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - DR-14
     - high
     - Ideas judged with ``signoff run --early`` on the placed database see ideal clocks and no parasitics, so a larger macro clock lead or a useful skew is invisible, and global-route estimates part from extraction by several tenths of a nanosecond.
     - Each idea is judged by class on the flow's own timing after the tree, with propagated clocks and the macro taps, and confirmed on the routed DEF with ``signoff run --only slack``. ``--early`` keeps its job of holding the constraints and taps.
     - ``flow/report_endpoints.tcl`` and ``scripts/timing_classes.py``; runs 024 and 025
     - covered: runs 024 and 025 give WNS, TNS and count by class from the flow after the tree, global route and extraction, and from sign-off
   * - DR-15
     - medium
     - A rule that takes one spare of each kind from the nearest island passes a plan that merely doubles the single kinds, and a repeat of the 1.3 fix, which used both inverters of one island, would still leave registers without a free inverter.
     - Every register, register-port cell and port buffer has each spare kind within 200 um in at least two islands (``plan.rst`` section 13.7).
     - ``make spare-check-140`` (each of the 77 islands removed in turn), ``make spare-check-140-faults``
     - covered: runs 026 and 027 pass with every kind within 200 um of all 4,363 targets with any one island removed (worst 195.8 um, XOR2), and the copy without the inverters of ``spare_62`` fails (worst 285.2 um)
   * - DR-16
     - medium
     - At 53.0% the 1.x check fails above 638,938 um2 of cells, only 6.8% more than the 1.x netlist, and the 1.x layout already ended at 56.7%.
     - The 53% rule is stated as the one that fixed the 1.x outline. The grade's utilisation check takes its measured floorplan figure (53.6%) and a ceiling (57.5%) from trial global routes, and its area budget from the first synthesis at 7.142 ns (``plan.rst`` section 13.3).
     - First synthesis at 7.142 ns counted by unit; ``make utilisation`` of the grade; global route of run 025
     - covered: 41,588 cells and 558,952 um2 by unit; the final layout's global route ends with no overflow at 57.1%
   * - DR-17
     - medium
     - The flow's branch of the functional constraints gives the freed ``scan_en`` a 3.5 ns input delay, a class of some 4,000 pins at about -0.49 ns at 7.142 ns that sign-off times only in ``shift``, with 20 ns of the 50 ns.
     - The branch gives ``scan_en`` a late budget of 0 ns, the whole period, with the reason in ``constraints/spr_140_func.sdc`` (``plan.rst`` section 13.5).
     - Class list of the flow's timing, run 025
     - covered: no scan-enable class misses in the flow (+1.37 ns after the tree); with the 3.5 ns budget repair closed it at +0.29 ns and the filter fell from +0.41 to +0.25 ns
   * - DR-18
     - low
     - The baseline expected the pixel ports and hold to fail and left the read flip-flop's setup out of the SRAM read, which puts the needed lead near 0.8 ns.
     - The expected classes are the filter, the SRAM read and the crossing; ports and hold are figures to hold; the lead is 0.85 ns.
     - Baseline run 024, by class
     - covered: the three expected classes miss (-0.57, -0.29, -0.29 ns), ports and hold stay positive, and decode, encode, reset recovery and one macro enable miss as well

1.7 Review of release 1.3
-------------------------

Release 1.3 was reviewed after its sign-off, and release 2.0 answers the
findings listed below. The review named them R-8 and R-9; they are RR-8 and
RR-9 here.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - RR-8
     - medium
     - After the 1.3 fix, 54 to 70 registers were left beyond 200 um of a free clock gate, inverter, AOI21, OAI21 or mux, because each island holds one of most kinds and the spare choice weighed wire and ties only.
     - The 2.0 islands are planned so that every register and port cell keeps each kind within 200 um in a second island, so that a fix may use up its nearest island (``plan.rst`` section 13.7). The spare check removes each island in turn.
     - ``make spare-check-140``, ``make spare-check-140-faults``
     - covered: as DR-15, runs 026 and 027
   * - RR-9
     - medium
     - The released views hold ``func`` only and no typical corner, so the top times scan shift and typical power on the block's word alone.
     - Release 2.0 hands off Liberty at the slow, typical and fast corners in ``func`` and in ``shift``, SPEF and stand-alone constraints for each mode and corner (``integration.rst`` section 13).
     - ``make handoff-check-140``
     - covered: 138 items of the nine Liberty views, the six stand-alone files and the abstract pass in runs 026 and 027

1.8 Review of the compact block plan
------------------------------------

The plan of release 3.0 (``plan.rst`` section 14) was reviewed against the
requirements, the compact block's locked limits and the released documents
and flow settings before the outline was fixed. The review recomputed the
die goal (1,676,355 um2), a core of about 1,617 x 1,001 um, about 72%
utilisation and a logic band of about 620 um, and listed the findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - DR-19
     - high
     - An outline chosen on the flow's timing after the tree with 0.1 ns to spare would sign off at -0.01 to -0.12 ns, since release 2.0 lost 0.11 to 0.22 ns from the tree to sign-off at 57%, and global-route trials cannot give the room for a fix.
     - Each candidate outline is taken through detailed routing and timed by sign-off's slack check on its routed DEF; the ceiling trial is made on the chosen outline before the outline and abstract are fixed (``plan.rst`` sections 14.2 and 14.3).
     - ``make compact-trial-NAME`` and ``make compact-trial-slack-NAME``; runs 029 to 033
     - covered: in the final round the three outlines lost 0.10 to 0.18 ns from the tree to sign-off (goal +0.444 to +0.346, two-row +0.432 to +0.322, band585 +0.338 to +0.154 ns); each record gives sign-off's slack by class, the global route's overflow and the router's markers (0)
   * - DR-20
     - medium
     - Pin places scaled with the edge put ``pclk`` 20.8 um over the middle north macro and 32 other pins over macros, where the SRAM abstract blocks Metal1 and Metal3.
     - North and south pins keep their release 2.0 offset from the nearer end of their segment (west column, channel, east column), clocks in channel 1, none over a macro; west and east pins scale with the edge (``plan.rst`` section 14.5, ``flow/pins_rule.tcl``).
     - ``make pin-check-compact``, ``make pin-check-compact-faults``
     - covered: in run 036 the 3.0 abstract passes the pin check, every one of 160 signal pins at the rule's place, the order equal on every edge, the 65 north and south pins in their segments and the clocks in channel 1 (555.84 to 595.84 um, ``pclk`` at 595.20 um); two exchanged west pins fail on order and places alone
   * - DR-21
     - medium
     - With one spare flip-flop an island, a fix of two registers takes the flip-flops of two islands, and the one-island check passes while about 40 registers are left with no spare flip-flop in reach.
     - Two flip-flops an island, and a fix-size item that removes each island in turn and asks for two spare flip-flops within 200 um of every target (``plan.rst`` section 14.8).
     - ``make spare-check-compact``, ``make spare-check-compact-faults``; the item run on the 2.0 layout
     - covered: in run 036, with each of the 64 islands removed in turn, every target keeps two spare flip-flops within 200 um (worst second flip-flop 180.6 um); the copy without one flip-flop of ``spare_30`` fails the item (184 targets short), and the item on the 2.0 layout fails with 321 targets short
   * - DR-22
     - low
     - Two macro rows stop at the flow's 600 um band, about 77% of the 2.0 die at 1.6:1, and a trial below it stops.
     - The plan states the limit as a band height, next to the pin rule's own limit of a 104 um west column, and the trial below it lowers the minimum for itself with a written reason (``plan.rst`` section 14.1).
     - Trial table of ``plan.rst`` section 14.2; run 032
     - covered: the band585 trial (585 um) routes and signs off at +0.154 ns with +0.042 ns of hold, below the asked margin, and fails the pin rule, so the release stops at the two-row limit of 77.2%
   * - DR-23
     - low
     - The supply pins of a smaller outline cannot equal those of release 2.0 (16 straps a net, about 1,002 um long, against 18 and 1,126 um), so a pin check fails on them or skips them unseen.
     - Signal pins are held to the pin rule and the supply pins to the grid rule: count, width, pitch, offset and full height (``scripts/pin_check_compact.py``).
     - ``make pin-check-compact``, its moved-strap fault
     - covered: in run 036 the straps pass by the rule, 16 a net, 4.00 um wide at a 100.80 um pitch, the first VSS and VDD centred 30.00 and 50.00 um from the core edge, each over the full 1,005.48 um; a VDD strap moved 5 um fails the supply item alone

1.9 Review of release 2.0
-------------------------

Release 2.0 was reviewed after its sign-off, and release 3.0 answers the
findings listed below. The review named them R-10 to R-12; they are RR-10 to
RR-12 here.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - RR-10
     - low
     - The idle share rose from 6.7% (1.3) to 9.0% (2.0), put down to the 77 clocked spare flip-flops and a larger tree, with neither part measured.
     - ``scripts/idle_groups.py`` splits each load's cell power into the spare flip-flops with their share of the clock leaves, the rest of the tree and the other cells; the spare flip-flops' clock is chosen on that figure (``plan.rst`` section 14.8).
     - ``make idle-groups`` and its fault case, on 2.0 and 3.0
     - covered: clocked, the 3.0 spares took 2.68% of full-load cell power at idle and the block over its power limit (run 034); unclocked, idle is 6.45% and full load 45.512 mW (run 036); the table without ``spare_00_flop0`` fails the split
   * - RR-11
     - medium
     - The 2.0 ceiling of 57.5% rests on global routes alone, and the 0.4 points below it are the only documented room for a base-layer fix, which at a denser outline decides whether a functional ECO can be made.
     - The 3.0 ceiling comes from a trial on the chosen outline taken through detailed routing and sign-off's slack, and the plan states the room below it in um2 and cells (``plan.rst`` section 14.3).
     - Run 033; ``make utilisation`` with the ceiling
     - covered: the two-row ceiling trial routes at 75.9% with no overflow or marker, passes sign-off's DRC with the extra rules and signs off at +0.398 ns; the room is about 21,000 um2 or 1,450 cells
   * - RR-12
     - low
     - The 2.0 worst-paths picture draws seven paths with no legend, so the filter path cannot be told from the long west-to-east path.
     - ``flow/paths_picture.py`` draws a legend with each path's colour, class, start, end and slack.
     - ``make compact-paths-picture``; ``runs/034-paths.png``
     - covered: ``runs/036-paths.png`` draws the worst path of each class over the die with its colour, class, slack, start and end in a legend

1.10 Review of the wide-line derivative plan
--------------------------------------------

The plan of release 4.0 (``plan.rst`` section 15) was reviewed against the
requirements, the derivative's limits as drafted, the released interface,
plan and run records, the line-buffer RTL and the kit's SRAM datasheet,
Liberty and model, before the limits were locked and before any layout. The
plan had been drafted at 140 MHz, and the first finding moved the derivative
to 130 MHz.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - DR-24
     - high
     - The 1024x32 macro's access of 7.32 ns at 1.08 V and 125 C (Liberty 7.14 to 7.55 ns) is longer than the 7.142 ns period, and at full rate each macro is read at one edge and written at the next, so each write would start before the read had finished. Neither the flow nor sign-off would flag it.
     - The derivative runs at 130 MHz (7.692 ns), 0.372 ns above the datasheet's access time; the plan states the cycle margin (``plan.rst`` section 15.1).
     - The locked period of 7.692 ns in ``signoff/spr_wide.limits.toml``; the margin table of ``plan.rst`` section 15.1
     - covered: every ``func`` check of run 044 is at 7.692 ns, and the macro's worst Liberty clock to output leaves 0.141 ns of the period
   * - DR-25
     - high
     - A two-cycle read exception, which the half-rate read would allow, would also cover the full-rate and prefetch reads that capture at the next edge, and pass a read about 0.45 ns short.
     - The read is a single-cycle path at every rate with no exception, closed by the macro clock lead (``plan.rst`` section 15.4).
     - ``constraints/spr_wide_func.sdc`` and ``spr_wide_shift.sdc`` (no multicycle or false path on the SRAM read); sign-off's slack on the class
     - covered: the only exceptions in either set are the 7 ns bounds on the crossings and reset inputs with their hold cut; in run 044 the SRAM read class has +0.511 ns at the slow corner and sign-off's ``exceptions`` check passes
   * - DR-26
     - medium
     - A read-register clock 0.5 ns late fails the decode class that the read registers feed (+0.520 ns at 7.142 ns in run 036), and the macro input figure of 0.85 ns was the address hold, not the ``A_MEN`` and ``A_WEN`` setup of up to 0.97 ns.
     - The read budget takes the lead from the macro clock (1.15 ns), keeps the read registers on ordinary leaves, charges any later read-register clock to decode, and takes the macro's setup and hold from its Liberty (``plan.rst`` section 15.4).
     - The flow's class slacks after the tree and at the final stage, sign-off's in run 044
     - covered: after the tree the flow has the SRAM read at +0.478, the SRAM input at +0.790 and decode at +0.632 ns; sign-off has +0.511, +0.811 and +0.788 ns; the leads are 1.17 to 1.21 ns at the slow and 0.50 to 0.52 ns at the fast corner (run 040)
   * - DR-27
     - medium
     - A frame-rate goal on the line period alone passes at 111 Hz when the workload keeps 1,440-pixel lines and another run prints the width.
     - A locked goal on the workload's blanking (its line period less half its width, at least 8 cycles); the workload prints the width read back from WIDTH and its own line period.
     - The goals of ``signoff/spr_wide.limits.toml``; the planted fault ``tests/faults/wide_period_of_1440.patch`` through sign-off's goals on a patched copy (``make wide-blanking-fault``, since sign-off's goals cannot be the target of a ``[[fault]]``, run 044)
     - covered: with the fault the blanking goal fails at -552 cycles while the frame rate passes at 111.54 Hz; in run 044 the workload gives 2,560 pixels, 1,288 cycles, 8 cycles of blanking and 63.04 Hz
   * - DR-28
     - medium
     - The patched 1.3 bench already has twelve runs, sign-off's limit, so new runs at 2,560 pixels would exceed it and a second workload run would make the source of the figures unclear.
     - The ``workload``, ``half_rate`` and ``idle`` runs move to 2,560-pixel lines, and the new cases go into existing runs: twelve runs, one ``workload``.
     - ``signoff run signoff/spr_wide.toml --only design,bench``
     - covered: twelve runs pass in 18.0 s of simulation, and ``report.json`` has ``bench_line_period_cycles`` 1,288 and ``bench_line_width_pixels`` 2,560 (run 044); with the two tests added later to the ``errors`` and ``edges`` runs, still twelve runs, in 22.9 s of sign-off's simulation (run 053)

1.11 Review of release 3.0
--------------------------

Release 3.0 was reviewed after its sign-off, and release 4.0 answers the
findings listed below. The review named them R-13 to R-15; they are RR-13 to
RR-15 here.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - RR-13
     - medium
     - The 3.0 layout is 77.2% of the 2.0 die, yet routes 2.326 m of wire against 2.323 m, and the saving in power was put down to the spares alone; part of one sharpen stage sits in the west column, so the worst filter path runs about 400 um west from the window.
     - ``scripts/wire_classes.py`` gives the routed wire by net class and the routed-to-Steiner ratio from a final DEF; the filter's and sharpen's placement was looked at by site on the 4.0 layout (``plan.rst`` section 15.8); the flow takes placement guides that hold named registers in the band (``place_guides``, ``plan.rst`` section 15.14).
     - ``make wire-classes`` on 2.0, 3.0 and 4.0; the worst-paths picture of run 040; the guide trials of run 052 (``make build/wide-trials/guided/5_placed.odb`` and ``guided_weights``)
     - covered: signal wire is 2.097 (2.0), 2.092 (3.0) and 2.192 m (4.0, run 049) at 1.038 to 1.041 of the Steiner estimate, so the router adds the same detour on every die and the wire is set at placement; on 4.0 the first resample and sharpen stages sit beside the 540 weight-setting registers in the west column; a guide holding 622 filter registers in the band lengthened the placed wire by 2.9% and took the filter class from +0.385 to +0.130 ns at placement, and one that also held the weights overfilled the band (-0.788 ns), so the release takes no guide and its filter class keeps +0.378 ns at sign-off (run 049)
   * - RR-14
     - low
     - The 3.0 spare flip-flops are unclocked, and the claim that a fix can clock them from a free load of a nearby leaf net is not shown.
     - The spare taps script names, for each island, the nearest ungated leaf net of ``pclk`` with a free load within 200 um, and the spare check fails when an island has none (``scripts/spare_taps.py``, ``spare_check_140.py --taps``). On 4.0, an island with no ungated sink of ``pclk`` within 200 um of its clock gate at placement gets that gate's clock pin on the clock net before the tree, enable tied low, so that the tree brings a leaf to it (``gate_clock_reach_um``, ``flow/spares_place.tcl``); the spare check holds the clocked gates to that rule.
     - ``make spare-taps-wide``, ``make spare-check-wide`` and its fault cases (leaf nets filled to the fanout limit; a clocked gate moved back onto its tie net)
     - covered on 4.0: 74 of 74 islands have a leaf net with a free load within 200 um, 15 of them through their clock gate on the tree, at 29 uW (runs 048, 049); before the rule 10 of 74 had none (runs 043 to 046). On 3.0 6 of 64 islands have none, so the 3.0 claim did not hold there; release 3.0 is not changed
   * - RR-15
     - low
     - The 3.0 spare plan's Tcl header says release 2.0, and some 3.0 reports land under a doubled ``compact/compact/`` folder.
     - The spare plan takes the release it is made for (``--release``), and the 4.0 reports go to ``build/scripts/wide/``; ``scripts/release_names.py`` checks the plan header, tap table and report folders.
     - ``make wide-release-names`` and its fault case (the 3.0 plan presented as 4.0)
     - covered: the 4.0 plan header, tap table and report folders name release 4.0 (run 044); the 3.0 plan presented as 4.0 fails

1.12 Review of the power recovery plan
--------------------------------------

The findings of the review of the release 5.0 plan (``plan.rst`` section
16) are listed below, each with its fix and the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - DR-29
     - high
     - The macros already hang from the earliest nets, so a tree with less latency at the read registers shortens the lead one for one; a cut of about 0.13 ns fails the locked +0.10 ns setup goal on the SRAM read, and a floor from the read budget would pass it.
     - The lead floor comes from the setup goal: a macro's lead may fall by no more than its SRAM read slack less 0.10 ns (``plan.rst`` section 16.3). The release tree is smaller, which makes the read registers later, not earlier.
     - ``make macro-lead-wide`` with ``CHECK_RELEASE=5.0`` (a project check of the release) and on any trial with ``MACRO_LEAD_LAYOUT``; ``make timing-classes-lp`` for the SRAM read, decode and hold into the macros by class
     - covered on the release layout: every macro above its floor, the least by +0.172 ns (``u_line1_blue``, lead 0.954 ns, SRAM read +0.272 ns in the flow's extraction); hold into the macros +0.114 ns at the fast corner (plan section 16.6). On the trials the SRAM read was judged by sign-off's slack only; the lead check ran on the trials listed in run 057
   * - DR-30
     - high
     - Three levers of the draft (alternate-cycle read and write registers, flip-flops without an inverted output, SRAM enables on accesses only) are already in release 4.0, and about 13 mW of the flip-flops' and buffers' power is clock pins that no layout change moves.
     - The measured split of release 4.0 and a lever table that adds up to 3.4 mW with an estimate for each, committed in the plan before any layout work (``plan.rst`` sections 16.1 and 16.2).
     - ``make power-split-wide`` (``runs/power-split-4.0.txt``, ``runs/power-split-5.0.txt``); the plan's sections 16.1 and 16.2, committed before the first trial
     - covered: the split and the lever table are in commit eb32e7b, before the trial flow; the levers' measured savings are in section 16.5
   * - DR-31
     - medium
     - A goal on sign-off's ``power_mw`` moves with the SRAM addition and the macro pins (24.747 mW in release 4.0), so a layout could pass the project's cell limit and fail the goal, or pass by a change to ``macro_mw`` or a gated macro clock.
     - The goal is on ``power_mw - macro_power_mw`` (locked), the macro clock stays ungated and ``macro_mw`` stays 1.884 mW a macro, since no lever changes the macros' access duties (``plan.rst`` section 16.4).
     - The locked goal ``cell_power_mw``; ``make power-loads`` with ``--require-macro-mw``; the macro clock pins in the lead check, on their own buffer and the root net
     - covered: sign-off's ``macro_power_mw`` is 24.747 mW on release 5.0 as on 4.0, and the project's full-load figure equals the goal's figure (39.541 mW, run 059); the goal itself is missed and pending
   * - DR-32
     - medium
     - The workload's full load is a four-line frame in which each half of the pipeline is busy on 79.4% of the cycles, so a saving while half the pipeline is stopped is credited about thirty times what it gives on a 1,600-line frame.
     - ``make power-loads --steady`` reports the full load over the steady part of each frame (from LP + 12 to 4 x LP cycles) beside the full window, and the plan gives both.
     - ``make power-loads`` in the release's project checks (``--steady``), on releases 4.0 and 5.0
     - covered: over the steady windows release 5.0's cells draw 48.289 mW against release 4.0's 52.072 mW (7.3% less), and over the full window 39.541 against 42.657 mW (7.3% less), so the levers are not over-credited (run 059); the full-load figure itself fails the project's 39.24 mW limit and is pending
   * - DR-33
     - low
     - The draft had the clock-gate timing backwards: a gate clocked later gives its enable more time and costs hold; a gate clocked earlier than its enable's launching registers gives the enable less.
     - The plan states it the right way round (``plan.rst`` section 16.3), and the gating-enable class (every working clock gate's ``GATE`` pin) is timed with the other classes.
     - ``make timing-classes-lp`` at the slow and fast corners, in setup and hold
     - covered: on release 5.0 the gating enables have +1.106 ns of setup at the slow corner and +0.245 ns of hold at the fast corner (4.0: +1.373 and +0.251 ns), flow extraction

1.13 Review of release 4.0
--------------------------

Release 4.0 was reviewed after its release run, and release 5.0 answers the
findings listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 30 25 6

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R-16
     - medium
     - The SRAM read is the worst class and rests on a macro clock lead that nothing holds: the lead fell from 1.17 to 1.21 ns to 1.00 to 1.10 ns when the spare clock gates changed the tree, and the slack from +0.511 to +0.283 ns, with no check.
     - The lead of every macro over the mean and the earliest of its read registers at both corners is a flow report (``flow/report_macro_lead.tcl``) and a project check (``scripts/macro_lead.py``) with the floor that the setup goal gives.
     - ``make macro-lead-wide`` and its fault case (``tests/cases/macro_tap_fault.tcl``: the clock pin of one macro moved to a late leaf), in the project checks of release 5.0
     - covered: on release 5.0 every macro stays above its floor, the least by +0.172 ns (``u_line1_blue``), with leads of 0.95 to 1.25 ns at the slow corner, and the fault case fails on the moved macro alone (``u_line0_blue``); the check ran on release 4.0 too (least margin +0.211 ns) and on every routed trial of run 057
   * - R-17
     - low
     - The worst-paths picture of release 4.0 is from the mid-outline trial (run 040), whose worst path is the filter; the release layout's worst class is the SRAM read, and no picture shows it.
     - The worst-paths picture of each release layout, with its legend, from that layout's sign-off run; the picture script checks that the run is of the same DEF.
     - ``runs/055-paths-4.0.png`` (release 4.0, run 053's layout) and ``runs/058-paths-5.0.png`` (release 5.0), linked from the README
     - covered: both pictures are committed with the run records that made them
   * - R-18
     - low
     - The full-load power of release 4.0 is given as one figure with a margin of 0.6%, and no split by cell class, unit or switched capacitance is committed, so no reader can tell where a saving could come from.
     - ``make power-split-wide``: cell power by class, unit and switched capacitance, and each clock gate's enable duty against the share of cycles in which one of its registers changes, from any sign-off power run.
     - ``make power-split-wide`` and its fault case (a table without its first flip-flop, and a field that is not a number), in the project checks of release 5.0; ``runs/power-split-4.0.txt`` and ``runs/power-split-5.0.txt``
     - covered: the two reports are committed; on 5.0 the clock-tree buffers draw 5.067 mW against 7.328 mW and the flip-flops 20.450 against 20.942 mW (run 059's layout)

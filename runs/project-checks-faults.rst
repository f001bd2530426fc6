.. ===========================================================================
.. project-checks-faults.rst: project checks on bad inputs
.. ===========================================================================

==================================
Project checks on bad inputs
==================================

Each of the project's own checks was run once on an input made bad on
purpose, on the layout of run 009, to see that it fails. The inputs were
made in ``build/`` and are not kept.

===============================  ==============================================  ===================================================
Check                            Bad input                                       Result
===============================  ==============================================  ===================================================
``scripts/scan_flush.py``        the synthesized netlist, which has no chains    ``FAIL: chain 0 breaks after scan_in[0]``
``scripts/reset_xcheck.py``      final netlist with the D input of               ``netlist out_valid samples 95 unknown 95 FAIL``
                                 ``u_output.out_valid`` tied to ``1'bx``
``scripts/gating_coverage.py``   final netlist with every ``sg13g2_slgcp_1``     ``FAIL: 0.0% is below 90%``
                                 renamed to a latch cell
``scripts/power_loads.py``       ``--reuse`` of reports in which the idle load   ``idle_over_full_pct 100.0 limit 15 FAIL``
                                 is the full-load report
``scripts/utilisation.py``       the floorplan held to ``--expect 60``           ``FAIL: 53.0% is more than 2 points from 60%``
``scripts/latency.py``           the bench log of the ``idle`` run               ``FAIL: no 'FIGURE latency_cycles' ... line``
===============================  ==============================================  ===================================================

The floorplan check fails on a mirrored macro in every run of
``make check-floorplan``, which CI calls.

Hand-off check
==============

``scripts/handoff_check.py`` was run on hand-off folders made bad from the
views of the run 009 layout, which ``make handoff`` had built into
``build/handoff-dev``. Each bad folder links every file of the good one but
the file named below. The sign-off output was that of run 009 on the same
layout, except in the third run. The command was::

    python3 scripts/handoff_check.py --handoff build/handoff-check-dev/bad-lef \
        --signoff /var/cache/pisgah-spr/release-build/signoff/spr --rtl rtl/spr.sv \
        --out build/handoff-check-dev/bad-lef-run --timer "openroad -no_init -exit -no_splash -threads 2"

with ``bad-sdc`` in place of ``bad-lef`` for the second run, and with the good
folder and ``--signoff build/signoff-final`` for the third. The good folder
passes all 57 items. Each bad run ended with ``FAIL`` and exit 1, and the
failing lines are counted below.

===============================================  ==================  ==========
Bad input                                        Folder              Failing
===============================================  ==================  ==========
``spr.lef`` without ``PIN in_data[5]``           ``bad-lef``         3
``sdc/spr_func_slow.sdc`` and ``_fast`` holding  ``bad-sdc``         14
the ``shift`` files
sign-off output of run 008, another layout       ``handoff-dev``     7
===============================================  ==================  ==========

Some of the lines printed by the first run::

    pins lef                 159 pins, 160 RTL port bits, missing in_data[5]                 FAIL
    slow pixel input setup   view -5.064 sign-off 3.362 difference -8.426 (within 0.08)      FAIL

Some of the lines printed by the second run::

    slow pixel input setup     view 28.177 sign-off 3.362 difference +24.815 (within 0.08)   FAIL
    slow register input setup  view 26.603 sign-off 24.623 difference +1.980 (within 0.08)   FAIL
    func slow stand-alone sdc  160 ports, largest difference from the project sdc
                               25.654345 ns (out_data[13] setup)                             FAIL

Some of the lines printed by the third run::

    sign-off layout          126814 netlist instances, 40740 differ from the sign-off
                             run in build/signoff-final                                      FAIL
    slow pixel input setup   view 3.372 sign-off 3.205 difference +0.167 (within 0.08)       FAIL

The antenna item added later to the same check fails on the abstract of the
run 009 layout, where a slew buffer stood between ``cfg_rst_n`` and its
diode::

    antenna input diodes     87 of 88 inputs with a gate carry a diode, none on cfg_rst_n   FAIL

Chip-grid IR check and SRAM access power
========================================

``scripts/chip_grid.py`` was run on the drop of ``signoff run --only ir`` on
the run 009 layout, each with a configuration that included other power
sources. With the supplies fed at one point a rail, on the strap nearest the
block's centre, the check failed::

    VDD worst drop  22.901 mV  1.908%  share 1.00%  FAIL  at FILLER_187_3736 (1805.2800, 718.2000)
    VSS worst drop  22.048 mV  1.837%  share 1.00%  FAIL  at FILLER_197_3745 (1809.6000, 759.7800)
    chip_grid: FAIL

It also printed that the one-point sources did not match the straps of the
final DEF. A chip grid with every second TopMetal2 strap removed (a pitch of
151.2 um, 144 points a rail) did not fail: the worst drop rose from 0.771 to
0.809 mV (0.067%), because the rails and the via stacks set the drop. So a
grid with every second strap missing is no bad input for this block, and the
check was seen to fail only on the one-point feed.

``scripts/power_loads.py --reuse`` was run on a copy of the three power
reports in which the half-rate activity had lost the ``A_REN`` line of one
macro, and failed::

    power_loads: FAIL: no SRAM access counts for half load: ... u_linebuf.u_line1_red.u_macro lacks the activity of ['A_REN']

Release 1.1 additions
=====================

The checks that release 1.1 added or changed were run once on a bad input
each, made in ``build/`` from the release 1.0 layout and not kept. The good
input passed every time.

=================================  ===============================================  ==============================================
Check                              Bad input                                        Result
=================================  ===============================================  ==============================================
``scripts/handoff_check.py``       ``sdc/spr_func_slow.sdc`` as written before      ``flow variables spr_func_slow  names
                                   the fix, whose ``scan_en`` reason names          SPR_SCAN_EN_FREE  FAIL``
                                   ``SPR_SCAN_EN_FREE``
``scripts/handoff_check.py``       the sign-off output of a run on the flow         ``cell liberty  views 0.1.4 (kit), sign-off
                                   platform's cell Liberty, without                 0.1.3 ... port tolerance 0.08 ns  FAIL``
                                   ``--other-liberty``
``scripts/scan_flush.py``          final netlist with ``scan_in[0]`` and            ``FAIL: chain 0 on cfg_clk, planned pclk
                                   ``scan_in[7]``, ``scan_out[0]`` and              alone; chain 7 on pclk, planned cfg_clk
                                   ``scan_out[7]`` swapped                          alone``
``scripts/scan_flush.py``          final netlist with chains 1 and 2 swapped at     ``FAIL: 1167 flip-flops changed chains``
                                   their ports, against ``--start`` of the
                                   unchanged netlist
``scripts/power_loads.py``         ``--reuse`` with ``macro_mw`` at 1.110 mW, the   ``macro_mw 1.110  left out at full load
                                   access-count figure less the engine's            1.209  within 2%  FAIL``
``make release-1.0-def``           a copy of ``build/spr/final.def`` with one       ``/tmp/bad.def: FAILED``, exit 1
                                   space added after the first ``COMPONENTS``,
                                   checked against the recorded hash
=================================  ===============================================  ==============================================

The hand-off folder of the first run held the views of the release 1.0 layout
with the other three stand-alone files written by the fixed
``flow/handoff_sdc.tcl``, and the sign-off output was a ``--only timing`` run
with the kit's cell Liberty on the same layout. That folder passes all 63
items. With ``--other-liberty`` the second run passes, at a tolerance of
0.08 ns.

Release 1.2 additions
=====================

The checks that release 1.2 added or changed were run once on a bad input
each, made from the release 1.2 layout of the working tree (its DEF has the
sha256 of run 017's). The good input passed every time. The two spare-check
faults are rebuilt by ``make spare-check-faults``, which is one of the
project checks of release 1.2 and fails unless both copies fail.

=================================  ===============================================  ==============================================
Check                              Bad input                                        Result
=================================  ===============================================  ==============================================
``scripts/spare_check.py``         the DEF without island ``spare_05`` (its 20      16 items fail, among them ``reach: ... 35 of
                                   cells and 5 tie nets)                            36 islands whole, 114 beyond 200 um; worst
                                                                                    297.7 um``
``scripts/spare_check.py``         the DEF with ``spare_05_nand0/A`` taken off      ``inputs: 1259 of 1260 spare inputs on a
                                   its tie net                                      tie-low net of their own island
                                                                                    (spare_05_nand0/A unconnected)  FAIL``
``scripts/scan_flush.py``          the 1.2 netlist without ``--spares``             ``FAIL: 72 flip-flops are in no chain``
``scripts/scan_flush.py``          the 1.2 netlist with ``spare_00_flop0``          ``FAIL: chain 2 on no port (spare_00_lo0),
                                   stitched into chain 2, with ``--spares``         pclk, planned pclk alone``
``make release-1.1-def``           a copy of ``build/eco/layout/final.def`` with    ``/tmp/bad11.def: FAILED``, exit 1
                                   one space added after the first
                                   ``COMPONENTS``, checked against the recorded
                                   hash
``make lef-unchanged``             the 1.2 abstract with one space added to its     ``differ: byte 200, line 12``, exit 1
                                   first ``SIZE`` line
``scripts/handoff_check.py``       the 1.2 hand-off folder with the first net's     ``netlist spr.spef  541 drivers without
                                   parasitics (``*D_NET *1``) cut from              parasitics, 1 of them on a net (first
                                   ``spr.spef``                                     u_settings.g_encode\[8\].staged\[0\]$_DFF_PP1_/Q),
                                                                                    0 partly without  FAIL``
``Makefile`` release inputs        ``make final SYNTH_DIR=build/eco/synth``, the    ``SYNTH_DIR is fixed by the release folders
                                   command that relaid release 1.0 in run 014's     and cannot be set from outside.  Stop.``,
                                   attempts                                         and ``build/spr/final.def`` keeps the hash
                                                                                    of run 013
=================================  ===============================================  ==============================================

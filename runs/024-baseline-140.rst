.. ===========================================================================
.. 024-baseline-140.rst: release 1.3 timed at 7.142 ns
.. ===========================================================================

========================================
Run 024: release 1.3 timed at 7.142 ns
========================================

Before any change for the 140 MHz grade, the routed layout of release 1.3
(the DEF of run 020, sha256 7c1a8a5d...) was timed against the grade's limits
and constraints: ``signoff/spr_140.toml``'s trial twin
``signoff/spr_140_baseline.toml`` names the release 1.3 netlist, DEF and GDS,
the grade's design file (``pclk`` at 7.142 ns) and the constraints
``constraints/spr_140_func.sdc`` and ``constraints/spr_140_shift.sdc``
(crossings and resets bounded to 7.0 ns). Commit 25d9d98, in the working
tree::

    signoff run signoff/spr_140_baseline.toml --only slack -j 4 --out build/signoff/baseline_140

Sign-off printed::

    FAIL  slack        35 of 39 items passed, 117 s
          fail recovery/func/slow_1p08V_125C: -0.37031 ns (at least 0), u_pclk_reset.stage_2$_DFF_PN0_/Q
               to u_settings.load_count[11]$_DFF_PP0_/RESET_B; 10 of 1286 endpoints miss, by 1.821 ns in all
          fail setup/func/slow_1p08V_125C: -0.57171 ns (at least 0), u_window.value_window[12]$_DFF_P_/Q
               to g_site[0].u_resample.row_sum_1[0][20]$_DFF_P_/D; 277 of 8697 endpoints miss, by 50.89 ns in all
          fail setup/shift/slow_1p08V_125C: -0.28745 ns (at least 0), u_regport.access_address[3]$_DFF_P_/Q
               to u_regport.read_data_held[1]$_DFF_P_/D; 6 of 8695 endpoints miss, by 1.295 ns in all
          fail recovery/shift/slow_1p08V_125C: -0.17941 ns (at least 0), pclk_rst_n
               to u_settings.load_count[13]$_DFF_PP0_/RESET_B; 3 of 1286 endpoints miss, by 0.538 ns in all
    figures: period_ns=7.142 setup_slack_ns=-0.57171 hold_slack_ns=0.040951

Classes
=======

``scripts/timing_classes.py`` sorts every setup and recovery endpoint of the
run's ``timing/MODE/CORNER/sta.tsv`` by class. The slow corner in ``func``
is listed below (classes with no failing endpoint are given by their worst
slack only).

===========  ========  =========  =======  =========  =========================================================
Class        WNS (ns)  TNS (ns)   Failing  Endpoints  Worst path
===========  ========  =========  =======  =========  =========================================================
filter       -0.572    -34.566    150      1,133      ``u_window.value_window[12]`` to
                                                      ``g_site[0].u_resample.row_sum_1[0][20]``
reset        -0.370    -1.821     10       1,290      ``u_pclk_reset.stage_2`` to ``u_settings.load_count[11]``
                                                      (recovery)
decode       -0.362    -4.792     34       1,584      ``u_stream.input_sof`` to ``u_degamma.step_1[12]``
encode       -0.335    -8.457     38       352        ``g_site[1].u_green_encode.fraction_1[2]`` to ``code[5]``
crossing     -0.287    -1.295     6        693        ``u_regport.access_address[3]`` to
                                                      ``u_regport.read_data_held[1]`` (7.0 ns bound)
sram_read    -0.286    -1.724     48       192        ``u_line0_blue.u_macro/A_DOUT[20]`` to its read register
sram_input   -0.059    -0.059     1        264        ``u_stream.input_valid`` to ``u_line1_blue.u_macro/A_MEN``
pixel_in     +1.649                                   ``in_valid`` to the input clock gate
pixel_out    +1.779                                   ``u_output.out_data[11]`` to ``out_data[11]``
scan_port    +1.151
window       +0.574
settings     +0.886
control      +0.666
===========  ========  =========  =======  =========  =========================================================

In ``shift`` only the crossing (-0.287 ns, 6 endpoints, the same paths
against the same 7.0 ns bound) and the reset recovery from the pin
(-0.179 ns, 3 endpoints) miss. Hold at the fast corner is +0.041 ns, at
``u_line1_green.u_macro/A_DIN[26]``, as in release 1.3: a same-edge check
that the period does not move.

Against the expected classes
============================

The filter (-0.57 ns), the SRAM read (-0.29 ns, with the release 1.3 macro
clock lead of 0.40 to 0.47 ns) and the crossing (-0.29 ns) miss by about
what the release 1.3 records let one expect. The pixel ports (+1.65 ns in,
+1.78 ns out, from +3.36 and +3.54 ns at 8.695 ns) and hold stay positive.
Four classes miss that were not expected:

- the pipeline register after the decoder's segment search (``decode``,
  -0.36 ns) and the colour encoder's code (``encode``, -0.34 ns), stages that
  had +1.1 to +1.2 ns at 8.695 ns and lose the whole 1.553 ns;
- the release of the synchronised pixel reset to the registers with a reset
  (``reset``, -0.37 ns), a recovery check inside ``pclk`` whose reset tree
  was built for 8.695 ns;
- one macro enable (``sram_input``, -0.06 ns), because the lead of the macro
  clock is taken from every path into the macro.

The worst ten paths are drawn over the die in ``024-baseline-paths.png``:
the worst (magenta) is the filter path from the window registers in the
west half of the band to the resample stage; the reset tree's long buffer
chains run east to west across the north half.

Unchecked
=========

Only ``slack`` was run. The hold of the macro inputs at the fast corner is
a figure to hold, not a failing class; it rests on the SRAM's -55 C view as
in release 1.3.

.. ===========================================================================
.. 014-eco-signoff.rst: release 1.1 ECO and its sign-off
.. ===========================================================================

========================================================
Run 014: release 1.1, the LOAD_COUNT ECO and sign-off
========================================================

Release 1.1 adds the read-only register LOAD_COUNT (``interface.rst`` section
5.3) to the routed database of release 1.0 by a functional ECO
(``plan.rst`` section 10). The run was made from a clean clone of commit
0785541 with::

    make signoff SIGNOFF_FLAGS="-j 8 --record"

The command synthesized release 1.0, rebuilt its layout to GDS, applied the
patch in ``eco/`` to a copy of the sources, synthesized the copy, ran the ECO
stages on the 1.0 database, ran the whole sign-off command with
``signoff/spr_eco.toml``, and then every project check on the 1.1 layout and
its hand-off views. Sign-off printed::

    PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 140 changes
          note: clock_tree: frozen.except allows 19 changes
    PASS  drc          3 of 3 items passed, 2682 s
    PASS  goals        5 of 5 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spr_eco: 29 passed; not applicable: lock, rebuilt, levels,
    faults, record

The lock was not applicable only because the clone stands apart from the
folder of locked limits; ``signoff lock`` passes in the working tree with
``rtl/`` locked. The record check wrote the configuration's first rows, which
are committed in ``runs/signoff.csv``. The DRC ran with the kit's extra rules.
The project checks ended with ``9 passed, 0 failed``, and the command exited with 0. It took 64 minutes, 45 of
them in the DRC.

1. The ECO
==========

The patched copy synthesizes to 40,788 cells, 149 more than release 1.0, and
4,144 flip-flops, 16 more. ``scripts/eco_patch.py`` found that only the D
inputs of the 16 held read-data registers ``u_regport.read_data_held`` change,
and that the new counter registers and their clock gate are the only new
sequential cells. It copied 181 gates of the new cones, and reused layout nets
for the rest of them. The stage's report (``build/eco/layout/eco.rpt``)::

    patch: 181 copied gates, 16 registers, 1 clock gates, 16 registers rewired
    sweep: 140 cells removed
    clock: u_settings.u_load_count_gate.u_gate on clknet_leaf_25_pclk, 233.8 um
      away; new registers at 1.480 ns, held read data at 1.500 ns
    scan: 16 registers into chain 3 between u_window.value_window\[7\]$_DFF_P_
      and u_window.value_window\[10\]$_DFF_P_, 599 flip-flops now
    repair round 1: 269 new cells placed in free sites, 241 fillers removed
    repair round 2: 281 new cells placed in free sites, 0 fillers removed

The 281 added cells are the 181 copied gates after repair, 16 scan
flip-flops, the clock gate, two ``sg13g2_buf_4`` leaf buffers, and the
buffers and inverters of repair. The 140 removed cells are gates, buffers and
diodes of the old read-data cone. The incremental global route printed no
overflow, and detailed routing of the touched nets left no router marker and
no antenna violation. From the patched copy to the GDS the
stages took 108 s on 8 threads (04:16:35 to 04:18:23): 11 s synthesis, 11 s
patch, 64 s edits, repair, placement and global routes, 4 s detailed routes,
and the final database, parasitics and GDS.

Sign-off's ``equiv`` check proved the 1.1 netlist equal to the patched
synthesis netlist and its ``rtl`` check to the patched RTL. ``make
eco-equivalence`` was run afterwards in the working tree on the same layout
(its DEF has the same sha256) and proved the netlist equal to the patched RTL
with scan held off: ``Verdict: EQUIVALENT (exit 0)``, in 2.4 minutes.

The frozen check and the goals measured::

    cells_added    281   (goal at most 300)
    cells_moved      0   (goal at most 0)
    cells_removed  140
    cells_resized    0
    nets_rerouted  795

The pictures mark the added cells in red and the removed ones in blue, over
the die and the six macros (``runs/014-eco.png``), and framed on the patch
(``runs/014-eco-patch.png``). The routed layout is ``runs/014-final.png``.

2. Before and after
===================

The table compares run 012 (release 1.0), a partial run of the 1.1
configuration on the unchanged 1.0 layout, and run 014. The partial run
(``--only timing``, ``power`` and ``ir``, made in ``build/`` and not kept)
separates what the kit's cell Liberty and ``macro_mw`` change from what the
ECO changes.

==============================  ================  ==================  ==============
Figure                          Run 012 (1.0)     1.0 layout, 1.1     Run 014 (1.1)
                                                  configuration
==============================  ================  ==================  ==============
Cell Liberty of sign-off        platform 0.1.3    kit 0.1.4           kit 0.1.4
Worst setup slack, slow         +0.962 ns         +0.887 ns           +0.722 ns
Worst hold slack, fast          +0.061 ns         +0.041 ns           +0.041 ns
Worst hold slack, slow          +0.245 ns         +0.186 ns           +0.187 ns
Total power (sign-off)          44.825 mW         52.873 mW           52.912 mW
Standard-cell power, full       35.910 mW         36.703 mW           36.741 mW
Half rate / idle of full        56.8% / 6.7%      56.7% / 6.7%        56.8% / 6.7%
IR drop VDD / VSS               0.633 / 0.775 mV  0.642 / 0.785 mV    0.644 / 0.788 mV
Worst ``pclk`` path, slow       +1.291 ns         +1.002 ns           +0.993 ns
Clock skew, slow                0.252 ns          not measured        0.243 ns
Flip-flops                      4,128             4,128               4,144
Utilisation, final              56.0%             56.0%               56.1%
==============================  ================  ==================  ==============

The worst setup path is still the register read crossing, bounded at 8.0 ns
from ``cfg_clk`` to ``pclk``: ``u_regport.access_address[3]`` to
``u_regport.read_data_held[1]`` through the copied cone, at +0.722 ns. On the
1.0 layout the same bound gave +0.887 ns, so the patch costs that crossing
0.165 ns. The worst ``pclk`` register path gives +0.993 ns (+1.002 ns on the
1.0 layout), and the new counter's reset recovery +1.330 ns. Hold is
unchanged: its worst is still the SRAM write data at the fast corner, where
the kit's Liberty gives 0.020 ns less than the platform's copy.

3. Project checks
=================

Each project check ran on the 1.1 layout:

- ``scan-flush``: chains 0 to 6 on ``pclk`` alone, chain 7 on ``cfg_clk``
  alone; chain 3 grew from 583 to 599 flip-flops, no other flip-flop changed
  chain, and all 4,144 shifted through with 0 mismatches.
- ``reset-xcheck``: no control output unknown after reset, on the patched RTL,
  its synthesized netlist and the 1.1 netlist.
- ``gating-coverage``: 4,005 of 4,144 flip-flops gated (96.6%).
- ``power-loads``: standard cells 36.741 mW full, 20.853 mW at half rate
  (56.8%) and 2.463 mW idle (6.7%); SRAMs by access count 15.575 mW full and
  7.845 mW at half rate; ``macro_mw`` 1.209 mW against 1.209 mW left out.
- ``utilisation``: 53.0% at the floorplan, 55.0% placed, 56.1% after the ECO.
- ``latency``: LP + 12 (740 cycles at LP 728).
- ``ir-chip-grid``: VDD 0.644 mV (0.054%), VSS 0.788 mV (0.066%) against the
  1.0% share, with the SRAMs at full load.
- ``handoff-check``: 63 of 63 items on the views that ``make eco-handoff``
  built from the 1.1 database. Sign-off read the kit's cell Liberty, which the
  views are written from, so the port tolerance is 0.04 ns; the largest
  difference was +0.035 ns (slow pixel input setup). No stand-alone SDC names a
  flow variable, and all 88 inputs with a gate carry a diode.
- ``release-1.0-def``: the rebuilt 1.0 DEF is byte for byte the one that a
  clean clone of 09325e1 built in run 013.

CI (``.ci/run``) ran on another clean clone of 0785541 with an empty HOME
at the same time: 9 steps passed, 0 failed, in 6 minutes, with the 1.1
configuration's lock, design, bench, coverage and mutants on the patched copy
(122 s).

4. Earlier attempts
===================

The ECO stage reached its form in four attempts on the working tree. The
first, second and fourth were judged by partial sign-off runs (``--only``
with frozen, slack, electrical and clocks), the third by the stage's own
count. None of them was a clean-clone run, and their outputs were not kept.

=======  ==========================================  ===========  ============================================
Attempt  Stage                                       Cells added  Finding
=======  ==========================================  ===========  ============================================
1        copied gates at their smallest size, no     200          setup -0.258 ns on the register read
         repair                                                   crossing: a ``nand4_1`` and a ``nor4_1``
                                                                  drove 66 and 76 fF with 1.4 to 1.8 ns slews
2        repair of the new cells alone, start cells  288          slack, frozen and routing pass; clock slew
         locked, 0.6 ns margin, two rounds                        189 ps at eight counter registers (limit
                                                                  150 ps), whose ``buf_2`` leaf spread 190 um
3        registers kept together, ``buf_4`` leaves   308          over the goal of 300: 100 repair buffers,
                                                                  49 of them on layout nets that now reached
                                                                  gates far from their drivers
4        layout nets chosen nearest their loads,     281          every partial check passes; this is the
         repair on sign-off's 5% derates with a                   stage of run 014
         0.15 ns margin
=======  ==========================================  ===========  ============================================

Between attempts 1 and 2 a check of equivalence was started with the
synthesis folder of release 1.1 given on make's command line. That setting
reached the release 1.0 layout stages, which then laid out the patched
netlist into ``build/spr``. ``make final`` rebuilt the 1.0 layout byte for
byte, and ``make eco-equivalence`` now calls the equivalence script directly.

5. What was not checked
=======================

The DRC leaves out density rules, since the block carries no fill. The
hand-off views are ``func`` only, as in release 1.0. The record of the 1.1
configuration was written by this run, so this run compared no figure with
an earlier one.

.. ===========================================================================
.. 017-spares-signoff.rst: release 1.2 spare stage and its sign-off
.. ===========================================================================

=========================================================
Run 017: release 1.2, spare-cell islands and sign-off
=========================================================

Release 1.2 adds 36 islands of spare cells to the routed database of release
1.1 (``plan.rst`` section 11). The run was made from a clean clone of commit
f78d2a6 with::

    make signoff SIGNOFF_FLAGS="-j 8 --record"

The command synthesized release 1.0 and rebuilt its layout, applied the
release 1.1 ECO, ran the spare stage on the 1.1 database, ran the whole
sign-off command with ``signoff/spr_spares.toml``, and then every project
check of release 1.2. Sign-off printed::

    PASS  frozen       8 of 8 items passed, 346 s
          note: clock_tree: frozen.except allows 108 changes
          note: netlist: frozen.except allows 684 changes
    PASS  drc          3 of 3 items passed, 2405 s
    PASS  goals        7 of 7 items passed, 0 s
          note: nets_rerouted = 324, with no bound
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spr_spares: 29 passed; not applicable: lock, rebuilt, levels,
    faults, record

The lock was not applicable only because the clone stands apart from the
folder of locked limits; ``signoff lock`` passes in the working tree. The
record check wrote the configuration's first rows, which are committed in
``runs/signoff.csv``. The DRC ran with the kit's extra rules. The project
checks ended with ``12 passed, 1 failed``: the hand-off check failed (section
3), so the command exited with 2. It took 65 minutes, 40 of them in the DRC.

1. The stage
============

The clean clone rebuilt the release 1.0 DEF and the release 1.1 DEF byte for
byte (the project checks ``release-1.0-def`` and ``release-1.1-def``), and the
release 1.2 DEF equals the one built in the working tree. The plan and the
stage printed::

    spare plan: 36 islands in 4 rows, pitch 225.4 x 193.1 um, edge rows 62.3 um
      inside the band; lattice reach 175.6 um, after moves 199.3 um; 18 moved
      (largest 93.6 um); 2 infill islands; 11 gcells at 80% or more of
      capacity; 4209 registers and port cells within 194.5 um of a whole island
    spares: 36 islands, 720 cells added (126839 start cells), 1154 fillers
      taken out, 180 tie nets, 1260 inputs tied
    [INFO DRT-0199]   Number of violations = 221.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0012] Found 0 antenna violations.

The 720 cells are 504 spares and 216 tie cells. 1,154 fillers were taken out
and 436 put back into the gaps beside the spares, so the layout holds 718
fillers fewer. From the 1.1 DEF to the 1.2 GDS the stage took 57 s on 8
threads: 26 s for the plan, 4 s for the islands, ties and global routes, 5 s
for the detailed routes, 5 s for the final database and parasitics, and 17 s
for the GDS.

The frozen check and the goals measured::

    cells_added    684   (goal at most 720)
    cells_moved      0   (goal at most 0)
    cells_removed    0   (goal at most 0)
    cells_resized    0   (goal at most 0)
    nets_rerouted  324

Sign-off counts 684 added cells, not 720: the 36 tie-high cells have no
connection at all (their output is left for a fix), and the netlist
comparison does not count an instance without one. The 324 rerouted nets are
the 180 new tie nets and 144 nets of the start layout. The first iteration of
detailed routing found 221 violations where the spares' pins and the tie
wires met wires already there, and the router cleared them by moving those
wires. ``make spare-check`` lists each of the 144 nets in
``build/scripts/spares/spare_check/rerouted.tsv`` with its nearest island:
every changed wire point lies within 2.5 um of an island's cells. Nine of them
are leaf nets behind clock gates of the pixel clock tree (``clknet_leaf_*``),
changed only inside an island's box. No other net changed.

Sign-off's ``equiv`` and ``rtl`` checks proved the 1.2 netlist equal to the
release 1.1 synthesis netlist and the patched RTL. ``make spares-equivalence``
had been run before on the same layout in the working tree and proved it
equal to the release 1.1 RTL with scan held off: ``Verdict: EQUIVALENT (exit
0)``, in 2.4 minutes, with the spares left in the candidate unloaded.

2. Figures before and after
===========================

The table sets run 014 (release 1.1) against this run. Both signed off on the
kit's cell Liberty.

==============================  ================  ================
Figure                          Run 014 (1.1)     Run 017 (1.2)
==============================  ================  ================
Worst setup slack, slow         +0.722 ns         +0.714 ns
Worst ``pclk`` path, slow       +0.993 ns         +0.981 ns
Worst hold slack, fast          +0.041 ns         +0.041 ns
Worst hold slack, slow          +0.187 ns         +0.187 ns
Total power (sign-off)          52.912 mW         52.916 mW
Leakage (typical)               9.62 uW           9.77 uW
Standard-cell power, full       36.741 mW         36.746 mW
Half rate / idle of full        56.8% / 6.7%      56.8% / 6.7%
IR drop VDD / VSS               0.644 / 0.788 mV  0.644 / 0.789 mV
Port skew, ``pclk`` slow        0.084 ns          0.084 ns
Logic cells in the layout       46,223            46,223
Spare and tie cells             0                 720
Flip-flops, logic / spare       4,144 / 0         4,144 / 72
Clock pins on the tree          4,150             4,150
Wire length                     2,391,840 um      2,397,930 um
Utilisation, final              56.1%             56.7%
==============================  ================  ================

The worst setup path is still the register read crossing, bounded at 8.0 ns,
from ``u_regport.access_address[3]`` to ``u_regport.read_data_held[1]``. It
and the worst ``pclk`` path (``u_window.value_window[12]`` to
``g_site[0].u_resample.row_sum_1[0][20]``) lost 8 and 12 ps, because wires of
their nets near the islands were moved by the router. The spares add 0.15 uW
of leakage. The rest of the power change comes from the longer rerouted
wires.

3. Project checks
=================

Each project check ran on the 1.2 layout:

- ``scan-flush``: no chain changed from release 1.1; the 72 spare flip-flops
  are counted apart and none is in a chain; all 4,144 logic flip-flops
  shifted through with 0 mismatches.
- ``reset-xcheck``: no control output unknown after reset.
- ``gating-coverage``: 4,005 of 4,144 logic flip-flops gated (96.6%); with the
  72 tied spare flip-flops counted as ungated, 95.0%.
- ``power-loads``: standard cells 36.746 mW full, 20.855 mW at half rate
  (56.8%) and 2.463 mW idle (6.7%), spare leakage included; ``macro_mw``
  1.209 mW against 1.209 mW left out.
- ``utilisation``: 53.0% at the floorplan, 55.0% placed, 56.7% with the spares.
- ``latency``: LP + 12 (740 cycles at LP 728).
- ``ir-chip-grid``: VDD 0.644 mV (0.054%), VSS 0.789 mV (0.066%).
- ``handoff-check``: **failed** on one item of 63::

      netlist spr.spef  540 drivers without parasitics, 0 partly without  FAIL

  The 540 drivers are the outputs of the 504 spare cells and of the 36
  tie-high cells, which no net joins, so there is nothing to extract. Every
  other item passed, the port timing of both views within 0.04 ns of sign-off
  (largest +0.035 ns, slow pixel input setup). The check was changed in
  commit 8f98ee7 to fail only on a driver that is on a net, and was seen to
  fail on a SPEF that lost one net's parasitics (``project-checks-faults.rst``).
  On this run's sign-off output, with views byte for byte those of this run,
  it then passed all 63 items, and on the release 1.1 views of run 015 it
  still passes.
- ``release-1.0-def``, ``release-1.1-def``: both rebuilt DEFs match.
- ``spare-check``: 21 of 21 items (section 1).
- ``spare-check-faults``: the check failed on the copy without island
  ``spare_05`` (16 items) and on the copy with an open input (1 item).
- ``lef-unchanged``: the 1.2 abstract is byte for byte that of 1.1.

CI (``.ci/run``) ran on a clean clone of f78d2a6 with an empty HOME before
this run: 9 steps passed, 0 failed, in 6 minutes.

4. Earlier attempts
===================

The plan reached its form in the working tree. Its earlier forms were judged
by the plan's own figures, and were not laid out.

=======  ==========================================  =============================================
Attempt  Plan                                        Finding
=======  ==========================================  =============================================
1        lattice with the end islands of the         the band's edge between two rows was 186.7 um
         shifted rows on the core edge, derived      from a lattice point (limit 175 um), because
         without their inset                         the end islands stand 44 um inside the edge
2        islands in a 36 x 22.7 um window            no place within 60 um of the lattice point
                                                     next to the top SRAM channel: the logic
                                                     there has no free run of 16.8 um for a
                                                     flip-flop
3        48 x 30.2 um window, 150 um search          34 islands, but a register 212.2 um from the
                                                     nearest whole island after 18 moves
4        the same with infill islands                36 islands, farthest register 194.5 um; the
                                                     plan of this run
=======  ==========================================  =============================================

A sign-off run on the working tree's layout (the DEF of this run) gave every
check a pass but ``record``, which had no rows yet.

5. What was not checked
=======================

The DRC leaves out density rules, since the block carries no fill. The
hand-off views are ``func`` only. The clock taps for a fix
(``make spares-clock``) were measured with placement parasitics, not
extracted ones. No metal-only fix was made on the spares, so the plan's
account of one (``plan.rst`` section 11.4) is not yet tried.

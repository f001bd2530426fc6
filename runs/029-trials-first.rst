.. ===========================================================================
.. 029-trials-first.rst: first rounds of the release 3.0 outline trials
.. ===========================================================================

===============================================================
Run 029: first rounds of the outline trials of release 3.0
===============================================================

Run 029 covers the outline trials of release 3.0 before the flow reached the
state of commit 78a0d0c, from which runs 030 to 033 were made. Each round
laid the release 2.0 netlist out on the goal outline (80.0% of the 2.0 die)
and the two-row outline (77.2%) and timed the routed DEF with
``make compact-trial-slack-NAME`` (sign-off's slack check, own ``--out``).
Each round found a fault of the flow, not of an outline.

1 Spare plan on a dense layout
==============================

With the 2.0 spare plan, an island is packed only into free sites of its
window, and the window is refused when its density with the island would pass
0.8. At 69% after placement the plan stopped before any island was placed::

    ValueError: 16 targets have fewer than 2 candidate windows within 178.0 um

Lowering the placement density target from 0.70 to 0.64 left one target short
(a port buffer at 13.4, 213.6 um, in the south-west corner, with one window
in reach); the windows around it stood at 0.60 to 0.62 of their sites taken
before the island, which adds 0.25 of a window's rows. Wider windows and
density limits of 0.82 to 0.9 moved the shortfall to the greedy choice or to
packing. The fix is in ``scripts/spare_plan_140.py``: an island is packed
over the cells of its window and the spare stage's legal placement moves
them aside (``make_room``), with the density judged over a 96 x 60.48 um box
(``room_um``), and a closer island is taken where the 70 um spacing leaves a
target short. The 2.0 plan's Tcl file and the 2.0 DEF stay as they were.

2 Reset bypass in the shift mode
================================

The first routed trials signed off as below, both limited by one class.

=========  ==============  ========  ===============================================
Trial      Sign-off setup  Hold      Worst path
=========  ==============  ========  ===============================================
goal       +0.205 ns       +0.081    ``pclk_rst_n`` to ``last_tag[9]/RESET_B``, shift
two_row    +0.075 ns       +0.061    ``pclk_rst_n`` to ``u_output.out_eol/RESET_B``,
                                     shift
=========  ==============  ========  ===============================================

The path is the reset pin through the scan bypass of the synchroniser, which
sign-off bounds to 7.0 ns in the shift mode. The functional constraints hold
``scan_mode`` at 0, so the flow never timed it, and repair had built the reset
net for the synchroniser's recovery alone: six buffers from the pin to the
bypass multiplexer (1.32 ns) and then chains of ``sg13g2_buf_1`` at fanout 8
(5.1 ns)::

     8   45.2082    0.2930    0.3544    4.6140 ^ rebuffer4801/X (sg13g2_buf_1)
     8   46.1432    0.2992    0.4040    5.0180 ^ rebuffer4800/X (sg13g2_buf_1)
     8   46.4849    0.3013    0.4070    5.4250 ^ rebuffer4802/X (sg13g2_buf_1)
                                        6.6368   data arrival time
                                        0.0752   slack (MET)

Release 2.0 had +1.40 ns on the same class, so the denser layout made the
blind spot visible. The flow's branch of ``constraints/spr_140_func.sdc`` now
leaves ``scan_mode`` free when ``SPR_SCAN_MODE_FREE`` is set, which only the
3.0 flow sets; sign-off still holds it at 0 in ``func``. The class went to
+0.83 ns (goal) and +0.91 ns (two_row) in the shift mode; the 2.0 DEF is
unchanged.

3 Overflow of the two-row trial
===============================

With the reset fixed, the two-row trial signed off at +0.257 ns, but its
global route ended with two gcell edges one track over the adjusted capacity,
with free tracks on both, and the release's gate stops there::

    Metal2          175383         48456           27.63%             0 /  1 /  1
    Metal4          233827         93035           39.79%             0 /  1 /  1
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The trial went on to detailed routing, which ended with no marker. The
placement's minimum density on this outline is 0.62 against a target of
0.64, so the placer's routability spread had no free area to work with. An
annealing pass on the legal placement (``improve_placement``, a setting of the
flow that only the 3.0 settings turn on) shortened the half-perimeter wire by
2.4% (2,118,231 to 2,068,392 um) and the global route then ended with no
overflow on every trial of that round.

4 Overflow under a strap
========================

With the spare flip-flops unclocked (run 034), the release layout on the
two-row outline ended its global route with one Metal4 edge one track over
the adjusted capacity, at (158.4, 316.8) um::

    violation type: Vertical congestion
        comment: capacity:8 usage:9 congestion:1
        bbox = (158.4000, 316.8000) - (165.6000, 324.0000) on Layer -

The gcell lies under the VDD strap centred at 160.88 um, whose stacked vias
down to the Metal1 rails take part of the vertical tracks of every gcell they
cross. Three runs of the global-route stage alone on the same tree, in a
scratch folder, all ended with that edge over: as it was, with 300
congestion iterations, and with the Metal2 and Metal4 reserves lowered to
0.35 and 0.10. Raising the annealing effort after legal placement from 1 to
4, which adds a pass that the timer judges on late paths, shortened the
half-perimeter wire by 3.1% and left no overflow; the release takes effort
4, and runs 030 to 033 were made again with it.

4 Not checked
=============

The layouts of the earlier rounds were not kept, and their figures above are from the
logs of that round. No whole sign-off was run on them.

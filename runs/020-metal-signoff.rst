.. ===========================================================================
.. 020-metal-signoff.rst: release 1.3 metal-only fix and its sign-off
.. ===========================================================================

=================================================================
Run 020: release 1.3, the FRAME_LONG fix in metal and its sign-off
=================================================================

Release 1.3 adds STATUS bit 6, FRAME_LONG, to the routed database of release
1.2 with the metal and via layers alone (``plan.rst`` section 12). The run
was made from a clean clone of commit 801a50f with::

    make signoff SIGNOFF_FLAGS="-j 8 --record"

The command synthesized release 1.0 and rebuilt its layout, applied the
release 1.1 ECO, added the release 1.2 spares, ran the metal-only stage on
the 1.2 database, ran the whole sign-off command with
``signoff/spr_metal.toml``, reported the fix's paths on sign-off's
parasitics (``make metal-timing``), and then ran every project check of
release 1.3. Sign-off printed::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 491 s
    PASS  rtl          7 of 7 items passed, 563 s
          note: not a full proof: 526 of 13432 compare points rest on 20000
          random cycles (g_row[0].g_column[0].g_channel[0].u_degamma.linear[0] ...)
    PASS  mutants      2 of 2 items passed, 776 s
    PASS  drc          3 of 3 items passed, 1787 s
    PASS  goals        7 of 7 items passed, 0 s
          note: nets_rerouted = 30, with no bound
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spr_metal: 30 passed; not applicable: rebuilt, levels,
    faults, record

The record check wrote the configuration's first rows, which are committed in
``runs/signoff.csv``. The DRC ran with the kit's main and extra rules. The
project checks ended with ``16 passed, 1 failed``: the spare check failed on
the 200 um rule for free spares (section 4), so the command exited with 2. It
took 54 minutes, 30 of them in sign-off's DRC and 11 in the three power runs
of ``make power-loads``.

1. The stage
============

The clean clone rebuilt the release 1.0, 1.1 and 1.2 DEFs byte for byte (the
project checks ``release-1.0-def``, ``release-1.1-def`` and
``release-1.2-def``, the last against run 018's hash 6e36c245...). The plan
and the stage printed::

    spares: 1447.9 um of wire between the fix's pins (half perimeters)
    clock tap: clknet_leaf_13_pclk, 7 loads, driver 44.5 um away
    reset of spare_22_oai0/B1: net5949 of valid\[2\]$_DFF_PP0_, 20.3 um away
    reset of spare_21_flop1/RESET_B: net9191 of u_stream.row_top$_DFFE_PP0P_, 52.2 um away
    scan link: u_window.history_2\[63\]$_DFF_P_ -> spare_21_flop1 ->
      u_stream.row_odd$_DFFE_PP0P_, 137.2 um through the spare (13.9 um before)
    released: clknet_leaf_1__34152_ (Metal2 over spare_21_inv0/Y)
    released: _01687_ (Metal2 over spare_21_nor0/Y)
    released: _01819_ (Metal2 over spare_21_flop1/Q)
    released: net838 (Metal2 over spare_21_aoi0/Y)
    released: _02200_ (Metal2 over spare_21_inv1/Y)
    changed nets: 30
    held nets: 46573, 761443 shapes
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

From the 1.2 GDS to the 1.3 GDS the stage took 31 s on 8 threads: 8 s for
the plan, 4 s for the reconnection and incremental global route, 6 s for the
held-wire detailed route, 2 s for the final database and parasitics, and 9 s
for the GDS. The spares used and the nets cut and joined are listed in
``plan.rst`` sections 12.2 and 12.4.

``runs/020-metal.png`` shows the used spares (filled) and the fix's nets over
the die: new nets between the spares in magenta, the rerouted logic, tie and
released nets in blue, the 36 islands in pink. ``runs/020-metal-zoom.png`` is
the part around islands ``spare_21`` and ``spare_22``, and
``runs/020-final.png`` the whole routed layout. The three pictures were drawn
by ``make metal-picture`` in the working tree from a DEF equal to this run's
(sha256 7c1a8a5d...).

The frozen check and the goals measured::

    base_layers  0 changes      ports     0 changes    pins     0 changes
    pin_order    0 changes      outline   0 changes
    layer/TopVia2  0 changes    layer/TopMetal2  0 changes
    cells_added    0   (goal at most 0)
    cells_removed  0   (goal at most 0)
    cells_moved    0   (goal at most 0)
    cells_resized  0   (goal at most 0)
    nets_rerouted 30

No tie-high cell was used, so no spare counts as added. The 30 rerouted nets
are exactly the 30 nets that the stage changed (``build/metal/layout/
metal_nets.txt``), each accounted for in ``plan.rst`` section 12.4: 8 new nets
between the spares, 17 nets whose connections changed (5 logic nets that gain
a load, the read data net and the chain link that lose a pin, 5 taps of clock,
reset and scan enable, 5 tie nets that lose the used spares' inputs), and 5
nets released because their Metal2 ran over a new spare output. No other net
moved. ``make spare-check-metal`` confirmed it from the DEFs: ``nets: 8 added,
0 removed, 17 with other connections, 5 rerouted with the same connections``.
The DEF of release 1.3 differs from that of release 1.2 in no component, pin
or special net.

The configuration lists TopVia2 and TopMetal2 under ``[frozen] layers``,
which sign-off reads as the layers whose wires must not change. The routing
layers Metal1 to TopMetal1, which a metal fix changes by definition, are not
listed; the project's mask check compares those with the 1.2 GDS and holds
every base layer unchanged. A trial with Metal1 to TopMetal1 and their vias
listed, made in the working tree after this run with ``--only frozen`` on
the same layout, failed on exactly the fix's nets::

    FAIL  frozen       5 of 16 items passed, 72 s
          fail layer/Metal1: 18 changes: _02458_ (Via1_YY new at 1038.24 674.94), ...
          fail layer/Metal2: 30 changes: _01687_ (Via2_YX new at 1032.96 672.84), ...
          fail layer/Metal3: 30 changes: ...
          fail layer/Metal4: 13 changes: ...
          fail layer/Metal5: 6 changes: ...
          fail layer/TopVia1: 1 changes: clknet_leaf_13_pclk (TopVia1EWNS new at 1018.02 638.82)
          fail layer/TopMetal1: 1 changes: clknet_leaf_13_pclk (TopVia1EWNS new at 1018.02 638.82)

Sign-off's ``equiv`` and ``rtl`` checks proved the 1.3 netlist, in which the
spare flip-flop's output net is named ``u_settings.frame_long_status``, equal
to the synthesis of the sources with both patches, and that synthesis equal
to those sources. ``make metal-equivalence`` (the project's equivalence-checker run on the
same netlist, in the working tree) first ended ``INCONCLUSIVE (exit 2)``:
the equivalence checker found no partner for the spare flip-flop and its clock gate, whose
instance names are the spares', and then no relation between the registers.
Naming the reset instead ran out of its hour, also inconclusive. Commits
5be7432 and ba49ffc give the two spares the names of the RTL's register and
gate in the equivalence checker's copy of the netlist, taken from the plan by role, and the
target then printed ``Verdict: EQUIVALENT (exit 0): the Lean checker accepted
the certificate of mode replace, with registers free``, in 1.5 minutes. The
same run on the release 1.2 netlist, which lacks the fix, ended
``INCONCLUSIVE (exit 2)``, which is no pass.

2. Figures before and after
===========================

The table sets run 017 (release 1.2) against this run. Both signed off on the
kit's cell Liberty with the same SRAM power addition.

==============================  ================  ================
Figure                          Run 017 (1.2)     Run 020 (1.3)
==============================  ================  ================
Worst setup slack, slow         +0.714 ns         +0.713 ns
Worst hold slack, fast          +0.041 ns         +0.041 ns
Worst hold slack, slow          +0.187 ns         +0.187 ns
Total power (sign-off)          52.916 mW         52.922 mW
Leakage (typical)               9.77 uW           9.77 uW
Standard-cell power, full       36.746 mW         36.752 mW
Half rate / idle of full        56.8% / 6.7%      56.8% / 6.7%
IR drop VDD / VSS               0.644 / 0.789 mV  0.644 / 0.789 mV
Port skew, ``pclk`` slow        0.084 ns          0.083 ns
Cells in the layout             46,943            46,943
Logic cells / spare and tie     46,223 / 720      46,223 / 720
Spares used / free              0 / 504           8 / 496
Flip-flops, logic / spare       4,144 / 72        4,145 / 71
Synthesized cells of the RTL    40,788            40,755
Wire length                     2,397,930 um      2,399,194 um
Utilisation, final              56.7%             56.7%
Nets rerouted from the start    324 (from 1.1)    30 (from 1.2)
==============================  ================  ================

The worst setup path is still the register read crossing, bounded at 8.0 ns,
from ``u_regport.access_address[3]`` to ``u_regport.read_data_held[1]``
(+0.7126 ns in ``func``, +0.7125 ns in ``shift``, against +0.7136 ns in run
017). None of its nets is among the 30 that the fix changed, and the 1 ps was
not traced further. The fix's own paths, from sign-off's parasitics with one
corner loaded in each session (``make metal-timing``):

========================================================  ==========  ==========
Path                                                      Slow (ns)   Fast (ns)
========================================================  ==========  ==========
Setup, read address to ``read_data_held[6]`` (8 ns bound)  +1.258      +5.613
Setup, STATUS write data to the clock gate's enable        +2.082      +5.809
Setup, line counter to the spare flip-flop's D             +4.115      +6.757
Setup, spare flip-flop to ``u_stream.row_odd`` (scan)      +7.726      +8.133
Hold, spare flip-flop to ``u_stream.row_odd`` (scan)       +0.307      +0.098
Hold, spare flip-flop to ``read_data_held[6]``             +0.617      +0.174
Hold, ``u_window.history_2[63]`` to the spare (scan)       +0.692      +0.230
========================================================  ==========  ==========

The spare flip-flop's clock arrives at 1.224 ns at the slow corner, against a
mean of 1.500 ns (1.385 to 1.607) for the 437 registers within 200 um, which
is 0.276 ns early; at the fast corner at 0.516 ns against 0.623 ns (0.563 to
0.679), 0.107 ns early. It is early because its clock comes straight off a
leaf through its own gate, while most registers around it sit behind the
gates of their units. The setup figures above include that lead. The nearest
hold path, the scan link into the next register, holds by 0.098 ns at the
fast corner because that register is on an ungated leaf; no delay spare was
needed.

The synthesized count of the sources with both patches is 33 cells below that
of release 1.1, although the patch adds a register, a clock gate and a few
gates: the synthesis of the changed sources optimizes differently. That
netlist serves sign-off's ``rtl`` and ``equiv`` proofs only. The layout's cell
count is unchanged, since the fix only wires spares.

3. Project checks
=================

Each project check ran on the 1.3 layout, its sources and synthesis:

- ``scan-flush``: chain 3 grew from 599 to 600; ``spare_21_flop1`` at place
  347 of 600, after ``u_window.history_2[63]`` and before
  ``u_stream.row_odd``. All 4,145 flip-flops shifted through their chains with
  0 mismatches; the 71 free spare flip-flops are counted apart and on no chain.
- ``reset-xcheck``: no control output unknown after reset, on the RTL, the
  synthesis and the layout netlist.
- ``gating-coverage``: 4,006 of 4,145 flip-flops gated (96.6%), the new
  register behind its own gate ``spare_21_icg0``; with the 71 tied spare
  flip-flops counted as ungated, 95.0%.
- ``power-loads``: standard cells 36.752 mW full, 20.861 mW at half rate
  (56.8%) and 2.467 mW idle (6.7%); ``macro_mw`` 1.209 mW against 1.209 mW
  left out.
- ``utilisation``: 53.0% at the floorplan, 55.0% placed, 56.7% final.
- ``latency``: LP + 12 (740 cycles at LP 728).
- ``ir-chip-grid``: VDD 0.644 mV (0.054%), VSS 0.789 mV (0.066%).
- ``handoff-check``: all items passed on the views of ``make metal-handoff``,
  the largest port difference +0.032 ns (fast pixel input setup) against the
  0.04 ns tolerance.
- ``release-1.0-def``, ``release-1.1-def``, ``release-1.2-def``: byte for byte.
- ``mask-check``: 11 layers changed, all of them routing layers::

      Metal1.drawing    8/0  routing   20   12
      Metal2.drawing   10/0  routing  251  232
      Via1.drawing     19/0  routing   20   12
      Via2.drawing     29/0  routing  104   87
      Metal3.drawing   30/0  routing  264  198
      Via3.drawing     49/0  routing   25   21
      Metal4.drawing   50/0  routing   71   63
      Via4.drawing     66/0  routing   18    4
      Metal5.drawing   67/0  routing   39   15
      TopVia1.drawing 125/0  routing    5    3
      TopMetal1.drawing 126/0 routing   8    5
      mask_check: PASS: 11 layers changed, all of them routing layers

- ``mask-check-faults``: a flip-flop moved by one site fails on six base
  layers; a Metal2 wire with a Via1 cut passes.
- ``spare-check-metal``: **failed** (section 4).
- ``spare-check-metal-faults``, ``scan-flush-metal-faults``: each fault fails
  its own item.
- ``lef-unchanged-metal``: ``build/metal/handoff/spr.lef`` equals
  ``build/spares/handoff/spr.lef``.

The project check ``frame-long-mutants`` (commit 2ef9064) came after this
run. It builds the release 1.3 bench once for each of 11 mutants of the
FRAME_LONG logic and runs all twelve bench runs on each. In the working tree
on the same sources it caught all 11 (nine in the ``widths`` run, one in
``workload``, one in ``regport``), and its fault case, the gate enable
without its reset term, which the register's own reset makes redundant,
survived and failed the check as it should. Sign-off's own mutation check
drew no mutant of the new logic in this run, nor in draws 1 to 3 of
``--seed``, made in the working tree with ``--only mutants``.

The control mutant ``pending`` never cleared (review finding RR-7), number
97 of this draw, was caught by the ``edges`` run through the write-order
check of the bench's SRAM model, and the control figure is 20 of 20 (2 more
proved equivalent). Releases 1.0 to 1.2 keep their own bench and figures.

4. The spare check
==================

``make spare-check-metal`` passed 26 of its items and failed five, all of the
200 um rule applied to the free spares of each kind::

    PASS  3  used: 8 spares wired to the logic, 8 in the fix's plan, 0 wired but not listed
    PASS  3  inputs: 1239 of 1239 free spare inputs on a tie-low net of their own island
    PASS  5  isolation: 180 nets hold free spare pins, 0 of them also another cell or a port
    FAIL  7  free reach icg  : 35 free, 63 of 4209 registers and port cells beyond 200 um; worst 256.6 um
    FAIL  7  free reach inv  : 70 free, 54 of 4209 registers and port cells beyond 200 um; worst 253.5 um
    FAIL  7  free reach aoi  : 35 free, 70 of 4209 registers and port cells beyond 200 um; worst 261.9 um
    FAIL  7  free reach oai  : 35 free, 55 of 4209 registers and port cells beyond 200 um; worst 256.6 um
    FAIL  7  free reach mux  : 35 free, 63 of 4209 registers and port cells beyond 200 um; worst 256.9 um
    info  7  whole free islands: 34 of 36, 252 registers and port cells beyond 200 um of one, worst 283.3 um

Each island holds one clock gate, AOI21, OAI21 and mux, so a fix that takes
one of them leaves the registers around that island farther than 200 um from
a free one. On the release 1.2 layout only islands ``spare_07``, ``spare_08``,
``spare_16``, ``spare_25``, ``spare_34`` and ``spare_35``, at the ends of the
band and the two infill islands, can give up one of these kinds without a
register losing its reach, and they lie 686 to 1,259 um (Manhattan) from the
nearest STATUS register (an analysis of the 1.2 DEF made in the working tree
with the check's own distance rule, not a project check). The fix took the kinds from the island nearest its nets, as
the plan requires, so four of the five failures follow from the island
mix. The fifth, the inverters, does not: the fix took both inverters of
``spare_21`` where an inverter of ``spare_22``, which already gives the
OAI21, would have kept one in each island. ``scripts/metal_plan.py`` chooses
by wire length and tie loads only, and does not weigh the reach of the free
spares. The check stays failed and listed; the layout was not changed after
this run.

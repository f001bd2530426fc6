.. ===========================================================================
.. 060-scan-enable-shift.rst: scan_en timed in shift, placed netlists in CI
.. ===========================================================================

==============================================================
Run 060: scan_en timed in shift, and the placed netlists in CI
==============================================================

The shift constraints of the 140 MHz grade (releases 2.0 and 3.0,
``constraints/spr_140_shift.sdc``) and of ``spr_wide`` (releases 4.0 and
5.0, ``constraints/spr_wide_shift.sdc``) held ``scan_en`` at 1 by case
analysis and gave it no input delay, and ``func`` holds it at 0 in sign-off.
No sign-off mode timed the ``scan_en`` tree, although the locked limits give
every port in ``shift`` a budget of 0 to 20 ns, and no hand-off Liberty had
an arc on ``scan_en``. The four layouts were rebuilt byte for byte from
commit aeb768b (DEFs 7683b006, e3e05cb6, 6d10911b and 3784dc64) and timed
by sign-off with ``--only`` on the working tree, each run into a folder of
its own.

1 Before
========

Sign-off's slack check on the 5.0 and 3.0 layouts with the committed shift
SDCs passed (+0.243 and +0.322 ns setup, +0.070 and +0.063 ns hold), and
its shift timing held no path that starts at ``scan_en``. The new project
check ``make scan-enable-timing`` (``scripts/scan_enable_timing.py``) fails
on both runs::

    scan_en tree: 4293 SCE pins through 814 cells (560 sg13g2_buf_1, ...)
    fast_1p32V_m40C    hold        0     4293       none  -  FAIL
          not timed from scan_en: first_tag[10]$_DFF_PP0_/SCE, ... and 4290 more
    FAIL

2 Constraints
=============

The case analysis on ``scan_en`` was taken out of both shift SDCs and the
port was given the locked budget, 0 to 20 ns, on ``pclk`` and on
``cfg_clk``. Three forms were timed on the 3.0 layout:

=======================  ===========  ================================================
Crossing bounds          Exceptions   Sign-off (slack, constrained, exceptions)
=======================  ===========  ================================================
clock to clock           15           slack fails (the only check run): -18.573 ns,
                                      ``scan_en`` (``cfg_clk`` budget) to the ``SCE``
                                      pins of 4,288 ``pclk`` registers under the 7 ns
                                      crossing bound
with false paths         17           a false path through ``scan_en`` for each pair
                                      of clocks: constrained fails (no bound on
                                      4,242 + 46 crossing paths), exceptions fail
                                      (2 match no path)
registers to clock       15           every check passes
=======================  ===========  ================================================

The third form was taken for both SDCs. The register port's inputs reach
only ``u_regport``'s ``cfg_clk`` registers, so every register crossing keeps
its 7 ns bound and no port path loses one. The shift mode now has 7
exceptions, 15 in all (16 before).

3 After
=======

Sign-off's sdc, constrained, exceptions, slack, clocks and electrical checks
(and crossings on 5.0 and 3.0) pass on all four layouts. The figures that
move are the counts of timed and excepted endpoints (5.0: 24,435 and 9,385,
before 20,142 and 5,092), the exceptions (15) and on 5.0 the port skew,
now 0.366 ns with the ``scan_en`` registers of ``shift`` (0.223 ns in
``func``, limit 0.5 ns). Setup and hold of the main modes are unchanged.
``make scan-enable-timing``:

=======  =========  ============  ============  ==========================================
Release  SCE pins   Setup, slow   Hold, fast    Worst hold endpoint
=======  =========  ============  ============  ==========================================
5.0      4,293      +24.198 ns    +0.326 ns     ``u_settings...g_weight[2].active[2]``
4.0      4,293      +24.873 ns    +0.165 ns     ``u_settings...g_weight[2].staged[6]``
3.0      4,288      +24.811 ns    +0.151 ns     ``u_regport.u_request_sync.stage_1``
2.0      4,365      +25.525 ns    +0.155 ns     ``u_window.history_1[150]``
=======  =========  ============  ============  ==========================================

Every ``SCE`` pin of the tree (scan flip-flops, spare flip-flops and clock
gates) ends a setup and a hold path from ``scan_en`` at all three corners.
No repair was needed: the flow already times ``scan_en`` in its branch of
the functional constraints with a late budget of 0 ns in the ``pclk`` period
and hold repair at 0 ns. ``make scan-enable-timing-fault`` must see the check
fail on a copy of the timing with one hold path taken out::

    fast_1p32V_m40C    hold     4287        1      0.151  u_regport.u_request_sync.stage_1$_DFF_PP0_/SCE  FAIL

The 5.0 hand-off views were written again (``make lp-handoff``): the shift
views now carry setup and hold arcs of ``scan_en`` to ``pclk`` and
``cfg_clk``, and the hand-off check, which now compares ``scan_en`` in
``shift``, passed against the 5.0 run, within 0.013 ns at every corner::

    shift slow scan enable setup       view   24.208 sign-off   24.198 difference +0.010 (within 0.04)    PASS
    shift fast scan enable hold        view    0.317 sign-off    0.326 difference -0.009 (within 0.04)    PASS

The views of 4.0, 3.0 and 2.0 were written again as well and checked
against the runs above. 4.0 (OpenRCX extraction, as 5.0) and 3.0 pass;
2.0 fails one item of 144, the setup of ``scan_en`` in its fast shift view,
0.046 ns from sign-off against the check's 0.04 ns::

    shift fast scan enable setup       view   27.551 sign-off   27.506 difference +0.046 (within 0.04)    FAIL

The views of 2.0 and 3.0 are written from the flow's own extraction, whose
via resistances are a tenth of the LEF's (release 4.0 moved to OpenRCX for
that reason), and the ``scan_en`` tree is the longest net tree of the block;
3.0's largest ``scan_en`` difference is 0.033 ns. The item stays open for
release 2.0 (``signoff/pending``); its views were not changed.

The timing figures of releases 4.0 and 2.0 in ``runs/signoff.csv`` were
renewed by sign-off with ``--only`` these checks and ``--record`` (exceptions
15, timed and excepted endpoints); their other figures and checks were not
run again.

4 Placed netlists in CI
=======================

Three CI steps write the netlist of the placed layout with its spare
islands (``5_spares``, the last stage that CI builds), prove it equal to the
release's sources with scan held off, and prove a copy with its first NAND2
outside the spares made a NOR2, which must end not equivalent:

==========================  ============  ====================  ======
Step                        Netlist       Changed gate          Time
==========================  ============  ====================  ======
``ci-equivalence-compact``  EQUIVALENT    ``_39875_``: exit 1   30 s
``ci-equivalence-lp``       EQUIVALENT    ``_41806_``: exit 1   37 s
``ci-equivalence-140``      EQUIVALENT    ``_39882_``: exit 1   45 s
==========================  ============  ====================  ======

5 Not checked here
==================

Releases 1.0 to 1.3 keep ``constraints/spr_shift.sdc``, which still holds
``scan_en`` at 1. The whole sign-off of releases 4.0 and 2.0 was not run
again; only the timing checks above and the hand-off checks.

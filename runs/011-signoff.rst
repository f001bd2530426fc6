.. ===========================================================================
.. 011-signoff.rst: whole sign-off run with the outline goal and chip-grid IR
.. ===========================================================================

=====================================================================
Run 011: whole sign-off run with the outline goal and the chip grid
=====================================================================

The locked limits now hold the frozen outline as a goal (``die_area_um2`` at
most 2,095,444 um2). Commit 4983c1a also feeds the supplies of sign-off's IR
drop only where the chip's TopMetal2 grid crosses the block's TopMetal1
straps, at 288 points on ``VDD`` and 270 on ``VSS`` (``doc/plan.rst``
section 6.3), and adds ``make ir-chip-grid``, which holds each rail's worst
drop to the block's 1.0% share. ``make power-loads`` now also gives the SRAM
power from the count of reads and writes. The RTL, the layout scripts and the
outline are those of run 009, so the layout came out the same.

The run was made from a clean clone of commit 4983c1a with
``make signoff SIGNOFF_FLAGS="-j 8 --record"``, which synthesized the design,
built the layout to GDS, ran the whole sign-off command (DRC with the kit's
main and extra rules took 44 minutes) and then every project check. The
verdict and the goals were::

    PASS  goals        3 of 3 items passed
          die_area_um2: 2.0954e+06 (at most 2.0954e+06)
    SIGNOFF PASS spr: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record

The lock was not applicable only because the clone stands apart from the
folder of locked limits. The 19 recorded figures equal those of run 009. The
project checks ended with ``7 passed, 0 failed``.

1. Results
==========

Every figure other than the IR drop equals run 009's, as the layout is the
same. The figures that changed or are new are compared below.

==================================  ==================  ==================
Figure                              Run 009 (35330ba)   Run 011 (4983c1a)
==================================  ==================  ==================
Supply feed                         whole straps        288 and 270 chip
                                                        grid crossings
Static IR drop, sign-off            0.063% (0.76 mV)    0.064% (0.771 mV)
Worst drop, VDD and VSS             not split           0.631 and 0.771 mV
Block share of the IR limit         not checked         1.0%, met
Die area goal                       not in the limits   2,095,443 um2, met
SRAM power, power engine, full      8.915 mW            8.915 mW
SRAM power, access count, full      not computed        15.575 mW
SRAM power, access count, half      not computed        7.845 mW (50.4%)
==================================  ==================  ==================

The chip-grid check printed::

    VDD worst drop   0.631 mV  0.053%  share 1.00%  ok  at FILLER_120_2528 (1225.4400, 468.7200)
    VSS worst drop   0.771 mV  0.064%  share 1.00%  ok  at FILLER_120_2528 (1225.4400, 464.9400)
    chip_grid: PASS

Feeding the straps only at the crossings raised the worst drop by 0.01 mV.
The drop is set by the Metal1 rails and the stacked vias from the rails to the
straps, not by the feed along the straps, as the estimate of
``doc/plan.rst`` section 6.4 expects. The power check gave the same cell
power at the three loads as run 009: 35.901 mW full, 20.386 mW half rate
(56.8%) and 2.416 mW idle (6.7%).

2. SRAM Power
=============

The power engine gave the SRAMs 8.915 mW at full load and 2.587 mW at half
rate (29%), while a half-rate stream makes half as many accesses per cycle.
The activity of the two runs shows that the window and the activity are
right. Each macro reads on 39.5% and writes on 19.7% of the 7,308 cycles of
the full-load window, and on 19.9% and 9.9% of the 14,507 cycles of the
half-rate window, which is 2,888 reads and 1,440 writes in both runs, as two
frames of four 1,440-pixel lines give.

The macro's clock energy is given by its Liberty for each state of
``A_MEN``, ``A_WEN`` and ``A_REN`` (36.0 pJ for a read, 42.3 pJ for a write).
The power engine weighs each state by the product of the three pins'
probabilities, as if they were independent. In this design ``A_WEN`` and
``A_REN`` never meet and ``A_MEN`` is their sum, so that product
underrates every access and falls with the square of the access rate. By the
access counts the SRAMs take 15.575 mW at full load and 7.845 mW at half
rate, which is 50.4%. ``make power-loads`` prints both figures, and the
integration notes give the access-count figures.

3. Not Checked
==============

Density rules were not run, because the block carries no metal fill. The
SRAMs were checked as the kit's black boxes. IR drop is static, at the power
engine's figure, which leaves out the 6.7 mW by which it underrates the
SRAMs. The chip grid's own TopVia2 cuts and TopMetal2 straps belong to the
chip's share and were not modelled. Power comes from zero-delay activity, so
glitch power is left out.

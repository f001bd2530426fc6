.. ===========================================================================
.. synth-sizing.rst: first synthesis, cell count by unit
.. ===========================================================================

======================================================
Synthesis Sizing at SEGMENTS 16 and 8
======================================================

1 Run
=====

The first complete RTL was synthesized at the slow corner (1.08 V, 125 C)
against ``constraints/spr_func.sdc``, once for each setting of the curve
segment count, with ``make sizing``. Registers keep their RTL names and are
not merged, and the hierarchy is kept after optimisation across module
borders so that every cell belongs to one unit. The counts were first taken
with the register port and settings of the working tree at commit 02f8998, and
came out the same at commit 452c5c3, where both modules are committed. Both
netlists were proved equal to the RTL with ``scan_en`` held at 0
(the equivalence target of the Makefile at each setting).

The synthesis estimate of the layout meets the 8.695 ns clock at both
settings, with little to spare, and the worst path is the same:

.. code-block:: text

   SEGMENTS=16: 43978 cells, 4457 of them registers, area 1077429.0; the clock
                of 8.69 ns is met with 0.16 ns to spare
   SEGMENTS=8:  40747 cells, 4127 of them registers, area 1028393.8; the clock
                of 8.69 ns is met with 0.10 ns to spare
   latest path: u_window/area_weight_row[..] to g_site[.].u_resample/row_sum_1[1][20]

2 Count by Unit
===============

The table below gives each module's own cells over all its instances,
without the six macros, so the rows add up to the total. Areas are
Liberty areas before the swap to scan flip-flops.

==================  ====  ==========  ==========  =========  =========  ==========
Module              Inst  Cells (16)  Cells (8)   FF (16)    FF (8)     Area (16)
==================  ====  ==========  ==========  =========  =========  ==========
``spr_degamma``     18    12,066      10,528      756        774        148,052
``spr_sharpen``     2     11,366      11,275      412        412        124,764
``spr_resample``    2     7,004       6,886       150        150        74,202
``spr_engamma``     4     4,103       3,548       168        172        46,487
``spr`` (top)       1     3,207       2,833       48         48         29,389
``spr_window``      1     2,441       2,489       1,014      1,014      62,832
``spr_settings``    1     1,450       1,076       1,329      977        66,028
``spr_regport``     1     852         656         61         61         10,100
``spr_stream``      1     725         724         205        205        14,632
``spr_linebuf``     1     364         364         262        262        13,720
``spr_clock_gate``  151   231         199         0          0          5,545
``spr_sram``        6     108         108         0          0          784
``spr_output``      1     47          47          44         44         2,183
``spr_reset_sync``  2     4           4           4          4          196
``spr_sync``        2     4           4           4          4          196
**Total**                 **43,972**  **40,741**  **4,457**  **4,127**  **599,110**
==================  ====  ==========  ==========  =========  =========  ==========

At SEGMENTS = 8 there are 135 clock gates in place of 151, and the standard
cell area is 550,074 um2. The six macros add 478,319 um2 at both settings.

3 Totals Against the Plan
=========================

The totals are compared with the plan below. The scan area assumes every
``sg13g2_dfrbpq_1`` becomes an ``sg13g2_sdfrbpq_1`` (14.5 um2 more each).

=============================  ==========  ==========  ==========
Figure                         Plan        16          8
=============================  ==========  ==========  ==========
Cells                          34,000      43,972      40,741
Cells without buffers, ties                42,166      39,573
Flip-flops                     4,800       4,457       4,127
Cell area, before scan (mm2)               0.599       0.550
Cell area, with scan (mm2)     0.72        0.664       0.610
=============================  ==========  ==========  ==========

Both settings pass the size check (``signoff run --only size``):

.. code-block:: text

   SEGMENTS=16: PASS size  42166 cells (at most 1.02e+05), buffers and ties aside; 68000 planned
   SEGMENTS=8:  PASS size  39573 cells (at most 1.02e+05), buffers and ties aside; 68000 planned

4 Causes
========

Both settings lie above the planned 34,000 cells and also above the unit
estimate of 37,000 to 40,000. Most of the excess is in two places. The 18
decoders take 12,066 cells against the estimate of about 8,000, because each
keeps its own 16-way knot select for the lower and upper knot. The two
sharpening units and two area filters take 18,370 cells against 13,000 to
16,000, and the sharpening unit alone, with the gradient detector, blend and
clamp, is about 60% larger than the area filter.

Changing SEGMENTS from 16 to 8 saves 3,231 cells (7.3%), not the 400 that
the estimate gave. The wider interpolation fraction costs less than the
narrower knot select saves in every decoder (1,538 cells), and the settings
(374), the encoders (555), the knot distribution at the top (374) and the
register read select (196) shrink with the knot count.

SEGMENTS = 8 is the setting nearer 34,000. The plan's size should be
corrected to about 41,000 cells at that setting, or 44,000 at 16, and the
outline estimate follows from the area with scan. The choice of setting also
depends on the curve accuracy of both settings in the interface
specification.

5 Not Checked
=============

The counts are before scan insertion, placement, repair and the clock tree,
which add cells. The timing figures above are synthesis estimates under ideal
clocks and are not layout results.

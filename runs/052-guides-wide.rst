.. ===========================================================================
.. 052-guides-wide.rst: release 4.0 placement guide trials (finding RR-13)
.. ===========================================================================

=======================================================
Run 052: release 4.0 placement guide trials (RR-13)
=======================================================

Finding RR-13 asks for placement guidance where it shortens the filter class
and the wire at placement. On the release layout the first resample and
sharpen stages (the ``row_sum`` registers of both sites) and the window's
weight rows sit in the west column and the west end of the band, beside the
540 weight-setting registers (``u_settings.g_weight_set``), which in turn sit
near the register port on the north-west edge. The worst filter path runs
from the window in the band west to these row sums.

``flow/global_place.tcl`` takes a list of guides (``place_guides``). After
the first global placement, each guide's registers that lie outside the band
between the macro rows are moved to the nearest point 10 um inside it and
held, and the rest is placed again around them. A placement region could
not serve: the placer and the legaliser fence every other cell out of a
region, so the band held nothing else (density 0.98 elsewhere) and
legalisation failed 15,554 sites short. Two trials were run on the release
outline with the release's spares, on the working tree after commit 001bc64,
and judged at placement (``make build/wide-trials/NAME/5_placed.odb``):

- ``guided`` holds the resample registers, the sharpen row sums and the
  window's weight rows and value window in the band (622 registers, 367
  moved).
- ``guided_weights`` also holds the weight settings there (540 more, 398
  moved).

The table gives the flow's report at placement (ideal clocks, so the SRAM
read still lacks the macro clock lead of the tree).

===========================  =================  =================  =================
Figure at placement          Release            ``guided``         ``guided_weights``
===========================  =================  =================  =================
Legalised HPWL               2,145,000 um       2,206,200 um       2,193,066 um
First sharpen stage          +0.244 ns          +0.086 ns          -1.033 ns
Filters                      +0.385 ns          +0.130 ns          -0.788 ns
Decode                       +0.502 ns          +0.461 ns          -0.109 ns
Settings                     +1.494 ns          +1.501 ns          -12.720 ns
===========================  =================  =================  =================

Both guides lengthen the wire (by 2.9% and 2.2%) and cost the filter class
about 0.25 ns or more. Held in the band, the row sums are placed farther
from their weights, which stay in the west column in the first trial, and
the logic between them stretches over the same distance as before. With
the weights in the band as well, the band overflows, the decoders and the
read registers are pushed apart, and the weight registers' reset tree and
loads stretch across the die. The placer's choice follows the 540 weight
registers and their nets, so no guide is taken into the release. The
release's DEF is unchanged by the guide code (sha256 6d10911b..., rebuilt
after the change).

Neither trial was routed or timed by sign-off.

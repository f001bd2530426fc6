.. ===========================================================================
.. 056-levers-lp.rst: release 5.0 lever trials
.. ===========================================================================

==============================================
Run 056: release 5.0 power lever trials
==============================================

Release 5.0 must take the full-load cell power of release 4.0 (42.657 mW)
to at most 39.24 mW on the same outline and pins. The levers of
``doc/plan.rst`` section 16.2 were each laid out through detailed routing
(``make lp-trial-NAME``, four threads, trial settings in
``flow/trials/lp_NAME.tcl``) and judged by sign-off's power and slack checks
on the trial's layout (``make lp-trial-checks-NAME``, each into the trial's
own ``power`` and ``slack`` folders). Rounds one and two ran on commits
54c34fc and 057ba39, rounds three and four on d5559c7 and 55995b1 (the
working tree of each). The release 4.0 row is run 049.

1 Results
=========

The full table, with each trial's settings, is in section 16.5 of the
plan. The trials that decided the release:

==================  ========  =======  =======  ======  ========  =========
Trial               Cells     Clock    Setup    Hold    Overflow  Wire (m)
==================  ========  =======  =======  ======  ========  =========
Release 4.0         42.657    7.91     +0.283   +0.045  0         3.172
dense80             41.516    7.16     +0.077   +0.083  2         2.937
d80_tree4           41.179    6.72     +0.111   +0.057  0         2.909
syn3                42.343    7.80     +0.342   +0.067  1         3.318
syn3_d80_tree8      40.756    6.93     +0.132   +0.082  2         2.919
syn3_d80_tree4      40.449    6.59     +0.269   +0.082  0         2.926
syn3_rec05          40.579    6.95     -0.375   +0.081  2         2.919
syn3_spend          40.732    6.66     -0.012   +0.073  0         3.010
==================  ========  =======  =======  ======  ========  =========

Power in mW (sign-off's ``power_mw`` less ``macro_power_mw``), slack in ns
(sign-off's worst over modes and corners), wire the global route's total.

2 Cause and choice
==================

Denser placement is the largest single lever: at 0.80 the global route is
7% shorter and the cells draw 1.14 mW less, but the SRAM read's lead falls
with the shorter tree (setup +0.077 ns on the 4.0 netlist). Smaller tree
buffers lengthen the tree again, which gives the lead back and saves clock
power, so the two go together. The netlist that synthesis priced by the
workload's switching (power weight 3, 6% more cells) saves 0.31 mW on its
own and 0.73 to 0.98 mW beside the other two. Power recovery and the layout
tool's slack spending trade setup that sign-off does not give back: the
flow's estimate kept +0.16 ns where sign-off found -0.146 to -0.375 ns.

The first release settings (``flow/settings_lp.tcl`` at commit 55995b1)
were those of ``syn3_d80_tree4``, and the layout built from them was byte
for byte the trial's DEF (4ece929d). It draws 40.449 mW, 5.2% below release
4.0, and misses the 39.24 mW goal by 1.21 mW. Run 057 continues with two
more rounds from it.

3 Not run or not judged
=======================

- A density of 0.90 failed at the spare plan (72 islands short of two
  candidate windows within reach) and was not routed.
- A trial with a 0.25 ns clock slew aim was built on an earlier draft of the
  release settings and never judged; it was removed.
- The trials' hold was judged by sign-off only, and their DRC, LVS, IR and
  project checks were not run.
- The steady-window power of the trials was not measured; the release's is
  in run 058.

.. ===========================================================================
.. 057-levers-lp.rst: release 5.0 lever trials, rounds five and six
.. ===========================================================================

==========================================================
Run 057: release 5.0 lever trials, rounds five and six
==========================================================

The fourth round of run 056 left the best layout that keeps setup,
``syn3_d80_tree4``, at 40.449 mW of cells against the goal of 39.24 mW.
Rounds five and six were built on commit cfe378c with ``make -k -j 2
lp-trial-checks-NAME ... SIGNOFF_FLAGS="-j 3"`` (layouts at four threads),
each trial through detailed routing and then sign-off's ``power`` and
``slack`` checks on its own layout. The fifth round starts from
``syn3_d80_tree4`` (``flow/trials/lp_round5_base.tcl``), the sixth from the
release settings (``flow/settings_lp.tcl``). The ceiling trial was built the
same way on commit 1450247 (``make lp-trial-checks-release_ceiling``).
Each trial's settings are in ``flow/trials/lp_NAME.tcl``.

1 Results
=========

=====================  ========  =======  =========  ======  =======  ======  ========
Trial                  Cells     Clock    Registers  Logic   Setup    Hold    Overflow
=====================  ========  =======  =========  ======  =======  ======  ========
syn3_d80_tree4         40.449    6.59     20.56      13.29   +0.269   +0.082  0
syn3_margin            40.434    6.59     20.56      13.28   +0.286   +0.069  0
syn3_rec25             40.449    6.59     20.56      13.30   +0.312   +0.079  0
syn3_buf4              40.959    6.97     20.59      13.39   +0.312   +0.059  0
syn3_t24r4             40.123    6.26     20.55      13.31   +0.203   +0.065  0
syn3_t124r4            40.517    6.50     20.58      13.43   +0.294   +0.078  0
syn3_t12r8             39.921    5.93     20.46      13.53   +0.049   +0.069  3
syn3_t12               39.609    5.65     20.43      13.53   +0.081   +0.066  0
syn3_t12m10            39.571    5.64     20.44      13.49   +0.034   +0.074  0
syn3_t12m15            39.572    5.61     20.45      13.50   +0.227   +0.077  0
syn3_t12m15p           39.749    5.64     20.45      13.66   +0.156   +0.075  1
syn3_t12r2m15          39.661    5.49     20.46      13.71   +0.109   +0.062  2
syn3_t1m15             40.761    6.03     20.42      14.32   +0.154   +0.067  0
syn10                  41.438    6.63     20.70      14.12   +0.239   +0.069  0
r5_h07                 39.553    5.61     20.45      13.49   +0.179   +0.055  0
r5_c40                 40.526    6.25     20.53      13.75   +0.362   +0.009  1
w2                     40.138    5.87     20.60      13.67   -0.135   +0.012  1
release_ceiling        39.928    5.68     20.60      13.65   +0.108   +0.071  0
=====================  ========  =======  =========  ======  =======  ======  ========

Power in mW: sign-off's ``power_mw`` less ``macro_power_mw`` (cells), and
sign-off's clock, sequential and combinational parts; slack in ns, sign-off's
worst over modes and corners; overflow the global route's overflowed gcell
edges. The ``syn3_d80_tree4`` row is run 056's. ``syn3_t12`` and
``syn3_t12m15`` repeat, to the digit, the figures that an earlier build of
the same settings gave.

Stopped before routing:

==================  ===============  ===========================================
Trial               Stage            Reason
==================  ===============  ===========================================
syn3_d85            spare plan       38 registers with fewer than two candidate
                                     windows within 178 um (density 0.85)
r5_d82              spare plan       19 such registers (density 0.82)
w5                  spare plan       12 such registers (netlist of weight 5)
syn3_keep0          spare plan       95 such registers (placer's resizing kept)
syn3_keep0d70       clock tree       38 cells under the names of
                                     ``u_line0_blue``'s 32 read registers
r5_port2            spare plan       no port buffer of the cell that the plan
                                     looks for (port buffers of drive 2)
==================  ===============  ===========================================

2 Cause and choice
==================

The tree of drive 1 and 2 under roots of drive 4 (``t12``) is the step: the
clock part falls from 6.59 to 5.65 mW. It costs setup on the decoders,
whose launching settings registers (``u_settings.g_decode[*].active``)
sit on short branches of the tree: +0.081 ns against the goal's +0.10 ns.
Setup repair aimed 0.15 ns ahead (``t12m15``) gives +0.227 ns at the same
power; aimed 0.10 ns ahead (``t12m10``) it leaves the encode class at
+0.034 ns. Roots of drive 8 or 2
leave overflow, and drive 1 alone or drive 4 beside 1 and 2 draws more.
Power recovery above 0.25 ns changes nothing, and the layout tool's pricing
of register clock pins costs 0.18 mW here. The netlists of weight 2 and 10
draw more than weight 3, and weight 2 misses setup by 0.135 ns on one
register-port path (``u_regport.read_data_held[4]``). Densities above 0.80
and the placer's kept resizing leave the spare plan short of windows.

The release settings are ``t12m15`` with one change: a gate pin that setup
repair hangs on an input port's net beside the port buffer moves behind the
buffer (``port_loads_behind_buffer``), since sign-off's port buffer rule
failed an earlier build of these settings on ``pclk_rst_n``. That layout
(run 058) draws 39.575 mW with +0.267 ns of setup and +0.066 ns of hold;
``r5_h07`` saves 0.022 mW more at a lower setup and hold, within the trees'
variation, and was not taken. No trial reaches 39.24 mW. Run 058 then found
the macros' own clock buffer on the port driving nothing in these layouts,
and commit ae85fb9 takes it out before detailed routing: the release layout
of run 059 draws 39.541 mW with +0.243 ns of setup and +0.070 ns of hold.
The trials here were built before that commit, and a rebuild of one whose
port buffer is idle now gives another layout.

The ceiling trial takes the release settings and netlist with the islands
planned for four in reach; at 0.80 its plan found no window within 120 um of
one point, so it places at 0.75. It routes with no overflow and no router
marker at 72.8% (720,702 um2 of cells) with +0.108 ns of setup, against
the release's 72.0% (703,060 um2 in run 059).

3 Lead after the tree trials
============================

The macro lead check (``make macro-lead-wide MACRO_LEAD_LAYOUT=...``, on the
flow's extraction) was run on each routed trial of the two rounds:

=====================  ==========  =====================
Trial                  Least       Macro
=====================  ==========  =====================
syn3_t12               +0.166      ``u_line1_blue``
syn3_t12m15            +0.165      ``u_line1_blue``
syn3_t12m10            +0.177      ``u_line1_blue``
syn3_t12r8             +0.049      ``u_line1_green``
syn3_t24r4             +0.106      ``u_line1_green``
syn3_t124r4            +0.328      ``u_line0_red``
syn3_t12r2m15          +0.094      ``u_line0_green``
syn3_t1m15             +0.060      ``u_line1_red``
syn3_buf4              +0.505      ``u_line0_green``
syn3_margin            +0.415      ``u_line0_green``
syn3_rec25             +0.399      ``u_line0_green``
syn3_t12m15p           +0.192      ``u_line1_red``
r5_h07                 +0.171      ``u_line1_blue``
r5_c40                 +0.347      ``u_line1_green``
syn10                  +0.468      ``u_line0_blue``
release_ceiling        +0.187      ``u_line1_blue``
w2                     +0.141      ``u_line1_red``
=====================  ==========  =====================

The least margin of any macro over its floor (the lead less the SRAM read
slack less 0.10 ns), in ns; every trial passes. The smallest margins come
with roots of drive 8 or 2 (``t12r8`` +0.049, ``t12r2m15`` +0.094) and the
tree of drive 1 alone (``t1m15`` +0.060).

4 Not run
=========

- The trials' DRC, LVS, IR and project checks were not run, and their hold
  was judged by sign-off's slack check only.
- The steady-window power was measured on the release layout only (run 058).
- The ceiling trial's single overflow-free route was not checked by the
  kit's DRC decks.

.. ===========================================================================
.. 047-handoff-parasitics-wide.rst: release 4.0 hand-off parasitics
.. ===========================================================================

=====================================================
Run 047: release 4.0 hand-off parasitics
=====================================================

Runs 043 to 046 failed one project check: the slow func view put the output
setup of ``scan_out[5]`` at 1.630 ns against sign-off's 1.678 ns, 0.049 ns
apart against the hand-off check's 0.04 ns. This run found the cause and
changed where the hand-off parasitics come from. Every figure here is from
the layout of runs 043 to 046 (DEF sha256 f3c4f2ae...), timed against
``signoff run signoff/spr_wide.toml --only timing --out
build/signoff/wide-timing``, whose figures equal run 046's (setup +0.467 ns,
hold +0.059 ns).

1 Cause
=======

The path starts at the last flip-flop of chain 5, whose Q net (852 um of
routed wire) reaches two gates, the next history register and the output
buffer at the pin. The hand-off netlist with the
stand-alone constraints of the slow func corner was timed once with the
view's SPEF and once with sign-off's slow SPEF
(``parasitics/slow_1p08V_125C.spef``)::

                                     flow SPEF    sign-off SPEF
    clock network delay at the flop  1.8725 ns    1.8390 ns
    Q net capacitance                0.1420 pF    0.1363 pF
    slack to scan_out[5]             1.6428 ns    1.7036 ns

The two extractions differ in two ways:

- Cut resistances. The platform's RC settings (``setRC.tcl``, sourced by
  every flow stage) give Via1 to Via4 2 ohm and the top vias 0.4 and 0.22
  ohm, a tenth of the technology LEF's 20, 4.0 and 2.2 ohm, and the
  database keeps them. Sign-off sets the LEF's values before it extracts.
  On the Q net of the flop, the flow's SPEF sums 352.5 ohm, sign-off's
  740.3 ohm.
- Engine. The flow extracts with the layout tool's own engine, sign-off
  with OpenRCX in OpenROAD, both with the kit's rules
  (``IHP_rcx_patterns.rules``, the same file as the platform's
  ``rcx_patterns.rules``). On the same net the layout tool gives 116.3 fF,
  OpenRCX 111.2 fF.

2 Attempts
==========

1. The flow's final extraction with the LEF's cut resistances set back
   before ``extract_parasitics``. The Q net's resistance then matched
   sign-off's (737.7 against 740.3 ohm), but the clock arrival grew with
   the layout tool's larger capacitance, and the hand-off check put
   ``scan_out[5]`` at 1.619 against 1.678 ns, 0.059 ns apart. Not kept.
2. An extraction of the final DEF by OpenRCX in OpenROAD, read afresh with
   the technology LEF (so the cuts carry the LEF's resistances) and the
   kit's rules (``flow/extract.tcl``). Its SPEF equals sign-off's typical
   SPEF line for line but for the date in the header. Kept: ``make
   wide-handoff`` now writes the hand-off SPEF and the corners' scaled
   copies from it, and the views and stand-alone constraints are made from
   those. The flow's own ``final.spef`` and the layout are unchanged.

3 Hand-off check
================

``make handoff-check-wide`` against ``build/signoff/wide-timing`` passed
every item (4.4 minutes). The slow corner's port figures::

    slow pixel output setup   view 2.257  sign-off 2.274  difference -0.018  PASS
    slow scan output setup    view 1.661  sign-off 1.678  difference -0.018  PASS
    slow scan output hold     view 0.584  sign-off 0.571  difference +0.013  PASS

The first run with the new SPEF failed one other item: OpenRCX writes no
net for an input port that reaches no cell, and ``reg_wdata[13]`` to
``reg_wdata[15]`` (register data bits that no register takes) then had no
parasitics, where the layout tool's SPEF gives each its pin capacitance::

    netlist spr_wide.spef  1113 drivers without parasitics, 3 of them on a net (first reg_wdata[13]) FAIL

Such a port has no wire to extract, as an open output has none. The check
now lists input ports whose net reaches no cell pin, and lets those lack
parasitics as it lets open outputs::

    netlist spr_wide.spef  1113 drivers without parasitics, 0 of them on a net, 1110 outputs open, 3 inputs unloaded, 0 partly without PASS

Seen to fail: a copy of the hand-off folder with the parasitics of
``reg_wdata[0]``, a port that drives a cell, cut from ``spr_wide.spef``::

    netlist spr_wide.spef  1114 drivers without parasitics, 1 of them on a net (first reg_wdata[0]), 0 partly without FAIL

The check's tolerance, 0.04 ns, is unchanged.

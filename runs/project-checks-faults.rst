.. ===========================================================================
.. project-checks-faults.rst: project checks on bad inputs
.. ===========================================================================

==================================
Project checks on bad inputs
==================================

Each of the project's own checks was run once on an input made bad on
purpose, on the layout of run 009, to see that it fails. The inputs were
made in ``build/`` and are not kept.

===============================  ==============================================  ===================================================
Check                            Bad input                                       Result
===============================  ==============================================  ===================================================
``scripts/scan_flush.py``        the synthesized netlist, which has no chains    ``FAIL: chain 0 breaks after scan_in[0]``
``scripts/reset_xcheck.py``      final netlist with the D input of               ``netlist out_valid samples 95 unknown 95 FAIL``
                                 ``u_output.out_valid`` tied to ``1'bx``
``scripts/gating_coverage.py``   final netlist with every ``sg13g2_slgcp_1``     ``FAIL: 0.0% is below 90%``
                                 renamed to a latch cell
``scripts/power_loads.py``       ``--reuse`` of reports in which the idle load   ``idle_over_full_pct 100.0 limit 15 FAIL``
                                 is the full-load report
``scripts/utilisation.py``       the floorplan held to ``--expect 60``           ``FAIL: 53.0% is more than 2 points from 60%``
``scripts/latency.py``           the bench log of the ``idle`` run               ``FAIL: no 'FIGURE latency_cycles' ... line``
===============================  ==============================================  ===================================================

The floorplan check fails on a mirrored macro in every run of
``make check-floorplan``, which CI calls.

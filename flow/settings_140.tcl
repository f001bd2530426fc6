# ==============================================================================
# settings_140.tcl: layout settings of the 140 MHz grade (release 2.0)
# ==============================================================================
# Sourced by flow/setup.tcl after flow/settings.tcl, when the grade's
# makefile names it. Everything not set here is that of the 115 MHz part:
# outline, pins, macro rows, power grid, scan, placement and routing.

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The pins of the 115 MHz part, written from its final DEF by
# scripts/pin_table.py
set pin_table          flow/pins_115.tcl

# ------------------------------------------------------------------------------
# Macro clock lead
# ------------------------------------------------------------------------------
# The SRAM read is the macro's clock to output (6.38 to 6.69 ns at the slow
# corner, 6.70 to 7.02 ns derated), the read flip-flop's setup (about 0.31 ns)
# and the setup uncertainty (0.26 ns) within one 7.142 ns period, less the
# lead of the macro's clock over its read registers. doc/plan.rst section 13.4
# sizes it against the macros' input setup and hold at both corners.
set macro_clock_lead   0.85

# ------------------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------------------
# The islands are placed after legal placement and before the clock tree,
# so that the tree reaches the spare flip-flops (doc/plan.rst section 13.7).
set cts_input          5_spares

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Every endpoint's slack after the tree, global routing and extraction
set endpoint_report    1

# spr_wide_lp.limits.toml: specification limits of release 5.0 of the
# wide-line derivative: the part of release 4.0 (lines of up to 2,560 pixels,
# six 1024x32 line-buffer macros, 130 MHz, the same outline and pins) with at
# least 8% less standard-cell power at full load. The ports, corners,
# port budgets and every other limit are those of release 4.0.

kind  = "block"
kit   = "ihp-sg13g2"
cells = 68000                  # ceiling, twice the planned 34,000

[limits]
ir_drop_pct = 3                # static drop per rail at full load

[routing]
top_layer        = "TopMetal1" # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0             # longest bound on a crossing or an asynchronous input: below one pclk period

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 7.692         # 130 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 50.0          # 20 MHz
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = ["pclk"]
modes          = ["shift"]
period_ns      = 50.0          # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["shift"]
period_ns      = 50.0          # scan shift at 20 MHz
uncertainty_ns = [0.05, 1.5]

# ---------------------------------------------------------------- ports

[[timing.port]]
name     = ["in_*"]            # pixel input, west neighbour
modes    = ["func"]
input_ns = [0.0, 3.5]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["out_*"]          # pixel output, latches across the die
modes     = ["func"]
output_ns = [0.0, 4.3]
load_ff   = 20

[[timing.port]]
name      = ["reg_*"]          # register port on cfg_clk
modes     = ["func"]
input_ns  = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["*"]              # every port during scan shift
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name    = ["*"]                # clocks, resets and scan ports in func
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ---------------------------------------------------------------- goals

[[goal]]
figure = "bench_pixels_per_cycle"   # FIGURE pixels_per_cycle of the workload run
min    = 2.0

[[goal]]
figure = "bench_line_width_pixels"  # FIGURE line_width_pixels of the workload run, read back from WIDTH
min    = 2560

# The workload's line period belongs to its own lines: at full rate a line of
# W pixels takes W / 2 cycles and at least 8 cycles of blanking.
[[goal]]
figure = "workload_blanking_cycles"
value  = "bench_line_period_cycles - bench_line_width_pixels / 2.0"
min    = 8.0

# The shortest frame of H lines at line period LP is (H + 1) x LP + 12 cycles:
# the next in_sof comes at least 2 x LP + 12 cycles after the last in_sol.
# A 2,560 x 1,600 frame at 130 MHz must reach 60 Hz at the workload's LP.
[[goal]]
figure = "frame_hz_2560x1600_130mhz"
value  = "130000000.0 / (1601.0 * bench_line_period_cycles + 12.0)"
min    = 60.0

# The outline of release 4.0: 1,881.12 x 1,175.58 um (2,211,407 um2).
[[goal]]
figure = "die_area_um2"
max    = 2211408

# Release 4.0's standard cells draw 42.657 mW at the typical corner in the
# workload run (67.404 mW with the SRAMs). Release 5.0's cells draw at least
# 8% (3.41 mW) less. The bound leaves out the macros, whose figure follows the
# access duties and the SRAM addition, not the cells.
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 39.24

# The recovery keeps the setup margin that a later fix needs.
[[goal]]
figure = "setup_slack_ns"
min    = 0.10

# No timing exception beyond those of release 4.0.
[[goal]]
figure = "exceptions"
max    = 16

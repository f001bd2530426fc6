# spr_compact.limits.toml: specification limits of the compact derivative of
# the subpixel rendering engine: the 140 MHz block (spr_140.limits.toml) on an
# outline of at most four fifths of the 115 MHz part's die, still 1.6:1 with
# the long side east-west. The function, ports, pixel clock, corners, port
# budgets and every other limit are those of the 140 MHz grade.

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
period_ns      = 7.142         # 140 MHz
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

# The bench states frame_hz for a 1440x2560 frame at 115 MHz (2,559 line
# periods and the frame gap). A 1440x3120 frame has 560 line periods more;
# at 140 MHz it must still reach 60 Hz.
[[goal]]
figure = "frame_hz_1440x3120_140mhz"
value  = "140000000.0 / (115000000.0 / bench_frame_hz + 560.0 * bench_line_period_cycles)"
min    = 60.0

[[goal]]
figure = "die_area_um2"             # at most 80% of the 1,823.52 x 1,149.12 um die (2,095,444 um2)
max    = 1676355

# The 140 MHz grade's sign-off power at the typical corner in the workload run
# is 65.905 mW with the SRAM addition. A smaller layout has shorter wires and
# must not draw more.
[[goal]]
figure = "power_mw"
max    = 65.905

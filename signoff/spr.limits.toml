# spr.limits.toml: specification limits of the subpixel rendering engine

kind  = "block"
kit   = "ihp-sg13g2"
cells = 68000                  # ceiling, twice the planned 34,000

[limits]
ir_drop_pct = 3                # static drop per rail at full load

[routing]
top_layer        = "TopMetal1" # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0             # longest bound on a crossing or an asynchronous input

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 8.695         # 115 MHz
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
figure = "bench_frame_hz"           # FIGURE frame_hz: 1440x2560 at the run's minimum blanking
min    = 60.0

[[goal]]
figure = "die_area_um2"             # outline frozen at RTL freeze: 1,823.52 x 1,149.12 um die, 53% utilisation, 1.6:1
max    = 2095444

# ==============================================================================
# spr_wide_lp.toml: sign-off configuration of release 5.0, spr_wide
# ==============================================================================
# Release 5.0 is a new base-layer layout of release 4.0 (the wide-line
# derivative at 7.692 ns, lines of up to 2,560 pixels in 1024x32 line-buffer
# macros) with at least 8% less standard-cell power at full load, on the same
# outline and pins. Its function is that of release 4.0, in its own copy of
# the patched sources (doc/plan.rst section 16).
# The supply feed points are those of release 4.0: the same outline and grid.

include = ["signoff/spr_wide_lp.limits.toml", "signoff/spr_wide.sources.toml", "$power_window"]
design  = "build/lp/src/design.json"

[vars]
power_run    = "test=workload"
power_window = "signoff/spr_wide_lp.window.toml"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
[files]
synth = "build/lp/synth/spr_wide.v"
def   = "build/lp/layout/final.def"
gds   = "build/lp/layout/final.gds"

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The cell Liberty is the kit's (revision 0.1.4), which the flow and the
# hand-off views read, in place of the flow platform's older copy.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/spr_wide_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spr_wide_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the limits
# ------------------------------------------------------------------------------
# The scan ports carry no data in func, but the last flip-flop of each chain
# still drives its scan_out, and the flow times the chains in func with scan_en
# free. They get the pixel ports' budgets there.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 4.3]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The bench's model of the line-buffer macro is the kit's, wrapped with a check
# that each write goes to word 0 or to the word after the macro's previous
# write (interface.rst section 3.4), so that a needless write fails a run.
[[macro]]
name  = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["build/lp/src/tb/spr_sram_model.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan cells and stitched into eight chains by the layout flow after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "no register has a field above bit 12, and unused bits are not stored"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["pclk_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-stage synchroniser"

[[crossing]]
scheme = "other"
from   = ["pclk_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronisers so that the tester drives reset directly during scan"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.request"]
reason = "the register request level enters pclk through the two-stage synchroniser u_regport.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.acknowledge"]
reason = "the acknowledge level returns to cfg_clk through the two-stage synchroniser u_regport.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.access_write", "u_regport.access_address", "u_regport.access_write_data"]
reason = "direction, address and write data are loaded on cfg_clk when a request is accepted and held until the acknowledge returns, and pclk uses them only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.read_data_held"]
reason = "read data is loaded on pclk with the access and held until the next access, and cfg_clk loads reg_rdata from it only on the synchronised acknowledge"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The supplies enter where the chip's TopMetal2 grid crosses the TopMetal1
# straps. signoff/spr_wide.sources.toml lists those points.
# The bench run that gives the activity is a variable, so that the project's
# power check can measure the half-rate and idle runs on the same layout. The
# window is the streaming part of each run, which the bench prints.
# The window stands in the file that power_window names, because a variable
# always gives text and the power check reads text only as a FIGURE name.
# make power-loads points it at a file of its own with the steady part of a
# frame in ns.
[power]
workload = "$power_run"
corner   = "typ_1p20V_25C"
# The engine weighs each SRAM's clock energies as if its three enables were
# independent, which underrates an SRAM that reads or writes on most cycles.
# This adds the part it leaves out at full load, at this corner, to every run,
# and make power-loads takes it out of the half-rate and idle loads again.
# For the 1024x32 macro at this corner (a read 48.267 pJ, a write 58.918 pJ),
# with the workload at 2,560-pixel lines reading each macro in 39.73% and
# writing it in 19.83% of the cycles, the engine leaves out 14.495 pJ a
# cycle, which come 130.005 million times a second.
macro_mw.RM_IHPSG13_1P_1024x32_c2_bm_bist = 1.884

# ==============================================================================
# spr.toml: sign-off configuration of the spr block
# ==============================================================================

include = "signoff/spr.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
[files]
synth = "build/synth/spr.v"
def   = "build/spr/final.def"
gds   = "build/spr/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/spr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spr_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan cells and stitched into eight chains by the layout flow after global placement"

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

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"

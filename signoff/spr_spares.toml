# ==============================================================================
# spr_spares.toml: sign-off configuration of release 1.2
# ==============================================================================
# Release 1.2 is the release 1.1 database with spare-cell islands added in
# filler sites (doc/plan.rst section 11). The function is that of release
# 1.1: the same patched sources, the same synthesised netlist.

include = ["signoff/spr.limits.toml", "signoff/spr.sources.toml"]
design  = "build/eco/src/design.json"

[vars]
power_run = "test=workload"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
[files]
synth = "build/eco/synth/spr.v"
def   = "build/spares/layout/final.def"
gds   = "build/spares/layout/final.gds"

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
sdc  = ["constraints/spr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spr_shift.sdc"]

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
# Frozen database
# ------------------------------------------------------------------------------
# The islands start from the release 1.1 layout that make eco rebuilds. Only
# fillers go where spares stand, and fillers are not cells of the netlist.
[frozen]
start  = "build/eco/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*"]
reason = "release 1.2 adds spare-cell islands and their tie cells, all named spare_*, in filler sites; their inputs are on their own tie nets and their outputs unconnected, so no start cell or connection changes"

# ------------------------------------------------------------------------------
# Goals of the spare stage
# ------------------------------------------------------------------------------
# 36 islands of 20 cells: 14 spares, 5 tie-low and 1 tie-high cells
# (doc/plan.rst section 11.3). Nothing of the start may move, go or change size.
[[goal]]
figure = "cells_added"
max    = 720

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The supplies enter where the chip's TopMetal2 grid crosses the TopMetal1
# straps. signoff/spr.sources.toml lists those points.
# The bench run that gives the activity is a variable, so that the project's
# power check can measure the half-rate and idle runs on the same layout. The
# window is the streaming part of each run, which the bench prints.
[power]
workload = "$power_run"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
corner   = "typ_1p20V_25C"
# The engine weighs each SRAM's clock energies as if its three enables were
# independent, which underrates an SRAM that reads or writes on most cycles.
# This adds the part it leaves out at full load, at this corner, to every run,
# and make power-loads takes it out of the half-rate and idle loads again.
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 1.209

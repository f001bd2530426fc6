# ==============================================================================
# spr_wide_func.sdc: functional mode constraints of spr_wide (release 4.0)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name pclk    -period 7.692 [get_ports pclk]
create_clock -name cfg_clk -period 50.0  [get_ports cfg_clk]

set_clock_uncertainty -setup 0.26 [get_clocks pclk]
set_clock_uncertainty -setup 1.5  [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {pclk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The SRAM read takes no multicycle path. The read registers capture at the
# edge after the read at full rate, at half rate and in the prefetch cycle, so
# the layout clocks each macro ahead of its read registers instead.

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------
# Scan mode is off in functional operation, so the reset synchronisers are not
# bypassed. The layout flow sets SPR_SCAN_MODE_FREE to leave it switching, so
# that repair also meets the 7 ns bound from the reset pins through the bypass,
# which sign-off times in the shift mode.
if {![info exists ::env(SPR_SCAN_MODE_FREE)] || !$::env(SPR_SCAN_MODE_FREE)} {
    set_case_analysis 0 [get_ports scan_mode]
}

# Shift is off in functional operation. The layout flow sets SPR_SCAN_EN_FREE
# to leave scan_en switching, so that the stitched shift paths get hold repair.
if {![info exists ::env(SPR_SCAN_EN_FREE)] || !$::env(SPR_SCAN_EN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.020 [get_ports out_*]
set_load 0.010 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set pixel_clock  [at_mean_arrival pclk]
set config_clock [at_mean_arrival cfg_clk]

# pixel input, west neighbour
set pixel_inputs [get_ports {in_valid in_sol in_sof in_data[*]}]
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs
set_input_delay {*}$pixel_clock -max 3.5 $pixel_inputs

# pixel output, source-driver latches across the die
set pixel_outputs [get_ports {out_valid out_sol out_eol out_sof out_data[*]}]
set_output_delay {*}$pixel_clock -min 0.0 $pixel_outputs
set_output_delay {*}$pixel_clock -max 4.3 $pixel_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config_clock -min 0.0  $register_inputs
set_input_delay {*}$config_clock -max 22.0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config_clock -min 0.0  $register_outputs
set_output_delay {*}$config_clock -max 22.0 $register_outputs

# scan chains: 0 to 6 on pclk, 7 on cfg_clk
set pixel_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$pixel_clock  -min 0.0 $pixel_scan_inputs
set_input_delay  {*}$pixel_clock  -max 3.5 $pixel_scan_inputs
set_output_delay {*}$pixel_clock  -min 0.0 $pixel_scan_outputs
set_output_delay {*}$pixel_clock  -max 4.3 $pixel_scan_outputs
set_input_delay  {*}$config_clock -min 0.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$config_clock -max 3.5 [get_ports {scan_in[7]}]
set_output_delay {*}$config_clock -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$config_clock -max 4.3 [get_ports {scan_out[7]}]

# scan_en reaches the flip-flops and clock gates of both domains. It is held
# at 0 in functional operation, and sign-off times it only in shift mode (20 ns
# of a 50 ns cycle). The layout flow leaves it free so that hold repair sees
# the shift paths; its late budget there is 0 ns, so that it keeps the whole
# pclk period, which is stricter than its use and leaves repair and the
# routing decision nothing to chase on some 4,000 scan-enable pins.
set_input_delay {*}$pixel_clock  -min 0.0 [get_ports scan_en]
set_input_delay {*}$pixel_clock  -max 0.0 [get_ports scan_en]
set_input_delay {*}$config_clock -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$config_clock -max 0.0 -add_delay [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
# The clocks are asynchronous. Request, acknowledge and held words cross
# through the register port's synchronisers, so each path is bounded to 7 ns,
# below one pclk period, and its hold check is cut.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pclk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks cfg_clk]
# Hold between unrelated clocks has no meaning, and the bounds above set the timing.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks cfg_clk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Resets assert at any time and release through their own two-stage synchroniser,
# so the path from the pin is bounded to 7 ns and has no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {pclk_rst_n cfg_rst_n}]
# Removal is taken care of by the synchroniser, which releases on its own clock.
set_false_path -hold -from [get_ports {pclk_rst_n cfg_rst_n}]

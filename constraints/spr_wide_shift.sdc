# ==============================================================================
# spr_wide_shift.sdc: scan shift mode constraints of spr_wide (release 4.0)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name pclk    -period 50.0 [get_ports pclk]
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.26 [get_clocks pclk]
set_clock_uncertainty -setup 1.5  [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {pclk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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
# The tester owns reset during scan, so the reset synchronisers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left switching, so that its paths to the scan and clock-gate
# enables are timed. The capture cycles between loads are timed here too, at
# the shift clock.

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set pixel_clock  [at_mean_arrival pclk]
set config_clock [at_mean_arrival cfg_clk]

# ports on pclk, with scan chains 0 to 6
set pixel_inputs [get_ports {in_valid in_sol in_sof in_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pixel_clock -min 0.0  $pixel_inputs
set_input_delay {*}$pixel_clock -max 20.0 $pixel_inputs

set pixel_outputs [get_ports {out_valid out_sol out_eol out_sof out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$pixel_clock -min 0.0  $pixel_outputs
set_output_delay {*}$pixel_clock -max 20.0 $pixel_outputs

# ports on cfg_clk, with scan chain 7
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set_input_delay {*}$config_clock -min 0.0  $register_inputs
set_input_delay {*}$config_clock -max 20.0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_output_delay {*}$config_clock -min 0.0  $register_outputs
set_output_delay {*}$config_clock -max 20.0 $register_outputs

# scan enable, to the flip-flops and clock gates of both domains
set_input_delay {*}$pixel_clock  -min 0.0  [get_ports scan_en]
set_input_delay {*}$pixel_clock  -max 20.0 [get_ports scan_en]
set_input_delay {*}$config_clock -min 0.0  -add_delay [get_ports scan_en]
set_input_delay {*}$config_clock -max 20.0 -add_delay [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
# The clocks stay asynchronous in shift. Paths from the registers of one clock
# to those of the other are bounded to 7 ns as in functional mode, and their
# hold check is cut. The bound starts at the registers, because scan_en has a
# budget on both clocks, and its 20 ns would otherwise count against the bound.
set_max_delay 7.0 -ignore_clock_latency -from [all_registers -clock cfg_clk] -to [get_clocks pclk]
set_max_delay 7.0 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks cfg_clk]
# Hold between unrelated clocks has no meaning, and the bounds above set the timing.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks cfg_clk]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# With the synchronisers bypassed the reset pins reach every flip-flop directly.
# The tester holds them still while shifting, so they are bounded to 7 ns without a hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {pclk_rst_n cfg_rst_n}]
# No removal check, because reset is never released during shift.
set_false_path -hold -from [get_ports {pclk_rst_n cfg_rst_n}]

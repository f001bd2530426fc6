# ==============================================================================
# settings.tcl: layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set design_name        spr
set site_name          CoreSite
set row_height         3.78
set site_width         0.48
set macro_master       RM_IHPSG13_1P_512x32_c2_bm_bist

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set core_utilisation   0.53
set core_aspect        1.6
set frozen_core_width  1803.36
set frozen_core_height 1126.44
set core_margin_x      10.08
set core_margin_y      11.34
set macro_channel      40.0
set macro_halo         20.0
set macro_north        {*u_line0_*}
set macro_south        {*u_line1_*}
set logic_band_min     600.0
# Least area of the band and the columns beside the macro rows (um2), where a
# release limits that as well as the band height
set logic_band_min_area ""

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_layer_hor      Metal3
set pin_layer_ver      Metal4
set clock_pins         {pclk cfg_clk pclk_rst_n cfg_rst_n}
# Pin places from a table of another layout, or none to place them here
set pin_table          ""

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set signal_layers      Metal2-TopMetal1
set clock_layers       Metal2-TopMetal1
set top_layer          TopMetal1

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_width         0.44
set strap_layer        TopMetal1
set strap_width        4.0
set strap_spacing      16.0
set strap_pitch        100.8
set strap_offset       30.0
set macro_strap_layer  Metal5
set macro_strap_width  2.0
set macro_strap_pitch  15.0
set macro_strap_offset 5.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains        8
set scan_chain_cfg     7
set scan_column        30.0
set scan_sync_stages   {*_sync.stage_* *_reset.stage_*}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density      0.62
set max_fanout         8
set improve_placement  0
set port_buffer_cell   sg13g2_buf_4

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
set clock_cells        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_cell    sg13g2_buf_16
set clock_root_clock   pclk
set macro_clock_cell   sg13g2_buf_4
set macro_clock_lead   0.4
set macro_clock_window {0.3 0.5}
# Cell of a buffer on the clock port that drives the macro taps alone, or none
set macro_clock_root_cell ""
# Stage that the clock tree starts from
set cts_input          5_placed
set setup_margin       0.05
set hold_margin        0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Capacity held back for the detailed router by layer. Metal2 carries most pin
# access, and an open Metal2 slows detailed routing more than anything else.
set layer_adjustments  {Metal2 0.40 Metal3 0.30 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set diode_cell         sg13g2_antennanp
set antenna_margin     10
set route_iterations   64
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

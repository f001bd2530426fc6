# ==============================================================================
# lp_syn3_t12m15p.tcl: fifth round, syn3_t12m15 with register clock pins priced in placement
# ==============================================================================

source [file join [file dirname [info script]] lp_round5_base.tcl]

set clock_cells     {sg13g2_buf_1 sg13g2_buf_2}
set clock_root_cell sg13g2_buf_4
set setup_margin    0.15

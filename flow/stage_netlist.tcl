# ==============================================================================
# stage_netlist.tcl: netlist of a saved layout stage
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(LAYOUT_STAGE)
read_db $out_dir/$stage.odb
write_verilog $out_dir/$stage.v

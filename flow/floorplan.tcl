# ==============================================================================
# floorplan.tcl: outline, macros, pins and scan flip-flops
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(LAYOUT_NETLIST)
link_design $design_name
read_sdc $sdc_file
source $rc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesis buffers are dropped so that placement buffers for its own wires.
remove_buffers

# ------------------------------------------------------------------------------
# Area after scan
# ------------------------------------------------------------------------------
# Flip-flops are counted at the size of their scan version, because they are
# swapped after the outline is fixed.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $scan_master ne "NULL"} {
        set master $scan_master
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline is frozen at the size that 53% utilisation gave the netlist at
# RTL freeze (SEGMENTS = 8). Later netlists keep it, and only their
# utilisation is reported.
set core_area   [expr {($cell_area + $macro_area) / $core_utilisation}]
set core_width  $frozen_core_width
set core_height $frozen_core_height
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilisation %.1f%% (%.0f um2 at %.0f%%)" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $core_area [expr {100 * $core_utilisation}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

source [file join [file dirname [info script]] tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Macros and pins
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# ------------------------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_swap.tcl]

save_stage 1_floorplan

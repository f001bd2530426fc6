# ==============================================================================
# metal_route.tcl: detailed routes of the changed nets, others held
# ==============================================================================
# The router moves sound wires of other nets to make way, and neither a
# FIXED wire type nor dont_touch stops it. So every net that the fix leaves
# alone is held as a special net for the route: its wire is taken off the net
# and its shapes stand in as special wires, which the router never moves.
# After the route the special shapes go and each wire is put back as it was.

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage metal_groute

set block [ord::get_db_block]

set changed [dict create]
set listing [open $out_dir/metal_nets.txt]
foreach name [split [string trim [read $listing]] "\n"] {
    dict set changed $name 1
}
close $listing

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------
set held [dict create]
set held_shapes 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    $wire detach
    $net setSpecial
    dict set held [$net getName] $wire
}
puts "held nets: [dict size $held], $held_shapes shapes"

# ------------------------------------------------------------------------------
# Detailed routes
# ------------------------------------------------------------------------------
# Antennas are cured with metal bridges alone: a diode or repeater is a cell.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out_dir/metal_route.drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_layer \
    -bridge_antennas -no_timing -verbose 1

# ------------------------------------------------------------------------------
# Held nets back
# ------------------------------------------------------------------------------
dict for {name wire} $held {
    set net [$block findNet $name]
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
check_antennas -report_file $out_dir/metal_route.antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage metal_route

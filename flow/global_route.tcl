# ==============================================================================
# global_route.tcl: global routes, repair on routed estimates, antennas
# ==============================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set ::clock_tree_built 1
load_stage 6_cts

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes the report only when congestion is left, so an earlier
# run's report is removed first.
file delete -force $out_dir/7_groute.congestion.rpt
global_route -guide_file $out_dir/route.guide \
    -congestion_report_file $out_dir/7_groute.congestion.rpt -congestion_iterations 100 -allow_congestion -verbose

# ------------------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
set_max_fanout $max_fanout [current_design]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Power recovery
# Cells on paths with more slack than the guard band are downsized for power.
# Hold repair comes after, so that it sees the smaller cells.
if {[info exists power_recovery]} {
    repair_timing -recover_power $power_recovery -setup_margin $power_guard_band
}
repair_timing -hold -hold_margin $hold_margin

# repair_design can put a slew buffer between an input pin and its antenna
# diode, which then guards only the buffer's output. Such a diode goes back
# onto the pin's net, beside the pin's first gate.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set diode [$block findInst [regsub -all {[^A-Za-z0-9_]} "input_diode_[$bterm getName]" _]]
    if {$diode eq "NULL"} {
        continue
    }
    set net   [$bterm getNet]
    set anode [$diode findITerm A]
    if {[[$anode getNet] getName] eq [$net getName]} {
        continue
    }
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set gate [$iterm getInst]
            break
        }
    }
    if {$gate eq ""} {
        continue
    }
    $anode disconnect
    $anode connect $net
    $diode setLocation {*}[$gate getLocation]
    $diode setPlacementStatus PLACED
    puts "antenna diode of [$bterm getName] moved back onto the pin net, beside [$gate getName]"
}

# Input ports behind a buffer
# Repair can hang a gate's pin straight on an input port's net beside the
# port's buffer. Such a pin moves behind that buffer, so that each input
# meets logic through a buffer only.
if {[info exists port_loads_behind_buffer] && $port_loads_behind_buffer} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}
                || [$bterm getName] in $clock_ports} {
            continue
        }
        set net [$bterm getNet]
        set buffer ""
        set others {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq $diode_cell} {
                continue
            }
            if {$buffer eq "" && [string match sg13g2_buf_* [$master getName]]} {
                set buffer [$iterm getInst]
            } else {
                lappend others $iterm
            }
        }
        if {$buffer eq "" || $others eq {}} {
            continue
        }
        set buffered [[$buffer findITerm X] getNet]
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $buffered
            puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$bterm getName] behind [$buffer getName]"
        }
    }
}
detailed_placement
global_route -end_incremental -guide_file $out_dir/route.guide \
    -congestion_report_file $out_dir/7_groute.congestion.rpt -allow_congestion
global_connect

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement
global_connect

# Repair after placement must leave each input's diode on the pin's own net
set bare_inputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set masters [lmap iterm [[$bterm getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $masters] && $diode_cell ni $masters} {
        lappend bare_inputs [$bterm getName]
    }
}
puts "inputs without an antenna diode on the pin net: [llength $bare_inputs] $bare_inputs"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
set clock_stage 7_groute
source [file join [file dirname [info script]] report_clocks.tcl]
set group_stage 7_groute
source [file join [file dirname [info script]] report_groups.tcl]
report_design_area

save_stage 7_groute

# ==============================================================================
# handoff_check.tcl: facts of the hand-off views for handoff_check.py
# ==============================================================================

set part        $::env(CHECK_PART)
set handoff_dir $::env(CHECK_HANDOFF)
set out         [open $::env(CHECK_OUT) w]
set kit_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell        [expr {[info exists ::env(CHECK_CELL)] ? $::env(CHECK_CELL) : "spr"}]
set macro       [expr {[info exists ::env(CHECK_MACRO)] ? $::env(CHECK_MACRO) : "RM_IHPSG13_1P_512x32_c2_bm_bist"}]
set corners     [dict create slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} \
                    fast {fast_1p32V_m40C fast_1p32V_m55C}]

proc emit {args} {
    puts $::out [join $args \t]
}

# The timer builds its netlist on the layout database, so every session reads
# the technology, the cells' and the SRAM's abstracts and the block's own.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
read_lef $handoff_dir/$cell.lef

proc read_kit {corner} {
    lassign [dict get $::corners $corner] cells memory
    read_liberty $::kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    read_liberty $::kit_dir/sg13g2_sram/lib/${::macro}_$memory.lib
}

proc number {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.6f $value] : "none"}]
}

proc port_slacks {} {
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        emit port [get_full_name $port] $direction \
            [number [get_property $port slack_max]] [number [get_property $port slack_min]]
    }
}

# ------------------------------------------------------------------------------
# Pins of the abstract, the timing views and the netlist
# ------------------------------------------------------------------------------
if {$part eq "pins"} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "$cell.lef holds no macro $cell"
    }
    set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    emit size [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                emit lef_pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] \
                    [[$box getTechLayer] getName] \
                    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]
            }
        }
    }
    foreach box [$master getObstructions] {
        emit obstruction [[$box getTechLayer] getName]
    }

    foreach view $::env(CHECK_VIEWS) {
        read_liberty $handoff_dir/$view.lib
        foreach pin [get_lib_pins $view/$cell/*] {
            emit lib_pin $view [get_name $pin] [get_property $pin direction]
        }
    }

    read_kit slow
    read_verilog $handoff_dir/$cell.v
    link_design $cell
    foreach port [get_ports *] {
        emit net_port [get_full_name $port] [get_property $port direction]
    }
    read_spef $handoff_dir/$cell.spef
    puts "annotation of $cell.spef"
    report_parasitic_annotation -report_unannotated

    # An output on no net has no wire to extract.
    foreach cell [get_cells *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
                emit open_output [get_full_name $pin]
            }
        }
    }
    # Nor has an input port whose net reaches no cell pin (unused register
    # data bits). A port whose net is not found by its name is not listed.
    foreach port [get_ports -filter "direction == input" *] {
        set net [get_nets -quiet [get_full_name $port]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] == 0} {
            emit unloaded_input [get_full_name $port]
        }
    }
}

# ------------------------------------------------------------------------------
# Wrapper on a timing view
# ------------------------------------------------------------------------------
if {$part eq "view"} {
    set corner $::env(CHECK_CORNER)
    read_kit $corner
    read_liberty $handoff_dir/$::env(CHECK_VIEW).lib
    read_verilog $::env(CHECK_WRAPPER)
    link_design spr_wrapper
    read_sdc $handoff_dir/sdc/${cell}_$::env(CHECK_MODE)_$corner.sdc
    # The slacks come first: an arrival asked for before the first timing
    # update crashes the timer.
    port_slacks
    foreach clock {pclk cfg_clk} {
        set pin [get_pins u_spr/$clock]
        emit clock_pin $clock [number [get_property $pin arrival_min_rise]] \
            [number [get_property $pin arrival_max_rise]] [number [get_property $pin slew_max_rise]]
    }
}

# ------------------------------------------------------------------------------
# Netlist view with the stand-alone constraints
# ------------------------------------------------------------------------------
if {$part eq "netlist"} {
    set corner $::env(CHECK_CORNER)
    read_kit $corner
    read_verilog $handoff_dir/$cell.v
    link_design $cell
    read_spef $handoff_dir/${cell}_$corner.spef
    read_sdc $handoff_dir/sdc/${cell}_$::env(CHECK_MODE)_$corner.sdc
    port_slacks
}

close $out

# ==============================================================================
# metal.tcl: spares wired into the FRAME_LONG fix
# ==============================================================================
# Every cell of release 1.2 keeps its master, name, place and orientation.
# Only connections change: the spares of the plan come off their tie nets and
# join the logic nets, and the nets that change lose their wires and get
# global routes. Every other wire stays.

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set ::clock_tree_built 1

read_db $::env(METAL_START)
read_sdc $sdc_file
source $rc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The plan sets metal_gates and the read register, pin and net.
source $::env(METAL_PLAN)

set report [open $out_dir/metal.rpt w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

# ------------------------------------------------------------------------------
# Routing session
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# ------------------------------------------------------------------------------
# Connection edits
# ------------------------------------------------------------------------------
set changed [dict create]
set cells_before [llength [$block getInsts]]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name is not in the layout"
    }
    return $inst
}

proc reconnect {inst pin net} {
    global changed
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed [$net getName] 1
    note "  [$inst getName]/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

proc net_named {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
    lassign [centre_of $a] ax ay
    lassign [centre_of $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Gates of the plan. A pin on @pixel_reset waits for the reset search below.
set roles [dict create]
set reset_pins {}
foreach gate $metal_gates {
    lassign $gate role name pins
    set inst [find_inst $name]
    dict set roles $role $inst
    note "$role: $name ([[$inst getMaster] getName])"
    dict for {pin net_name} $pins {
        if {$net_name eq "@pixel_reset"} {
            lappend reset_pins [list $inst $pin]
            continue
        }
        reconnect $inst $pin [net_named $net_name]
    }
}
set gate_inst   [dict get $roles gate]
set status_inst [dict get $roles status]
set status_net  [[$status_inst findITerm Q] getNet]

# The held read data of bit 6 now comes through the fix.
note "read register"
reconnect [find_inst $metal_read_register] $metal_read_pin [net_named $metal_read_net]

# ------------------------------------------------------------------------------
# Registers of the pixel clock
# ------------------------------------------------------------------------------
# A register belongs to pclk if its clock pin traces back to the pclk port
# through buffers, inverters and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_*gcp_* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set pixel_registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
            && [clock_port $inst] eq $clock_root_clock} {
        lappend pixel_registers $inst
    }
}
note "pixel clock registers: [llength $pixel_registers]"

# The nearest register whose net on this pin has a free load
proc nearest_free_net {target registers pin} {
    global max_fanout
    set best {}
    foreach inst $registers {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [load_count $net] >= $max_fanout} {
            continue
        }
        set distance [manhattan $inst $target]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net $inst]
        }
    }
    if {$best eq ""} {
        error "no register near [$target getName] has a free load on $pin"
    }
    return $best
}

# ------------------------------------------------------------------------------
# Clock, reset and scan enable
# ------------------------------------------------------------------------------
# The gate takes the nearest ungated pclk net with a free load. The SRAM
# clock nets are left out, because their lead on the registers is set by the
# tree stage and a load more would shift it.
proc clocks_macro {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            return 1
        }
    }
    return 0
}

set tap {}
foreach net [ungated_nets $clock_root_clock] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [load_count $net] >= $max_fanout || [clocks_macro $net]} {
        continue
    }
    set distance [manhattan [$driver getInst] $gate_inst]
    if {$tap eq "" || $distance < [lindex $tap 0]} {
        set tap [list $distance $net]
    }
}
if {$tap eq ""} {
    error "no ungated pclk net has a free load"
}
note [format "clock tap: %s, %d loads, driver %.1f um away" [[lindex $tap 1] getName] \
    [load_count [lindex $tap 1]] [expr {[lindex $tap 0] / double($dbu)}]]
reconnect $gate_inst CLK [lindex $tap 1]

# Registers without a reset in the RTL have RESET_B tied high, so the reset
# comes from a neighbour whose RESET_B traces back to the same source as that
# of the STATUS register, which pclk_rst_n resets through its synchroniser.
# The new register's RESET_B and the gate enable's reset term take it.
proc net_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return "port [$bterm getName] $inverted"
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return "[$source getName]/[[$driver getMTerm] getName] $inverted"
        }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

set status_register [find_inst $metal_reset_reference]
set reset_source [net_source [[$status_register findITerm RESET_B] getNet]]
note "pixel reset: $reset_source"
set reset_registers {}
foreach inst $pixel_registers {
    if {[net_source [[$inst findITerm RESET_B] getNet]] eq $reset_source} {
        lappend reset_registers $inst
    }
}
lappend reset_pins [list $status_inst RESET_B]
foreach entry $reset_pins {
    lassign $entry inst pin
    lassign [nearest_free_net $inst $reset_registers RESET_B] distance net neighbour
    note [format "reset of %s/%s: %s of %s, %.1f um away" [$inst getName] $pin [$net getName] \
        [$neighbour getName] [expr {$distance / double($dbu)}]]
    reconnect $inst $pin $net
}

set scan_registers {}
foreach inst $pixel_registers {
    if {[net_source [[$inst findITerm SCE] getNet]] eq "port scan_en 0"} {
        lappend scan_registers $inst
    }
}
foreach inst [list $gate_inst $status_inst] {
    lassign [nearest_free_net $inst $scan_registers SCE] distance net neighbour
    note [format "scan enable of %s: %s of %s, %.1f um away" [$inst getName] [$net getName] \
        [$neighbour getName] [expr {$distance / double($dbu)}]]
    reconnect $inst SCE $net
}

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------
# The spare goes between two neighbours of a pclk chain that both lie close
# to it: the first one's output feeds the spare's scan input, and the spare's
# output the second one's. The link with the shortest way through the spare
# wins, so that no long scan wire hangs on the new register. The spare's
# clock comes through its own gate straight off a leaf, ahead of most gated
# registers, so the register after it must sit on an ungated leaf too, or
# the shift path into it has almost no hold margin.
set ungated [dict create]
foreach net [ungated_nets $clock_root_clock] {
    dict set ungated [$net getName] 1
}
set link {}
foreach inst $pixel_registers {
    if {![dict exists $ungated [[[$inst findITerm CLK] getNet] getName]]} {
        continue
    }
    set scan_net [[$inst findITerm SCD] getNet]
    if {$scan_net eq "NULL"} {
        continue
    }
    set driver [net_driver $scan_net]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"
            || [lsearch -exact $pixel_registers [$driver getInst]] < 0} {
        continue
    }
    set before [$driver getInst]
    set way [expr {[manhattan $before $status_inst] + [manhattan $status_inst $inst]}]
    if {$link eq "" || $way < [lindex $link 0]} {
        set link [list $way $before $inst $scan_net]
    }
}
if {$link eq ""} {
    error "no chain link between pclk registers found"
}
lassign $link way before after scan_net
note [format "scan link: %s -> %s -> %s, %.1f um through the spare (%.1f um before)" [$before getName] \
    [$status_inst getName] [$after getName] [expr {$way / double($dbu)}] \
    [expr {[manhattan $before $after] / double($dbu)}]]
reconnect $status_inst SCD $scan_net
reconnect $after SCD $status_net

# ------------------------------------------------------------------------------
# Checks of the edit
# ------------------------------------------------------------------------------
# Each used spare has every input on a logic net, each tie net keeps a load,
# and no cell was added or removed.
foreach gate $metal_gates {
    set inst [find_inst [lindex $gate 1]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [regexp {^spare_\d+_lo\d+$} [$net getName]]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is still tied or open"
        }
    }
}
dict for {name _} $changed {
    set net [$block findNet $name]
    if {[regexp {^spare_\d+_lo\d+$} $name] && [load_count $net] == 0} {
        error "tie net $name has no load left"
    }
    if {[load_count $net] > $max_fanout} {
        error "net $name has [load_count $net] loads"
    }
}
if {[llength [$block getInsts]] != $cells_before} {
    error "the cell count changed"
}

# ------------------------------------------------------------------------------
# Nets over the new outputs
# ------------------------------------------------------------------------------
# A spare's output had no net in release 1.2, so the router was free to run
# wires over it. Nets with Metal1, Via1 or Metal2 shapes over such a pin, or
# within half a Metal2 pitch of it, leave no way in, and are routed again.
set margin [expr {round(0.24 * $dbu)}]
set access_layers {Metal1 Via1 Metal2}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set released [dict create]
foreach gate $metal_gates {
    set inst [find_inst [lindex $gate 1]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set box [$iterm getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        set pin [pin_name $iterm]
        foreach net [$block getNets] {
            if {[$net isSpecial] || [dict exists $changed [$net getName]] || [dict exists $released [$net getName]]} {
                continue
            }
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                continue
            }
            set bounds [$wire getBBox]
            if {$bounds eq "NULL" || [$bounds xMax] < $x0 || [$bounds xMin] > $x1
                    || [$bounds yMax] < $y0 || [$bounds yMin] > $y1} {
                continue
            }
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [expr {[[$via getBottomLayer] getName] eq "Metal1" ? "Via1" : "above"}]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni $access_layers || [$shape xMax] < $x0 || [$shape xMin] > $x1
                        || [$shape yMax] < $y0 || [$shape yMin] > $y1} {
                    continue
                }
                dict set released [$net getName] "$layer over $pin"
                break
            }
        }
    }
}
dict for {name reason} $released {
    note "released: $name ($reason)"
    dict set changed $name 1
}

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------
# Each changed net is routed again as a whole, so its old wire goes. The
# incremental global route then routes these nets alone.
set listing [open $out_dir/metal_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $listing $name
}
close $listing
note "changed nets: [dict size $changed]"

global_route -end_incremental -guide_file $out_dir/metal_route.guide \
    -congestion_report_file $out_dir/metal_route.congestion.rpt -allow_congestion
close $report

save_stage metal_groute

# ==============================================================================
# report_clocks.tcl: tree, macro clock lead and port registers
# ==============================================================================

set clock_path $out_dir/$clock_stage.clocks.rpt
set report [open $clock_path w]

# ------------------------------------------------------------------------------
# Latency and skew
# ------------------------------------------------------------------------------
close $report
report_clock_skew >> $clock_path
foreach corner $timing_corners {
    report_clock_latency -clocks [all_clocks] -scenes $corner >> $clock_path
}
set report [open $clock_path a]

# ------------------------------------------------------------------------------
# Macro clock lead
# ------------------------------------------------------------------------------
puts $report "\nmacro clock lead over the mean of its read registers (ns)"
puts $report [format "%-34s %8s %8s %8s" macro corner macro lead]
foreach corner $timing_corners {
    foreach macro [line_macros] {
        set registers [lmap register [read_registers $macro] {
            clock_arrival [pin_name [clock_pin $register]] $corner
        }]
        set arrival [clock_arrival [pin_name [clock_pin $macro]] $corner]
        puts $report [format "%-34s %8s %8.3f %8.3f" [$macro getName] $corner $arrival \
            [expr {[mean $registers] - $arrival}]]
    }
}

# ------------------------------------------------------------------------------
# Hold at the macro inputs
# ------------------------------------------------------------------------------
set macro_inputs {}
foreach macro [line_macros] {
    foreach iterm [$macro getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
                && ![string match *CLK [[$iterm getMTerm] getName]]} {
            lappend macro_inputs [pin_name $iterm]
        }
    }
}
puts $report "\nworst hold slack at the [llength $macro_inputs] macro input pins (ns)"
foreach corner $timing_corners {
    set worst ""
    foreach path [find_timing_paths -path_delay min -to [get_pins $macro_inputs] -scenes $corner \
                      -group_path_count 1 -sort_by_slack] {
        set worst [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
    }
    if {$worst eq ""} {
        puts $report [format "%-6s no constrained paths" $corner]
    } else {
        puts $report [format "%-6s %8.3f  %s" $corner $worst $endpoint]
    }
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Registers behind the pixel and register ports, against the mean arrival of
# every register of their clock.
puts $report "\nport registers against the mean register arrival (ns)"
puts $report [format "%-8s %-6s %6s %8s %8s %8s  %s" clock corner count mean earliest latest "farthest register"]
foreach clock {pclk cfg_clk} {
    set ports [expr {$clock eq "pclk" ? {in_* out_*} : {reg_*}}]
    set registers {}
    foreach pattern $ports {
        foreach path [find_timing_paths -path_delay max -through [get_ports $pattern] \
                          -endpoint_path_count 1 -group_path_count 200] {
            foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
                set name [get_full_name $point]
                if {[regexp {^(.+)/(D|CLK|SCD|SCE)$} $name -> instance]} {
                    dict set registers $instance 1
                }
            }
        }
    }
    set all_pins [lmap pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] \
                                -filter "is_clock == 1"] { get_full_name $pin }]
    foreach corner $timing_corners {
        set everything [lmap pin $all_pins {
            if {[string match *u_macro* $pin]} continue
            clock_arrival $pin $corner
        }]
        set centre [mean $everything]
        set offsets {}
        set farthest {}
        foreach instance [dict keys $registers] {
            set offset [expr {[clock_arrival $instance/CLK $corner] - $centre}]
            if {$farthest eq "" || abs($offset) > abs([lindex $farthest 0])} {
                set farthest [list $offset $instance]
            }
            lappend offsets $offset
        }
        if {[llength $offsets] == 0} {
            continue
        }
        puts $report [format "%-8s %-6s %6d %8.3f %8.3f %8.3f  %s" $clock $corner [llength $offsets] \
            $centre [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [lindex $farthest 1]]
    }
}
close $report
puts [read [open $clock_path]]

# ==============================================================================
# report_classes.tcl: setup and hold slack by path class, one corner
# ==============================================================================
# The classes on which closure is judged (doc/plan.rst section 16.6): the SRAM
# read, the SRAM inputs, decode, the clock gates' enables and the other
# classes of the flow's group report, each in setup and hold, on the final DEF
# and its extracted parasitics. One corner a session, as
# flow/report_macro_lead.tcl loads it. A class with no constrained path stops
# the report.

set corner [string trim $::env(CLASS_CORNER)]
set timing_corners [list $corner]
define_corners $corner
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set ::clock_tree_built 1

read_def $::env(CLASS_DEF)
read_sdc $sdc_file
set spef [string map [list % $corner] [string trim $::env(CLASS_SPEF)]]
if {[file mtime $spef] < [file mtime $::env(CLASS_DEF)]} {
    error "$spef is older than $::env(CLASS_DEF)"
}
read_spef $spef

# The worst path of a class, over every path group
proc worst_path {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set macros [get_cells -filter "ref_name =~ RM_*" *]
if {[llength $macros] != 6} {
    error "[llength $macros] macros found, expected 6"
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_inputs [lmap pin $macro_inputs {
    if {[string match *CLK [get_property $pin lib_pin_name]]} { continue }
    set pin
}]
# The enables of the working clock gates; a spare gate's enable is tied low
# and has no path.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] \
    -filter "lib_pin_name == GATE"]

set classes [list \
    sram_read     [list -through [get_pins -of_objects $macros -filter "direction == output"]] \
    sram_input    [list -to $macro_inputs] \
    decode        [list -to [get_cells *u_degamma*]] \
    gate_enable   [list -to $gate_enables] \
    window        [list -to [get_cells u_window.*]] \
    filters       [list -to [get_cells *u_resample*]] \
    blend         [list -to [get_cells *u_sharpen*]] \
    encode        [list -to [get_cells *_encode*]] \
    settings      [list -to [get_cells *u_settings*]] \
    inputs        [list -from [get_ports in_*]] \
    outputs       [list -to [get_ports out_*]] \
    all           {}]

set report [open $::env(CLASS_REPORT) w]
puts $report [format "# corner %s def %s spef %s" $corner $::env(CLASS_DEF) $spef]
puts $report [format "%-12s %-6s %-5s %9s  %s" class corner side "slack" "worst path"]
foreach {class options} $classes {
    foreach side {max min} {
        set path [worst_path $side {*}$options]
        if {$path eq ""} {
            error "class $class has no constrained $side path at $corner"
        }
        puts $report [format "%-12s %-6s %-5s %9.4f  %s -> %s" $class $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] [expr {[get_property $path slack]}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $report
puts [read [open $::env(CLASS_REPORT)]]

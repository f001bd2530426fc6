# ==============================================================================
# report_macro_lead.tcl: macro clock lead and SRAM slack, one corner
# ==============================================================================
# One corner a session, as flow/handoff.tcl times the views. With both corners
# loaded, this timer put the fast hold into u_line1_red 0.011 ns below a
# session of its own on the 4.0 layout. A % in the SPEF name stands for the
# corner. Without a SPEF the parasitics are estimated from placement.

set corner [string trim $::env(LEAD_CORNER)]
set timing_corners [list $corner]
define_corners $corner
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set ::clock_tree_built 1

read_def $::env(LEAD_DEF)
read_sdc $sdc_file
set spef [expr {[info exists ::env(LEAD_SPEF)] ? [string map [list % $corner] [string trim $::env(LEAD_SPEF)]] : ""}]
if {$spef ne ""} {
    # A SPEF older than the DEF belongs to an earlier layout, and the timer
    # would only warn about the nets that no longer match.
    if {[file mtime $spef] < [file mtime $::env(LEAD_DEF)]} {
        error "$spef is older than $::env(LEAD_DEF)"
    }
    read_spef $spef
} else {
    source $rc_file
    estimate_parasitics -placement
}

# The report command writes to the log alone in this timer, so the arrival is
# taken from the pin's properties: the midpoint of early and late, as the
# flow's clock report gives it.
proc rising_arrival {pin} {
    set object [get_pins $pin]
    set early [get_property $object arrival_min_rise]
    set late  [get_property $object arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc worst_slack {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no constrained $side paths $args"
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Lead and slack by macro
# ------------------------------------------------------------------------------
set macros [line_macros]
if {[llength $macros] != 6} {
    error "[llength $macros] line macros found, expected 6"
}

set report [open $::env(LEAD_REPORT) w]
puts $report [format "# corner %s def %s spef %s" $corner $::env(LEAD_DEF) [expr {$spef eq "" ? "estimated" : $spef}]]
puts $report [format "%-32s %-6s %4s %8s %8s %8s %8s %8s %8s %8s" macro corner regs macro mean earliest \
    lead_mean lead_first read_setup input_hold]
foreach macro $macros {
    set name [$macro getName]
    set arrivals [lmap register [read_registers $macro] {
        rising_arrival [pin_name [clock_pin $register]]
    }]
    set arrival  [rising_arrival [pin_name [clock_pin $macro]]]
    set mean     [mean $arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]

    set outputs [get_pins $name/A_DOUT*]
    set inputs  [lmap iterm [$macro getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"
                || [string match *CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        pin_name $iterm
    }]
    set read_setup  [worst_slack max -through $outputs]
    set input_hold  [worst_slack min -to [get_pins $inputs]]

    puts $report [format "%-32s %-6s %4d %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f" $name $corner \
        [llength $arrivals] $arrival $mean $earliest [expr {$mean - $arrival}] [expr {$earliest - $arrival}] \
        $read_setup $input_hold]
}
close $report
puts [read [open $::env(LEAD_REPORT)]]

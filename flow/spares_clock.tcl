# ==============================================================================
# spares_clock.tcl: clock taps for the spare flip-flops
# ==============================================================================
# For each island, the nearest ungated pixel-clock net with a free load is
# tried as the tap of a metal-only fix: the island's clock gate on that net
# and its first spare flip-flop behind the gate. The arrival there is set
# against the mean arrival of the registers within reach of the island. The
# edits stay in this session; nothing is written back.

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set ::clock_tree_built 1

read_db $out_dir/final.odb
read_sdc $sdc_file
source $rc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {200.0 * $dbu}]

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Islands by their clock gate
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_icg0$} [$inst getName] -> island]} {
        lappend gates [list $island $inst]
    }
}
if {![llength $gates]} {
    error "no spare clock gate found"
}
set gates [lsort -index 0 $gates]

# Registers of the pixel clock, spares aside
set registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend registers $inst
    }
}

# Taps: ungated nets with a free load, their free loads counted down as
# taken. The SRAM clock nets are left out, because their lead on the
# registers is set by the tree stage and a load more would shift it.
proc clocks_macro {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            return 1
        }
    }
    return 0
}

set free [dict create]
foreach net [ungated_nets $clock_root_clock] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [load_count $net] < $max_fanout && ![clocks_macro $net]} {
        dict set free [$net getName] [expr {$max_fanout - [load_count $net]}]
    }
}

# ------------------------------------------------------------------------------
# Trial connections
# ------------------------------------------------------------------------------
set trials {}
foreach entry $gates {
    lassign $entry island gate
    lassign [centre_of $gate] gx gy
    set best {}
    dict for {name slots} $free {
        if {$slots < 1} {
            continue
        }
        set net [$block findNet $name]
        lassign [centre_of [[net_driver $net] getInst]] x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    lassign $best distance tap
    dict incr free [$tap getName] -1

    # A fix drives the gate's enable, so its tie comes off; tied low, the gate
    # would pass no clock at all.
    set flop  [$block findInst "${island}_flop0"]
    set gated [odb::dbNet_create $block "${island}_trial_gclk"]
    [$gate findITerm GATE] disconnect
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $tap
    [$gate findITerm GCLK] connect $gated
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $gated
    lappend trials [list $island $gate $flop $tap $distance]
}

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
set arrival [dict create]
foreach register $registers {
    set pin [pin_name [$register findITerm CLK]]
    if {[catch {clock_arrival $pin slow} value]} {
        continue
    }
    dict set arrival [$register getName] [list $value {*}[centre_of $register]]
}

set report [open $out_dir/spare_clocks.rpt w]
set header [format "%-9s %-28s %8s %6s %9s %9s %9s %6s" island tap um loads tap_ns spare_ns near_ns skew]
puts $report "Spare clock taps at the slow corner (placement parasitics)"
puts $report $header
puts $header
set skews {}
foreach trial $trials {
    lassign $trial island gate flop tap distance
    lassign [centre_of $gate] gx gy
    set near {}
    dict for {name entry} $arrival {
        lassign $entry value x y
        if {abs($x - $gx) + abs($y - $gy) <= $reach} {
            lappend near $value
        }
    }
    set sink {}
    foreach iterm [$tap getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getInst] ne $gate} {
            set sink [pin_name $iterm]
            break
        }
    }
    set tap_arrival   [clock_arrival $sink slow]
    set spare_arrival [clock_arrival [pin_name [$flop findITerm CLK]] slow]
    # An island in an empty corner of the band has no register within reach.
    if {[llength $near]} {
        set near_arrival [format %9.3f [mean $near]]
        set skew [format %6.3f [expr {$spare_arrival - [mean $near]}]]
        lappend skews $skew
    } else {
        set near_arrival [format %9s -]
        set skew [format %6s -]
    }
    set line [format "%-9s %-28s %8.1f %6d %9.3f %9.3f %s %s" $island [$tap getName] \
        [expr {$distance / double($dbu)}] [expr {[load_count $tap] - 1}] $tap_arrival $spare_arrival \
        $near_arrival $skew]
    puts $report $line
    puts $line
}
set summary [format "spare clocks: %d islands, skew of a gated spare flip-flop to the registers within reach from %.3f to %.3f ns" \
    [llength $trials] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
puts $report $summary
puts $summary
close $report

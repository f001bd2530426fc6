# ==============================================================================
# spares_place.tcl: spare islands on the placed layout, before the clock tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 5_placed

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The plan sets spare_prefix, spare_flop_pins and spare_islands, and from
# release 4.0 on spare_gate_clock_reach.
source $::env(SPARES_PLAN)
set prefix $spare_prefix
if {![info exists spare_gate_clock_reach]} {
    set spare_gate_clock_reach 0
}

set report [open $out_dir/spares.rpt w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [expr {[$iterm getIoType] eq "INPUT"}]
    }
    return $count
}

foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} {
        error "[$inst getName] exists in the placed layout"
    }
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------
# FIRM is DEF's FIXED: legalisation here and in the later stages moves no
# spare.
set added {}
set flops {}
set logic {}
foreach island $spare_islands {
    foreach cell [dict get $island cells] {
        set name   [dict get $cell name]
        set master [$db findMaster [dict get $cell master]]
        if {$master eq "NULL"} {
            error "no master [dict get $cell master]"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [dict get {N R0 FS MX S R180 FN MY} [dict get $cell orient]]
        $inst setLocation [dict get $cell x] [dict get $cell y]
        $inst setPlacementStatus FIRM
        if {[dict get $cell kind] eq "flop"} {
            lappend flops $inst
        } else {
            lappend logic $inst
        }
        lappend added [list $inst [dict get $island name] [dict get $cell kind]]
    }
}

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------
set tie_nets 0
set tied_inputs 0
foreach island $spare_islands {
    foreach tie [dict get $island ties] {
        # A tie cell with nothing to hold stays a spare with its output open,
        # since a net without a load has no parasitics to hand off.
        if {![llength [dict get $tie loads]]} {
            continue
        }
        set driver [$block findInst [dict get $tie cell]]
        set net    [odb::dbNet_create $block [dict get $tie net]]
        if {$driver eq "NULL" || $net eq "NULL"} {
            error "tie [dict get $tie cell] or net [dict get $tie net] cannot be made"
        }
        if {[llength [dict get $tie loads]] > $max_fanout} {
            error "[dict get $tie net] has more than $max_fanout loads"
        }
        [$driver findITerm [dict get $tie pin]] connect $net
        foreach load [dict get $tie loads] {
            lassign $load load_name pin
            set iterm [[$block findInst $load_name] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                error "$load_name/$pin is tied twice"
            }
            $iterm connect $net
            incr tied_inputs
        }
        lappend logic $net
        incr tie_nets
    }
}

# ------------------------------------------------------------------------------
# Pixel-clock registers
# ------------------------------------------------------------------------------
# Registers clocked by the rising pixel clock, straight or through clock
# gates, are the candidates for the spares' scan links and scan enables.
set clock_net [[$block findBTerm $clock_root_clock] getNet]

proc pixel_rising {net} {
    global clock_net
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq $clock_net} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_*gcp_* $master]} {
            set net [[[$driver getInst] findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return 0
        }
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc sync_stage {inst} {
    global scan_sync_stages
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $scan_sync_stages {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set registers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match "${prefix}*" [$inst getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [pixel_rising $clock]} {
        lappend registers $inst
    }
}
note "pixel-clock registers on the rising edge: [llength $registers]"

# ------------------------------------------------------------------------------
# Spare flip-flops: clock, scan enable and scan chain
# ------------------------------------------------------------------------------
# Each spare flip-flop takes the pixel clock net, so that the tree reaches
# it, and the scan enable of the nearest register whose enable net has a
# free load. It goes into the pixel chain link whose detour through it is
# shortest, between two rising-edge registers, and never after a
# synchroniser's first stage. Its data input stays tied low and its reset
# tied high, so it shifts and captures like every register of the chain.
set links {}
foreach inst $registers {
    set scan_net [[$inst findITerm SCD] getNet]
    if {$scan_net eq "NULL"} {
        continue
    }
    set driver NULL
    foreach iterm [$scan_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [sync_stage $driver]} {
        continue
    }
    lappend links [list $inst $driver [centre $inst] [centre $driver]]
}

# Spare flip-flops whose plan gives no pin the clock role stay unclocked,
# every input tied low in their island, off the tree and the chains.
set flops_clocked [expr {"clock" in [dict values $spare_flop_pins]}]
if {!$flops_clocked} {
    set logic [concat $logic $flops]
    set flops {}
}

set taken [dict create]
set spare_links 0
foreach flop $flops {
    set name [$flop getName]
    set here [centre $flop]
    [$flop findITerm CLK] connect $clock_net

    set best {}
    foreach inst $registers {
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [input_count $enable] >= $max_fanout} {
            continue
        }
        set d [distance $here [centre $inst]]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $enable]
        }
    }
    if {$best eq ""} {
        error "$name: no scan-enable net with a free load"
    }
    [$flop findITerm SCE] connect [lindex $best 1]

    set best {}
    foreach link $links {
        lassign $link next previous next_at previous_at
        if {[dict exists $taken [$next getName]]} {
            continue
        }
        set detour [expr {[distance $previous_at $here] + [distance $here $next_at] - [distance $previous_at $next_at]}]
        if {$best eq "" || $detour < [lindex $best 0]} {
            set best [list $detour $next $previous]
        }
    }
    if {$best eq ""} {
        error "$name: no scan link left"
    }
    lassign $best detour next previous
    dict set taken [$next getName] 1
    set scan_in [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$flop findITerm SCD] connect $scan_in
    set scan_out [odb::dbNet_create $block "${name}_scan"]
    [$flop findITerm Q] connect $scan_out
    [$next findITerm SCD] connect $scan_out
    incr spare_links
    note [format "chain link: %s -> %s -> %s, %.1f um more wire" [$previous getName] $name [$next getName] \
        [expr {$detour / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Spare clock gates on the tree
# ------------------------------------------------------------------------------
# A fix clocks its spare flip-flops from a leaf net of the ungated tree near
# its island. The leaves reach the ungated sinks of the pixel clock, its
# clock gates and the registers on the clock net itself, so an island with
# none of them within spare_gate_clock_reach (um, from the plan's
# configuration) of its clock gate gets that gate's clock pin
# on the pixel clock net: the tree then brings a leaf to it, and its enable
# stays tied low, so that its output stays low. The tie net loses that load,
# and goes with it if it has no other.
set gated_islands {}
if {$spare_gate_clock_reach > 0} {
    set sinks {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "BLOCK" || [string match "${prefix}*" [$inst getName]]} {
            continue
        }
        lappend sinks [centre $inst]
    }
    if {![llength $sinks]} {
        error "no ungated sink on $clock_root_clock"
    }
    set reach [expr {$spare_gate_clock_reach * $dbu}]
    foreach island $spare_islands {
        set gate NULL
        foreach cell [dict get $island cells] {
            if {[dict get $cell kind] eq "icg"} {
                set gate [$block findInst [dict get $cell name]]
            }
        }
        if {$gate eq "NULL"} {
            error "[dict get $island name] has no clock gate"
        }
        set here [centre $gate]
        set nearest {}
        foreach sink $sinks {
            set d [distance $here $sink]
            if {$nearest eq "" || $d < $nearest} {
                set nearest $d
            }
        }
        if {$nearest <= $reach} {
            continue
        }
        set pin [$gate findITerm CLK]
        set tie_net [$pin getNet]
        $pin disconnect
        $pin connect $clock_net
        if {$tie_net ne "NULL" && [input_count $tie_net] == 0} {
            set logic [lsearch -all -inline -not -exact $logic $tie_net]
            odb::dbNet_destroy $tie_net
        }
        lappend gated_islands [dict get $island name]
        note [format "spare clock gate: %s on %s, nearest ungated sink %.1f um away" \
            [$gate getName] $clock_root_clock [expr {$nearest / double($dbu)}]]
    }
    note "spare clock gates on the tree: [llength $gated_islands] islands ([join $gated_islands { }])"
}

# ------------------------------------------------------------------------------
# Protection against repair
# ------------------------------------------------------------------------------
# Logic spares, tie cells and tie nets are dont_touch, so that repair neither
# removes, resizes nor buffers them. The flip-flops are not, because a
# dont_touch sink stops the tree builder; their FIRM place and their loaded
# output keep them.
global_connect
foreach object $logic {
    $object setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------
detailed_placement
check_placement

# No spare moved, and no spare input is open.
set moved 0
set open_inputs 0
foreach island $spare_islands {
    foreach cell [dict get $island cells] {
        set inst [$block findInst [dict get $cell name]]
        if {[lindex [$inst getLocation] 0] != [dict get $cell x] || [lindex [$inst getLocation] 1] != [dict get $cell y]} {
            incr moved
            note "moved: [dict get $cell name]"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}
                    && [$iterm getNet] eq "NULL"} {
                incr open_inputs
                note "open input: [dict get $cell name]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$moved || $open_inputs} {
    error "$moved spares moved, $open_inputs spare inputs open"
}

# ------------------------------------------------------------------------------
# Reports and views
# ------------------------------------------------------------------------------
set listing [open $out_dir/spare_cells.txt w]
foreach entry [lsort -index 1 $added] {
    lassign $entry inst island kind
    puts $listing "added [$inst getName] [[$inst getMaster] getName] $island $kind"
}
close $listing

note [format "spares: %d islands, %d cells added, %d tie nets, %d inputs tied, %d flip-flops on %s and in a chain" \
    [llength $spare_islands] [llength $added] $tie_nets $tied_inputs $spare_links $clock_root_clock]
if {!$flops_clocked} {
    note "spare flip-flops held unclocked and off the chains"
}
close $report

estimate_parasitics -placement
set group_stage 5_spares
source [file join [file dirname [info script]] report_groups.tcl]
report_design_area

save_stage 5_spares

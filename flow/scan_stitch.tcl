# ==============================================================================
# scan_stitch.tcl: first placement and scan chains by location
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_pdn

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------
global_placement -density $place_density -skip_io

# ------------------------------------------------------------------------------
# Clock of each flip-flop
# ------------------------------------------------------------------------------
# Walks from the clock pin back through buffers, inverters and clock gates to a
# port, and counts the inversions on the way.
proc clock_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*gcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    return {}
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} {
        error "no clock port found for [$inst getName]"
    }
    lappend flops $inst
    dict set clock_of $inst $source
}

# ------------------------------------------------------------------------------
# Synchroniser stages
# ------------------------------------------------------------------------------
# A synchroniser stage is stitched right ahead of the stage that it feeds, so
# that its output reaches nothing but that stage and no chain ends on it.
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

set feeds [dict create]
set fed_by [dict create]
foreach inst $flops {
    if {![sync_stage $inst]} {
        continue
    }
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        continue
    }
    foreach sink [[$q getNet] getITerms] {
        set next [$sink getInst]
        if {[[$sink getMTerm] getName] eq "D" && [dict exists $clock_of $next] && [sync_stage $next]} {
            dict set feeds $inst $next
            dict set fed_by $next $inst
        }
    }
}

proc with_stages {inst} {
    global fed_by
    if {[dict exists $fed_by $inst]} {
        return [concat [with_stages [dict get $fed_by $inst]] [list $inst]]
    }
    return [list $inst]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# Each strip is cut into an even number of columns about scan_column wide, and
# the chain snakes up and down them, so that it ends at the south edge where
# it began.
proc strip_order {insts} {
    global scan_column block
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend keyed [list $x $y [$inst getName] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -index 2 $keyed]]
    set width   [expr {[lindex $keyed end 0] - [lindex $keyed 0 0] + 1}]
    set target  [expr {$scan_column * [$block getDbUnitsPerMicron]}]
    set columns [expr {max(2, 2 * round($width / (2.0 * $target)))}]
    set per_column [expr {double([llength $keyed]) / $columns}]

    set ordered {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {round($column * $per_column)}]
        set last  [expr {round(($column + 1) * $per_column) - 1}]
        set slice [lsort -integer -index 1 [lrange $keyed $first $last]]
        if {$column % 2} {
            set slice [lreverse $slice]
        }
        foreach entry $slice {
            lappend ordered {*}[with_stages [lindex $entry 3]]
        }
    }
    return $ordered
}

set anchors [dict create pclk {} cfg_clk {} falling {}]
foreach inst $flops {
    if {[dict exists $feeds $inst]} {
        continue
    }
    lassign [dict get $clock_of $inst] port inverted
    if {$port ni {pclk cfg_clk}} {
        error "[$inst getName] is clocked from $port"
    }
    dict lappend anchors $port $inst
}

# Chains 0 to 6 take the pixel clock in strips from west to east, matched to
# their scan inputs in the same order.
set pixel_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $scan_chain_cfg} {
        set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        lappend pixel_chains [list $chain [$pin xMin]]
    }
}
set pixel_chains [lsort -integer -index 1 $pixel_chains]

set pixel_flops [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} [dict get $anchors pclk]]
set strips [llength $pixel_chains]
set chains [dict create]
for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * [llength $pixel_flops] / $strips}]
    set last  [expr {($strip + 1) * [llength $pixel_flops] / $strips - 1}]
    set chain [lindex $pixel_chains $strip 0]
    dict set chains $chain [strip_order [lrange $pixel_flops $first $last]]
}
dict set chains $scan_chain_cfg [strip_order [dict get $anchors cfg_clk]]

# Flip-flops on the falling edge go last in their chain, after every rising one.
foreach chain [dict keys $chains] {
    set rising {}
    set falling {}
    foreach inst [dict get $chains $chain] {
        if {[lindex [dict get $clock_of $inst] 1]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    dict set chains $chain [concat $rising $falling]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block $name]
    }
    return [$bterm getNet]
}

# The netlist ties the scan outputs low. A constant net that feeds nothing else
# goes with its tie cell, and one that still has loads loses the port's name.
set tied {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {[$bterm getNet] ne "NULL"} {
        lappend tied [$bterm getNet]
        $bterm disconnect
    }
}
set constants 0
foreach net [lsort -unique $tied] {
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    if {[llength [$net getITerms]] > 1} {
        $net rename "scan_constant_[incr constants]"
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set report [open $out_dir/scan_chains.txt w]
set links 0
foreach chain [lsort -integer [dict keys $chains]] {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst [dict get $chains $chain] {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_link_[incr links]"]
        }
        set previous [$q getNet]
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    set members [dict get $chains $chain]
    puts $report [format "chain %d  %-8s %5d flip-flops  first %s  last %s" $chain \
        [lindex [dict get $clock_of [lindex $members 0]] 0] [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts [read [open $out_dir/scan_chains.txt]]

save_stage 3_scan

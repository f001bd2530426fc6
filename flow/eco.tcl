# ==============================================================================
# eco.tcl: functional patch placed, clocked, stitched and routed
# ==============================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set ::clock_tree_built 1

read_db $::env(ECO_START)
read_sdc $sdc_file
source $rc_file

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Routing session
# ------------------------------------------------------------------------------
# Routes of the nets that the edits below touch are updated when the session
# closes; every other wire stays.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

set handle [open $::env(ECO_PATCH)]
set patch  [read $handle]
close $handle

set report [open $out_dir/eco.rpt w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

# ------------------------------------------------------------------------------
# Nets of the patch
# ------------------------------------------------------------------------------
# A reference names a net of the start layout ("old") or one that the patch
# makes ("new").
set touched_nets [dict create]

proc patch_net {reference} {
    global block touched_nets
    if {[dict exists $reference old]} {
        set net [$block findNet [dict get $reference old]]
        if {$net eq "NULL"} {
            error "net [dict get $reference old] of the start layout is missing"
        }
    } else {
        set net [$block findNet [dict get $reference new]]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [dict get $reference new]]
        }
    }
    dict set touched_nets [$net getName] 1
    return $net
}

proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} {
        dict set touched_nets [$net getName] 1
    }
}

proc new_cell {master_name name} {
    global block db
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "$name exists in the start layout"
    }
    return [odb::dbInst_create $block $master $name]
}

# ------------------------------------------------------------------------------
# Copied gates
# ------------------------------------------------------------------------------
set added {}
foreach cell [dict get $patch cells] {
    set inst [new_cell [dict get $cell master] [dict get $cell name]]
    dict for {pin reference} [dict get $cell pins] {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend added $inst
}

# ------------------------------------------------------------------------------
# New registers and their clock gate
# ------------------------------------------------------------------------------
# The registers come in as scan flip-flops, like every register of the start
# layout. The gate's clock comes from the tree further below.
set new_flops {}
foreach flop [dict get $patch flops] {
    set master [regsub {^sg13g2_df} [dict get $flop master] sg13g2_sdf]
    set inst   [new_cell $master [dict get $flop name]]
    dict for {pin reference} [dict get $flop pins] {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    [$inst findITerm Q] connect [patch_net [dict create new [dict get $flop q]]]
    lappend added $inst
    lappend new_flops $inst
}

set new_gates {}
foreach gate [dict get $patch gates] {
    set inst [new_cell [dict get $gate master] [dict get $gate name]]
    dict for {pin reference} [dict get $gate pins] {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend added $inst
    lappend new_gates $inst
}

# ------------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------------
foreach endpoint [dict get $patch endpoints] {
    set inst [$block findInst [dict get $endpoint inst]]
    if {$inst eq "NULL"} {
        error "register [dict get $endpoint inst] is missing"
    }
    set iterm [$inst findITerm [dict get $endpoint pin]]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net [dict get $endpoint net]]
}
note "patch: [llength [dict get $patch cells]] copied gates, [llength $new_flops] registers,\
 [llength $new_gates] clock gates, [llength [dict get $patch endpoints]] registers rewired"

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------
# A gate of the old cones goes when none of its outputs has a load left.
# Antenna diodes count as no load and go with the net that they guard.
proc real_loads {net} {
    global diode_cell
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne $diode_cell} {
            incr count
        }
    }
    return $count
}

set removed {}
set candidates [dict get $patch sweep]
set sweeping 1
while {$sweeping} {
    set sweeping 0
    set remaining {}
    foreach name $candidates {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [real_loads [$iterm getNet]]} {
                set dead 0
            }
        }
        if {!$dead} {
            lappend remaining $name
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
            }
        }
        lappend removed [list $name [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[real_loads $net] == 0 && [net_driver $net] eq "NULL"} {
                foreach iterm [$net getITerms] {
                    set diode [$iterm getInst]
                    lappend removed [list [$diode getName] [[$diode getMaster] getName]]
                    odb::dbInst_destroy $diode
                }
            }
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset touched_nets [$net getName]
                odb::dbNet_destroy $net
            } else {
                touch $net
            }
        }
        set sweeping 1
    }
    set candidates $remaining
}
note "sweep: [llength $removed] cells removed"

# ------------------------------------------------------------------------------
# Clock buffers under the new gate
# ------------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds clock nets too, so the gate drives two
# leaf buffers of eight registers each.
set leaf_master  sg13g2_buf_4
set clock_reference_registers {u_regport.read_data_held*}
set clock_buffers {}
foreach gate $new_gates {
    set gated [odb::dbNet_create $block "[regsub {\.u_gate$} [$gate getName] {}]_gclk"]
    $gated setSigType CLOCK
    [$gate findITerm GCLK] connect $gated
    set sinks [lmap flop $new_flops {expr {$flop}}]
    set groups [expr {([llength $sinks] + $max_fanout - 1) / $max_fanout}]
    for {set group 0} {$group < $groups} {incr group} {
        set buffer [new_cell $leaf_master "eco_clock_buffer_$group"]
        set leaf   [odb::dbNet_create $block "eco_clock_leaf_$group"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $leaf
        foreach flop [lrange $sinks [expr {$group * $max_fanout}] [expr {($group + 1) * $max_fanout - 1}]] {
            [$flop findITerm CLK] connect $leaf
        }
        lappend added $buffer
        lappend clock_buffers $buffer
        touch $leaf
    }
    touch $gated
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# Each new cell aims at the centre of the placed cells on its nets; cells
# joined only to new cells take their neighbours' aims, over a few passes.
set is_new [dict create]
foreach inst $added {
    dict set is_new [$inst getName] 1
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set target [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [[$neighbour getMaster] getName] eq $diode_cell} {
                    continue
                }
                if {[dict exists $is_new [$neighbour getName]]} {
                    if {[dict exists $target [$neighbour getName]]} {
                        lassign [dict get $target [$neighbour getName]] x y
                        lappend xs $x
                        lappend ys $y
                    }
                } else {
                    lassign [centre_of $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            dict set target [$inst getName] [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
        }
    }
}
# The counter's registers stay together at the centre of their aims, so that
# their leaf clock wires stay short.
set flop_aims [lmap flop $new_flops {dict get $target [$flop getName]}]
set flop_centre [list [expr {round([mean [lmap aim $flop_aims {lindex $aim 0}]])}] \
                      [expr {round([mean [lmap aim $flop_aims {lindex $aim 1}]])}]]
foreach flop $new_flops {
    dict set target [$flop getName] $flop_centre
}

# Clock buffers sit among their registers, and the gate beside them.
foreach buffer $clock_buffers {
    set leaf [[$buffer findITerm X] getNet]
    set xs {}
    set ys {}
    foreach iterm [$leaf getITerms] {
        set flop [$iterm getInst]
        if {$flop ne $buffer && [dict exists $target [$flop getName]]} {
            lassign [dict get $target [$flop getName]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    dict set target [$buffer getName] [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}
foreach gate $new_gates {
    set xs [lmap buffer $clock_buffers {lindex [dict get $target [$buffer getName]] 0}]
    set ys [lmap buffer $clock_buffers {lindex [dict get $target [$buffer getName]] 1}]
    dict set target [$gate getName] [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

# ------------------------------------------------------------------------------
# First places
# ------------------------------------------------------------------------------
# New cells stand at their aims, overlapping, until the repair below has
# sized and buffered them; only then are they put into free sites.
foreach inst $added {
    lassign [dict get $target [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clock gate onto the tree
# ------------------------------------------------------------------------------
# The new registers send their count to the held read data, so they are
# clocked at the mean arrival of those registers. The gate takes its clock
# from the ungated net of the pixel clock tree that comes nearest that, among
# the nearer nets with room for one more load, each timed in turn.
estimate_parasitics -placement
set reference_arrivals {}
foreach inst [$block getInsts] {
    if {[string match $clock_reference_registers [string map {\\ {}} [$inst getName]]]} {
        lappend reference_arrivals [clock_arrival [pin_name [$inst findITerm CLK]] slow]
    }
}
if {![llength $reference_arrivals]} {
    error "no register matches $clock_reference_registers"
}
set reference_arrival [mean $reference_arrivals]
foreach gate $new_gates {
    lassign [centre_of $gate] gate_x gate_y
    set ranked {}
    foreach net [ungated_nets $clock_root_clock] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [load_count $net] >= $max_fanout} {
            continue
        }
        lassign [centre_of [$driver getInst]] x y
        lappend ranked [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $net]
    }
    set best {}
    foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 11] {
        lassign $candidate distance tap
        [$gate findITerm CLK] connect $tap
        estimate_parasitics -placement
        set arrival [mean [lmap flop $new_flops {clock_arrival [pin_name [$flop findITerm CLK]] slow}]]
        set error   [expr {abs($arrival - $reference_arrival)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $tap $arrival $distance]
        }
        [$gate findITerm CLK] disconnect
    }
    lassign $best error tap arrival distance
    [$gate findITerm CLK] connect $tap
    touch $tap
    note [format "clock: %s on %s, %.1f um away; new registers at %.3f ns, held read data at %.3f ns" \
        [$gate getName] [$tap getName] [expr {$distance / double($dbu)}] $arrival $reference_arrival]
}

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------
# Chains as stitched: each flip-flop's scan input is on the output net of the
# one before it, or behind the buffers, inverter pairs and delay cells that
# repair put there.
proc scan_successor {net} {
    set level [list [list $net 0]]
    for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
        set next {}
        foreach entry $level {
            lassign $entry net inverted
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
                    return $inst
                }
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                    lappend next [list [[$inst findITerm X] getNet] $inverted]
                } elseif {[string match sg13g2_inv_* $master]} {
                    lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
                }
            }
        }
        set level $next
    }
    return NULL
}

proc scan_chain {index} {
    global block
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {1} {
        set next [scan_successor $net]
        if {$next eq "NULL"} {
            break
        }
        lappend members $next
        set net [[$next findITerm Q] getNet]
    }
    return $members
}

proc sync_stage {inst} {
    global scan_sync_stages
    foreach pattern $scan_sync_stages {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return 1
        }
    }
    return 0
}

# The new registers go in between the two neighbours of a pixel-clock chain
# that lie nearest them, in a snake over their rows.
set new_centre [list [mean [lmap flop $new_flops {lindex [centre_of $flop] 0}]] \
                     [mean [lmap flop $new_flops {lindex [centre_of $flop] 1}]]]
set best {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $scan_chain_cfg} {
        continue
    }
    set members [scan_chain $chain]
    for {set index 0} {$index + 1 < [llength $members]} {incr index} {
        set before [lindex $members $index]
        set after  [lindex $members [expr {$index + 1}]]
        if {[sync_stage $before] || [sync_stage $after]} {
            continue
        }
        set distance 0
        foreach inst [list $before $after] {
            lassign [centre_of $inst] x y
            set distance [expr {$distance + abs($x - [lindex $new_centre 0]) + abs($y - [lindex $new_centre 1])}]
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $chain $before $after [llength $members]]
        }
    }
}
if {$best eq ""} {
    error "no chain link found for the new registers"
}
lassign $best distance chain before after length

set ordered [lsort -command {apply {{a b} {
    lassign [centre_of $a] ax ay
    lassign [centre_of $b] bx by
    expr {$ay != $by ? $ay - $by : ($ax - $bx) * (($ay / 3780) % 2 ? -1 : 1)}
}}} $new_flops]
set previous [[$after findITerm SCD] getNet]
foreach flop $ordered {
    [$flop findITerm SCD] connect $previous
    touch $previous
    set previous [[$flop findITerm Q] getNet]
}
set scan_input [$after findITerm SCD]
touch [$scan_input getNet]
$scan_input disconnect
$scan_input connect $previous
touch $previous
note [format "scan: %d registers into chain %d between %s and %s, %d flip-flops now" \
    [llength $new_flops] $chain [$before getName] [$after getName] [expr {$length + [llength $new_flops]}]]

# ------------------------------------------------------------------------------
# Repair and placement of the patch
# ------------------------------------------------------------------------------
# The copied gates come from synthesis unbuffered and at their smallest size.
# Repair may size and buffer only them and their nets: every start cell is
# locked in place and, with every net that the patch did not touch, held by
# dont_touch. New cells then go into free sites. A second round repairs on
# those places and settles what it changed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_span   [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_span   [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}

# Each row's cells in order of x, {x0 x1 filler inst}, new cells aside
proc collect_rows {} {
    global block fill_cells is_new row_cells
    set row_cells [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] getType] eq "BLOCK"
                || [dict exists $is_new [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set filler [expr {[[$inst getMaster] getName] in $fill_cells}]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $filler $inst]
    }
}

proc sorted_row {y} {
    global row_cells
    if {![dict exists $row_cells $y]} {
        return {}
    }
    return [lsort -integer -index 0 [dict get $row_cells $y]]
}

# Free runs of a row: {x0 x1 {edges}}, edges being where holes and fillers
# start or end
proc free_runs {y} {
    global row_span
    lassign [dict get $row_span $y] row_x0 row_x1
    set runs {}
    set start $row_x0
    set edges [list $row_x0]
    foreach cell [sorted_row $y] {
        lassign $cell x0 x1 filler
        if {$filler} {
            lappend edges $x0 $x1
            continue
        }
        if {$x0 > $start} {
            lappend edges $x0
            lappend runs [list $start $x0 [lsort -integer -unique $edges]]
        }
        set start $x1
        set edges [list $x1]
    }
    if {$row_x1 > $start} {
        lappend edges $row_x1
        lappend runs [list $start $row_x1 [lsort -integer -unique $edges]]
    }
    return $runs
}

# Fillers under a span: {whole cut}
proc fillers_under {y x0 x1} {
    set whole 0
    set cut 0
    foreach cell [sorted_row $y] {
        lassign $cell cx0 cx1 filler
        if {!$filler || $cx1 <= $x0 || $cx0 >= $x1} {
            continue
        }
        if {$cx0 < $x0 || $cx1 > $x1} {
            incr cut
        } else {
            incr whole
        }
    }
    return [list $whole $cut]
}

proc place_in_free_sites {insts} {
    global row_cells row_span row_orient site_width target
    collect_rows
    set order [lsort -integer -decreasing -index 0 [lmap inst $insts {
        list [[$inst getMaster] getWidth] $inst
    }]]
    set fillers_removed 0
    foreach entry $order {
        lassign $entry width inst
        set height [[$inst getMaster] getHeight]
        lassign [dict get $target [$inst getName]] aim_x aim_y
        set nearest_rows [lsort -integer -index 0 [lmap y [dict keys $row_span] {
            list [expr {abs($y + $height / 2 - $aim_y)}] $y
        }]]
        set best {}
        foreach row_entry $nearest_rows {
            lassign $row_entry dy y
            if {$best ne "" && $dy > [lindex $best 0]} {
                break
            }
            foreach run [free_runs $y] {
                lassign $run x0 x1 edges
                if {$x1 - $x0 < $width} {
                    continue
                }
                foreach edge $edges {
                    foreach start [list $edge [expr {$edge - $width}]] {
                        if {$start < $x0 || $start + $width > $x1} {
                            continue
                        }
                        lassign [fillers_under $y $start [expr {$start + $width}]] whole cut
                        set cost [expr {$dy + abs($start + $width / 2 - $aim_x) \
                            + $cut * 10 * $site_width + $whole * 2 * $site_width}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $y $start]
                        }
                    }
                }
            }
        }
        if {$best eq ""} {
            error "no free run for [$inst getName]"
        }
        lassign $best cost y start
        set end [expr {$start + $width}]
        set kept {}
        foreach cell [sorted_row $y] {
            lassign $cell x0 x1 filler cell_inst
            if {$filler && $x1 > $start && $x0 < $end} {
                odb::dbInst_destroy $cell_inst
                incr fillers_removed
                continue
            }
            lappend kept $cell
        }
        lappend kept [list $start $end 0 $inst]
        dict set row_cells $y $kept
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $start $y
        $inst setPlacementStatus PLACED
    }
    return $fillers_removed
}

set start_status [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
        if {[[$inst getMaster] getName] ni $fill_cells} {
            $inst setDoNotTouch 1
        }
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}
set_max_fanout $max_fanout [current_design]

# Sign-off times with 5% on-chip variation, so repair sees the same derates.
# The margin covers the extraction corner and the routes still to come.
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set eco_setup_margin 0.15

for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin

    # Cells that repair added are new cells too, and their nets are touched.
    set added {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] && [[$inst getMaster] getName] ni $fill_cells} {
            lappend added $inst
            dict set is_new [$inst getName] 1
            dict set target [$inst getName] [centre_of $inst]
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
    }
    set fillers_removed [place_in_free_sites $added]
    note "repair round $round: [llength $added] new cells placed in free sites, $fillers_removed fillers removed"
}

foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Cells that the patch removed, and those that it added, clock tree apart
set clock_members [concat $new_gates $clock_buffers $new_flops]
set listing [open $out_dir/eco_cells.txt w]
foreach entry [lsort -index 0 $removed] {
    puts $listing "removed [string map {\\ {}} [lindex $entry 0]] [lindex $entry 1]"
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
    set kind [expr {$inst in $clock_members ? "clock_tree" : "logic"}]
    puts $listing "added [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $kind"
}
close $listing

# Gaps left by cut fillers and dead gates are filled again.
filler_placement $fill_cells
check_placement

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------
# The wires of every net whose pins changed go, and the session's close routes
# those nets again on the global grid.
set rerouted 0
dict for {name flag} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental -guide_file $out_dir/eco_route.guide \
    -congestion_report_file $out_dir/eco_route.congestion.rpt -allow_congestion
global_connect
note "routes: $rerouted nets touched"

# ------------------------------------------------------------------------------
# Timing of the patch
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
unset_timing_derate
foreach corner {slow fast} {
    foreach side {max min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
            if {$worst eq "" || [get_property $path slack] < $worst} {
                set worst [get_property $path slack]
            }
        }
        note [format "worst %s slack at the %s corner after the patch: %.3f ns" \
            [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst]
    }
}

save_stage eco_groute

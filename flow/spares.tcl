# ==============================================================================
# spares.tcl: spare-cell islands placed into filler sites and tied
# ==============================================================================
# Release 1.2 adds spare cells to the routed release 1.1 database so that a
# later fix can be made in metal and via layers alone (doc/plan.rst section
# 11). The places come from the plan that scripts/spare_plan.py wrote; this
# stage checks each place against the database, takes out only the fillers
# under it, and adds nothing else. No start cell moves, and no start net
# changes: the tie nets are the only new nets.

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

read_db $::env(SPARES_START)
read_sdc $sdc_file
source $rc_file

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The plan sets spare_prefix and spare_islands.
source $::env(SPARES_PLAN)
set prefix $spare_prefix

set report [open $out_dir/spares.rpt w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

# ------------------------------------------------------------------------------
# Routing session
# ------------------------------------------------------------------------------
# Only nets without wires are routed when the session closes: the new tie
# nets. Every wire of the start layout stays as it is.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
# Nothing of this name may exist yet, and the rows that the islands use are
# indexed once: {x0 x1 filler inst} for each placed cell.
foreach inst [$block getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} {
        error "[$inst getName] exists in the start layout"
    }
}
set used_rows [dict create]
foreach island $spare_islands {
    foreach cell [dict get $island cells] {
        dict set used_rows [dict get $cell y] 1
    }
}
set row_cells [dict create]
set start_cells 0
foreach inst [$block getInsts] {
    incr start_cells
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "NONE" || ![dict exists $used_rows [$box yMin]]} {
        continue
    }
    set filler [expr {[[$inst getMaster] getName] in $fill_cells}]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $filler $inst]
}
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------
# Each spare goes where the plan puts it. Every cell under its span must be a
# filler; those fillers go, and the gaps that they leave beside the spare are
# filled again below.
set added {}
set fillers_removed 0
foreach island $spare_islands {
    foreach cell [dict get $island cells] {
        set name   [dict get $cell name]
        set master [$db findMaster [dict get $cell master]]
        if {$master eq "NULL"} {
            error "no master [dict get $cell master]"
        }
        set x0 [dict get $cell x]
        set y  [dict get $cell y]
        set x1 [expr {$x0 + [$master getWidth]}]
        # The plan gives DEF's names for the orientation, the database its own.
        set orient [dict get {N R0 FS MX S R180 FN MY} [dict get $cell orient]]
        if {[dict get $row_orient $y] ne $orient} {
            error "$name: row $y is [dict get $row_orient $y], the plan says [dict get $cell orient]"
        }
        set kept {}
        foreach entry [dict get $row_cells $y] {
            lassign $entry cx0 cx1 filler inst
            if {$cx1 <= $x0 || $cx0 >= $x1} {
                lappend kept $entry
                continue
            }
            if {!$filler} {
                error "$name would cover [$inst getName], which is no filler"
            }
            odb::dbInst_destroy $inst
            incr fillers_removed
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x0 $y
        # FIRM is DEF's FIXED: no later placement moves a spare.
        $inst setPlacementStatus FIRM
        lappend kept [list $x0 $x1 0 $inst]
        dict set row_cells $y $kept
        lappend added [list $inst [dict get $island name] [dict get $cell kind]]
    }
}

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------
# Every spare input goes onto a tie-low net of its own island, at most
# max_fanout inputs to a tie. Outputs stay unconnected: a spare drives nothing,
# and the spare flip-flops, held in reset with their clock low, never toggle.
set tie_nets 0
set tied_inputs 0
foreach island $spare_islands {
    foreach tie [dict get $island ties] {
        set driver [$block findInst [dict get $tie cell]]
        set net    [odb::dbNet_create $block [dict get $tie net]]
        if {$driver eq "NULL" || $net eq "NULL"} {
            error "tie [dict get $tie cell] or net [dict get $tie net] cannot be made"
        }
        [$driver findITerm L_LO] connect $net
        if {[llength [dict get $tie loads]] > $max_fanout} {
            error "[dict get $tie net] has more than $max_fanout loads"
        }
        foreach load [dict get $tie loads] {
            lassign $load load_name pin
            set iterm [[$block findInst $load_name] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                error "$load_name/$pin is tied twice"
            }
            $iterm connect $net
            incr tied_inputs
        }
        incr tie_nets
    }
}

# Supplies of the new cells, and fillers in the gaps beside them
global_connect
filler_placement $fill_cells
check_placement

# No spare input is left open.
set open_inputs 0
foreach entry $added {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}
                && [$iterm getNet] eq "NULL"} {
            incr open_inputs
            note "open input: [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$open_inputs} {
    error "$open_inputs spare inputs are open"
}

set listing [open $out_dir/spare_cells.txt w]
foreach entry [lsort -index 1 $added] {
    lassign $entry inst island kind
    puts $listing "added [$inst getName] [[$inst getMaster] getName] $island $kind"
}
close $listing

note [format "spares: %d islands, %d cells added (%d start cells), %d fillers taken out, %d tie nets, %d inputs tied" \
    [llength $spare_islands] [llength $added] $start_cells $fillers_removed $tie_nets $tied_inputs]

# ------------------------------------------------------------------------------
# Routes of the tie nets
# ------------------------------------------------------------------------------
global_route -end_incremental -guide_file $out_dir/spares_route.guide \
    -congestion_report_file $out_dir/spares_route.congestion.rpt -allow_congestion
close $report

save_stage spares_groute

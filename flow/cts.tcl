# ==============================================================================
# cts.tcl: clock trees, macro clock taps and timing repair
# ==============================================================================

set timing_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]
load_stage $cts_input

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------
# The macros are clocked from taps near the root after the tree is built, so
# that they lead their read registers.
set macro_clock_net {}
foreach macro [line_macros] {
    set pin [clock_pin $macro]
    dict set macro_clock_net $macro [$pin getNet]
    $pin disconnect
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds clock nets too, leaves and root alike.
set_max_fanout $max_fanout [current_design]
if {[info exists clock_max_slew]} {
    set_max_transition $clock_max_slew -clock_path [all_clocks]
}
set cluster_options {}
if {[info exists clock_cluster_diameter]} {
    lappend cluster_options -sink_clustering_max_diameter $clock_cluster_diameter
}
clock_tree_synthesis -sink_clustering_size $max_fanout -root_buf $clock_root_cell \
    -buf_list $clock_cells {*}$cluster_options

# ------------------------------------------------------------------------------
# Root buffer
# ------------------------------------------------------------------------------
# The pixel clock enters over a macro channel. Its first buffer is placed in
# the middle of the logic band, so that the trunk branches from there.
set core        [$block getCoreArea]
set band_centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set root_net    [[$block findBTerm $clock_root_clock] getNet]
set roots       [lmap iterm [$root_net getITerms] { $iterm getInst }]
if {[llength $roots] != 1} {
    error "$clock_root_clock drives [llength $roots] cells, expected its root buffer alone"
}
set root [lindex $roots 0]
$root setLocation {*}$band_centre
$root setPlacementStatus PLACED
puts "root buffer [$root getName] ([[$root getMaster] getName]) placed at the band centre"

# ------------------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro clock taps
# ------------------------------------------------------------------------------
# Each macro gets its own buffer beside its clock pin, fed from the ungated net
# of the tree whose arrival brings the macro closest to the lead over the mean
# of its read registers. A few candidates are timed for each macro.
set tap_master [[ord::get_db] findMaster $macro_clock_cell]
set taps {}

# With macro_clock_root_cell set, a buffer of its own beside the root buffer,
# on the clock port, drives only the macro taps, so that the root net cannot
# fill to the fanout limit before every macro has an early tap. The search
# below finds its net as one of the ungated nets. The buffer and its net are
# named apart, because a SPEF node of a net named like an instance is read as
# that instance's pin and its parasitics are lost.
if {$macro_clock_root_cell ne ""} {
    set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_root_cell] macro_clock_root_buffer]
    $macro_root setLocation {*}$band_centre
    $macro_root setPlacementStatus PLACED
    [$macro_root findITerm A] connect [[$block findBTerm $clock_root_clock] getNet]
    set macro_root_net [odb::dbNet_create $block macro_clock_root]
    $macro_root_net setSigType CLOCK
    [$macro_root findITerm X] connect $macro_root_net
    estimate_parasitics -placement
}

foreach net [ungated_nets $clock_root_clock] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [load_count $net] >= $max_fanout} {
        continue
    }
    lappend taps [list $net [clock_arrival [pin_name $driver] slow] [$driver getBBox]]
}

set macro_index 0
foreach macro [line_macros] {
    set registers [lmap register [read_registers $macro] {
        clock_arrival [pin_name [clock_pin $register]] slow
    }]
    set target [expr {[mean $registers] - $macro_clock_lead}]
    set pin    [clock_pin $macro]
    set pin_x  [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    set pin_y  [[$pin getBBox] yMin]
    if {[$macro getOrient] eq "R0"} {
        set pin_y [expr {$pin_y - 10 * $dbu}]
    } else {
        set pin_y [expr {[[$pin getBBox] yMax] + 10 * $dbu}]
    }

    set buffer_name "macro_clock_buffer_$macro_index"
    set net_name    "macro_clock_$macro_index"
    set buffer [odb::dbInst_create $block $tap_master $buffer_name]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $pin connect $net
    incr macro_index

    # Order the taps by the arrival that a buffer and its wire would give,
    # counting about 0.15 ns for both.
    # A tap that earlier macros filled to the fanout limit is passed over.
    set ranked [lsort -real -index 0 [lmap tap $taps {
        lassign $tap tap_net arrival box
        if {[load_count $tap_net] >= $max_fanout} {
            continue
        }
        set distance [expr {(abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)) / double($dbu)}]
        list [expr {abs($arrival + 0.15 + 0.0002 * $distance - $target)}] $tap_net
    }]]
    set best {}
    foreach candidate [lrange $ranked 0 5] {
        set tap_net [lindex $candidate 1]
        [$buffer findITerm A] connect $tap_net
        estimate_parasitics -placement
        set arrival [clock_arrival [pin_name $pin] slow]
        set error   [expr {abs($arrival - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $tap_net $arrival]
        }
        [$buffer findITerm A] disconnect
    }
    lassign $best error tap_net arrival
    [$buffer findITerm A] connect $tap_net
    puts [format "macro %s: tap %s, arrival %.3f ns, lead %.3f ns" [$macro getName] \
        [$tap_net getName] $arrival [expr {[mean $registers] - $arrival}]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

detailed_placement
optimize_mirroring
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set clock_stage 6_cts
source [file join [file dirname [info script]] report_clocks.tcl]
set group_stage 6_cts
source [file join [file dirname [info script]] report_groups.tcl]
report_design_area

save_stage 6_cts

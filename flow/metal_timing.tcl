# ==============================================================================
# metal_timing.tcl: timing of the FRAME_LONG fix on sign-off's parasitics
# ==============================================================================
# One corner a session, as sign-off times it: the layout and parasitics that
# the sign-off run wrote, the functional constraints with scan enable free, so
# that the scan link is timed too.

set corner    $::env(METAL_CORNER)
set run_dir   $::env(METAL_SIGNOFF)
set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro     RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $corner]

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$macro_corner.lib
read_db $run_dir/layout/final.odb
read_spef $run_dir/parasitics/$corner.spef
set ::env(SPR_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc constraints/spr_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [open $::env(METAL_PLAN_JSON)]
set used  [regexp -all -inline {"cell": "(spare_[0-9]+_[a-z]+[0-9]+)"} [read $plan]]
close $plan

proc arrival {pin} {
    set ::arrival_pin $pin
    sta::with_output_to_variable ::arrival_text {
        report_arrival -digits 4 $::arrival_pin
    }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $::arrival_text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Clock arrival of the new register
# ------------------------------------------------------------------------------
set register {}
foreach {match cell} $used {
    if {[string match *_flop* $cell]} {
        set register [$block findInst $cell]
    }
}
if {$register eq ""} {
    error "the plan uses no spare flip-flop"
}
lassign [centre_of $register] rx ry
set near {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [centre_of $inst] x y
    if {abs($x - $rx) + abs($y - $ry) > 200 * $dbu} {
        continue
    }
    if {![catch {arrival [$inst getName]/CLK} value]} {
        lappend near $value
    }
}
set own [arrival [$register getName]/CLK]
set mean [expr {[tcl::mathop::+ {*}$near] / double([llength $near])}]
puts [format "metal clock %s: %s at %.3f ns, %d registers within 200 um at %.3f ns (%.3f to %.3f), skew %+.3f ns" \
    $corner [$register getName] $own [llength $near] $mean [tcl::mathfunc::min {*}$near] \
    [tcl::mathfunc::max {*}$near] [expr {$own - $mean}]]

# ------------------------------------------------------------------------------
# Paths through the fix
# ------------------------------------------------------------------------------
# Worst path through any pin of a used spare, by end point
foreach side {max min} {
    set worst {}
    foreach cell [lmap {match cell} $used {set cell}] {
        set paths [find_timing_paths -through [get_pins $cell/*] -path_delay $side -group_path_count 100 -endpoint_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            set end [get_full_name [get_property $path endpoint]]
            set start [get_full_name [get_property $path startpoint]]
            if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
                dict set worst $end [list $slack $start]
            }
        }
    }
    set rows {}
    dict for {end entry} $worst {
        lappend rows [list [lindex $entry 0] [lindex $entry 1] $end]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 7] {
        lassign $row slack start end
        puts [format "metal %s %s: %7.3f ns  %s -> %s" [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack $start $end]
    }
}

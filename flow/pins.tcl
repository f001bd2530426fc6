# ==============================================================================
# pins.tcl: ports by edge
# ==============================================================================

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# ------------------------------------------------------------------------------
# Edge stretches
# ------------------------------------------------------------------------------
set band_low   [um [expr {[$core yMin] + $macro_height}]]
set band_high  [um [expr {[$core yMax] - $macro_height}]]
set west_end   [list [um [$core xMin]] [um [expr {$row_x - $halo}]]]
set east_end   [list [um [expr {$row_x + $row_span + $halo}]] [um [$core xMax]]]
set channels   {}
foreach column {1 2} {
    set left [expr {$row_x + $column * $macro_width + ($column - 1) * $channel}]
    lappend channels [list [um $left] [um [expr {$left + $channel}]]]
}

# The clocks enter over the channel nearest the core centre. With centred rows
# both channels are equally near, and the west one is taken because the input
# clock gate sits at the west edge.
set centre [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set clock_channel [lindex $channels 0]
foreach stretch $channels {
    set middle [expr {([lindex $stretch 0] + [lindex $stretch 1]) / 2}]
    set best   [expr {([lindex $clock_channel 0] + [lindex $clock_channel 1]) / 2}]
    if {abs($middle - $centre) < abs($best - $centre) - 1.0} {
        set clock_channel $stretch
    }
}

# ------------------------------------------------------------------------------
# Pixel stream
# ------------------------------------------------------------------------------
set_io_pin_constraint -pin_names [ports_like {in_*}] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [ports_like {out_*}] -region right:$band_low-$band_high

# ------------------------------------------------------------------------------
# Clocks, resets and register port
# ------------------------------------------------------------------------------
set_io_pin_constraint -pin_names $clock_pins -region top:[join $clock_channel -]
set_io_pin_constraint -pin_names [ports_like {reg_*}] -region top:[join $west_end -]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The south edge is open only at the row ends and in the channels. Each of
# these takes two chains, the controls and chain 7 going west.
set_io_pin_constraint -region bottom:[join $west_end -] -pin_names \
    [ports_like {scan_en scan_mode scan_in?7? scan_out?7? scan_in?0? scan_out?0? scan_in?1? scan_out?1?}]
set_io_pin_constraint -region bottom:[join [lindex $channels 0] -] -pin_names \
    [ports_like {scan_in?2? scan_out?2? scan_in?3? scan_out?3?}]
set_io_pin_constraint -region bottom:[join [lindex $channels 1] -] -pin_names \
    [ports_like {scan_in?4? scan_out?4? scan_in?5? scan_out?5?}]
set_io_pin_constraint -region bottom:[join $east_end -] -pin_names \
    [ports_like {scan_in?6? scan_out?6?}]

# A speed grade is a drop-in for the 115 MHz part, so it takes that part's
# pin places from a table instead of placing its own.
if {$pin_table ne ""} {
    source $pin_table
} else {
    place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 2.0
}

# ==============================================================================
# pins_rule.tcl: release 2.0 pins moved onto a smaller outline
# ==============================================================================

# Sourced by pins.tcl in place of a pin table. Every signal pin keeps its edge
# and its order along the edge. North and south pins keep their offset from
# the nearer end of their segment (west column, channel or east column), so
# that none lands over a macro or a halo. West and east pins scale with the
# die height, rounded half up to the 0.42 um track grid.

proc rule_segments {core_x core_width} {
    global dbu macro_width channel halo grid
    set span  [expr {3 * $macro_width + 2 * $channel}]
    set row_x [expr {$core_x + (($core_width - $span) / 2 / $grid) * $grid}]
    return [list \
        [list $core_x [expr {$row_x - $halo}]] \
        [list [expr {$row_x + $macro_width}] [expr {$row_x + $macro_width + $channel}]] \
        [list [expr {$row_x + 2 * $macro_width + $channel}] [expr {$row_x + 2 * $macro_width + 2 * $channel}]] \
        [list [expr {$row_x + $span + $halo}] [expr {$core_x + $core_width}]]]
}

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ------------------------------------------------------------------------------
# Reference and new outline
# ------------------------------------------------------------------------------
set die [$block getDieArea]
set die_width   [$die dx]
set die_height  [$die dy]
set core_x      [$core xMin]
set core_width  [$core dx]

set reference_core_width  [to_dbu [lindex $pin_reference_core 0]]
set reference_core_height [to_dbu [lindex $pin_reference_core 1]]
set reference_die_width   [expr {$reference_core_width + 2 * [to_dbu $core_margin_x]}]
set reference_die_height  [expr {$reference_core_height + 2 * [to_dbu $core_margin_y]}]

set reference_segments [rule_segments $core_x $reference_core_width]
set segments           [rule_segments $core_x $core_width]
set track              [to_dbu 0.42]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set placed 0
set table [open $pin_rule_table]
foreach line [split [read $table] \n] {
    if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
            $line -> name layer x y width height]} {
        if {[regexp {^place_pin} $line]} {
            error "pin rule: cannot read '$line'"
        }
        continue
    }
    set x [to_dbu $x]
    set y [to_dbu $y]

    if {$y > $reference_die_height - [to_dbu 1.0] || $y < [to_dbu 1.0]} {
        set found ""
        foreach old $reference_segments new $segments {
            if {$x >= [lindex $old 0] && $x <= [lindex $old 1]} {
                set found [list $old $new]
                break
            }
        }
        if {$found eq ""} {
            error "pin rule: $name at [expr {$x / double($dbu)}] um lies in no segment"
        }
        lassign $found old new
        if {$x - [lindex $old 0] <= [lindex $old 1] - $x} {
            set new_x [expr {[lindex $new 0] + $x - [lindex $old 0]}]
        } else {
            set new_x [expr {[lindex $new 1] - ([lindex $old 1] - $x)}]
        }
        set new_y [expr {$y < [to_dbu 1.0] ? $y : $die_height - ($reference_die_height - $y)}]
    } elseif {$x < [to_dbu 1.0] || $x > $reference_die_width - [to_dbu 1.0]} {
        set tracks [expr {(2 * $y * $die_height + $track * $reference_die_height) / (2 * $track * $reference_die_height)}]
        set new_y  [expr {$tracks * $track}]
        set new_x  [expr {$x < [to_dbu 1.0] ? $x : $die_width - ($reference_die_width - $x)}]
    } else {
        error "pin rule: $name lies on no edge"
    }

    place_pin -pin_name $name -layer $layer \
        -location [list [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]] \
        -pin_size [list $width $height]
    incr placed
}
close $table

set signals 0
foreach bterm [$block getBTerms] {
    incr signals [expr {[$bterm getSigType] ni {POWER GROUND}}]
}
if {$placed != $signals} {
    error "pin rule: $placed pins placed, $signals signal ports"
}
puts "pin rule: $placed pins placed from $pin_rule_table"

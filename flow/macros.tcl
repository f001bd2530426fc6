# ==============================================================================
# macros.tcl: line-buffer macro rows and halos
# ==============================================================================

set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Find macros
# ------------------------------------------------------------------------------
set north_row {}
set south_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $macro_north $name]} {
        lappend north_row $inst
    } elseif {[string match $macro_south $name]} {
        lappend south_row $inst
    } else {
        error "macro $name matches neither row pattern"
    }
}
if {[llength $north_row] != 3 || [llength $south_row] != 3} {
    error "expected three macros a row, found [llength $north_row] north and [llength $south_row] south"
}
set north_row [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $north_row]
set south_row [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $south_row]

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
# Both rows are centred east-west and flush with the core edge. North macros
# keep R0 and south macros are mirrored (MX), so every pin edge faces the band.
set macro_width  [[[lindex $north_row 0] getMaster] getWidth]
set macro_height [[[lindex $north_row 0] getMaster] getHeight]
set channel      [expr {round($macro_channel * $dbu)}]
set row_span     [expr {3 * $macro_width + 2 * $channel}]
set grid         [expr {round($site_width * $dbu)}]
set row_x        [expr {[$core xMin] + (([$core dx] - $row_span) / 2 / $grid) * $grid}]

set band_height [expr {([$core dy] - 2 * $macro_height) / double($dbu)}]
if {$band_height < $logic_band_min} {
    error [format "logic band of %.1f um is below %.1f um" $band_height $logic_band_min]
}

# The band with the columns west and east of both rows: the core less the two
# macro rows with their channels
if {$logic_band_min_area ne ""} {
    set band_area [expr {([$core dx] * double([$core dy]) - 2.0 * $row_span * $macro_height) / ($dbu * $dbu)}]
    puts [format "logic band and columns: %.0f um2, at least %.0f um2" $band_area $logic_band_min_area]
    if {$band_area < $logic_band_min_area} {
        error [format "logic band and columns of %.0f um2 are below %.0f um2" $band_area $logic_band_min_area]
    }
}

set column 0
foreach north $north_row south $south_row {
    set x [expr {$row_x + $column * ($macro_width + $channel)}]
    $north setOrient R0
    $north setLocation $x [expr {[$core yMax] - $macro_height}]
    $north setPlacementStatus FIRM
    $south setOrient MX
    $south setLocation $x [$core yMin]
    $south setPlacementStatus FIRM
    incr column
}

puts [format "macro rows: span %.2f um from x %.2f um, logic band %.2f um" \
    [expr {$row_span / double($dbu)}] [expr {$row_x / double($dbu)}] $band_height]

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------
# Rows are cut only east and west of each macro. The pin edge keeps its rows
# for the read registers, and the far edge is the core boundary.
cut_rows -halo_width_x $macro_halo -halo_width_y 0

# The macros' N-well runs 0.8 um inside their pin edge. A row whose own N-well
# side faces that edge would leave under the 1.8 um of P-well that rule NW.b1
# asks between wells of different nets, so that row is given up over the macro.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $north_row $south_row] {
    set box    [$inst getBBox]
    set left   [expr {[$box xMin] - $halo}]
    set right  [expr {[$box xMax] + $halo}]
    set facing [expr {[$inst getOrient] eq "R0" ? "R0" : "MX"}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set beside [expr {[$inst getOrient] eq "R0"
            ? [$row_box yMax] <= [$box yMin] && [$box yMin] - [$row_box yMax] < [$row_box dy]
            : [$row_box yMin] >= [$box yMax] && [$row_box yMin] - [$box yMax] < [$row_box dy]}]
        if {!$beside || [$row getOrient] ne $facing
                || [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
            continue
        }
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set step   [$row getSpacing]
        set y      [$row_box yMin]
        set start  [$row_box xMin]
        set end    [$row_box xMax]
        odb::dbRow_destroy $row
        set before [expr {($left - $start) / $step}]
        if {$before > 0} {
            odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $before $step
        }
        set after_start [expr {$start + int(ceil(($right - $start) / double($step))) * $step}]
        set after [expr {($end - $after_start) / $step}]
        if {$after > 0} {
            odb::dbRow_create $block ${name}_east $site $after_start $y $orient HORIZONTAL $after $step
        }
        puts [format "row %s given up from %.2f to %.2f um beside %s" $name \
            [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] [$inst getName]]
    }
}

foreach inst [concat $north_row $south_row] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]
}

# ==============================================================================
# global_place.tcl: timing-driven global placement and stage checks
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set_max_fanout $max_fanout [current_design]
set resize_options {}
if {[info exists place_keep_resize]} {
    lappend resize_options -keep_resize_below_overflow $place_keep_resize
}
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place {*}$resize_options

# ------------------------------------------------------------------------------
# Placement guides
# ------------------------------------------------------------------------------
# A guide moves the registers that its patterns name into the band between the
# two macro rows, at the nearest point to where they were placed, and holds
# them there while the rest is placed again around them. Their logic is
# unnamed after flat synthesis and follows them by its nets. A region would
# fence every other cell out of the band.
if {[info exists place_guides]} {
    set band_x0 {}
    set band_x1 {}
    set band_y0 {}
    set band_y1 {}
    set core_mid [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        lappend band_x0 [$box xMin]
        lappend band_x1 [$box xMax]
        if {[$box yMax] < $core_mid} {
            lappend band_y0 [$box yMax]
        } else {
            lappend band_y1 [$box yMin]
        }
    }
    set margin [expr {round($guide_margin_um * $dbu)}]
    set x0 [expr {[tcl::mathfunc::min {*}$band_x0] + $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}$band_x1] - $margin}]
    set y0 [expr {[tcl::mathfunc::max {*}$band_y0] + $margin}]
    set y1 [expr {[tcl::mathfunc::min {*}$band_y1] - $margin}]

    set held {}
    foreach {guide_name patterns} $place_guides {
        set members 0
        set moved   0
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {![string match $pattern [$inst getName]]} {
                    continue
                }
                lassign [$inst getLocation] x y
                set new_x [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
                set new_y [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
                if {$new_x != $x || $new_y != $y} {
                    $inst setLocation $new_x $new_y
                    incr moved
                }
                $inst setPlacementStatus FIRM
                lappend held $inst
                incr members
                break
            }
        }
        if {$members == 0} {
            error "guide $guide_name names no register"
        }
        puts "guide $guide_name: $members registers, $moved moved into the band"
    }

    global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place {*}$resize_options
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
global_connect

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The macros' BIST port is tied off with its clock, so its pins are listed as
# endpoints of a constant clock. Only pins fed by something other than a tie
# cell count.
sta::with_output_to_variable setup_report {
    check_setup -unconstrained_endpoints -no_clock -verbose
}
set open_ends 0
foreach line [split $setup_report \n] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
        continue
    }
    if {[regexp {^(.+)/([^/]+)$} $endpoint -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
            set tied 1
            foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"
                        && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                    set tied 0
                }
            }
            if {$tied} {
                continue
            }
        }
    }
    puts "unconstrained: $endpoint"
    incr open_ends
}
if {$open_ends || [regexp {unclocked|no clock} $setup_report]} {
    error "$open_ends unconstrained endpoints or unclocked registers"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core   [$block getCoreArea]
set boxes  {}
set errors 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro [$inst getName] leaves the core"
        incr errors
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        puts "macro [$inst getName] is off the 5 nm grid"
        incr errors
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "macro [$inst getName] is not fixed"
        incr errors
    }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
                && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            puts "macro [$inst getName] overlaps another"
            incr errors
        }
    }
    lappend boxes $box
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            incr errors
        }
    }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

if {$errors} {
    error "$errors macro or supply faults"
}

save_stage 4_gplace

# ==============================================================================
# macro_tap_fault.tcl: first macro tap moved to a late leaf
# ==============================================================================

set timing_corners slow
source flow/setup.tcl
source flow/clocks.tcl
set ::clock_tree_built 1

read_def $::env(FAULT_INPUT_DEF)
read_sdc $sdc_file
source $rc_file
estimate_parasitics -placement

set block  [ord::get_db_block]
set buffer [$block findInst macro_clock_buffer_0]
if {$buffer eq "NULL"} {
    error "no macro_clock_buffer_0 in $::env(FAULT_INPUT_DEF)"
}
set input [$buffer findITerm A]
set tap   [$input getNet]

# ------------------------------------------------------------------------------
# Latest leaf of the ungated tree
# ------------------------------------------------------------------------------
# A leaf is a buffered pixel clock net that clocks flip-flops. The latest one
# is taken by the arrival at its driver.
set latest {}
foreach net [ungated_nets $clock_root_clock] {
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    set driver [net_driver $net]
    if {$flops == 0 || $driver eq "NULL"} {
        continue
    }
    set arrival [get_property [get_pins [pin_name $driver]] arrival_max_rise]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $net]
    }
}
if {$latest eq ""} {
    error "no leaf net of $clock_root_clock with flip-flops"
}
lassign $latest arrival leaf

# ------------------------------------------------------------------------------
# Moved tap
# ------------------------------------------------------------------------------
set macro {}
foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set macro [[$iterm getInst] getName]
    }
}
if {$macro eq ""} {
    error "macro_clock_buffer_0 clocks no macro"
}

$input disconnect
$input connect $leaf
puts [format "macro_clock_buffer_0 clocks %s, moved from %s to %s (driver arrival %.3f ns, slow corner)" \
    $macro [$tap getName] [$leaf getName] $arrival]
write_def $::env(FAULT_DEF)

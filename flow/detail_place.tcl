# ==============================================================================
# detail_place.tcl: design repair, legal placement and placed views
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_gplace

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Every switching port gets its own buffer, clocks aside.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# An antenna diode beside the first gate of every input. The top level routes
# to these pins on its own metal, which this block's antenna repair never sees
# and its abstract does not describe, so the gate is protected here.
set diode_master [[ord::get_db] findMaster $diode_cell]
set input_diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set gate [$iterm getInst]
            break
        }
    }
    if {$gate eq ""} {
        continue
    }
    set diode [odb::dbInst_create $block $diode_master [regsub -all {[^A-Za-z0-9_]} "input_diode_[$bterm getName]" _]]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[$gate getLocation]
    $diode setPlacementStatus PLACED
    incr input_diodes
}
puts "input antenna diodes: $input_diodes"

set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
global_connect

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
# Near the placement's minimum density no free area is left for the placer's
# routing spread, so a dense outline anneals the legal placement for wire
# length and room for routes, at the effort that the setting gives.
if {$improve_placement > 0} {
    improve_placement -effort $improve_placement
}
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set group_stage 5_placed
source [file join [file dirname [info script]] report_groups.tcl]

# scan_en tree
set level   [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set leaves  0
set widest  0
while {[llength $level]} {
    set next {}
    foreach net $level {
        set loads [expr {[llength [$net getITerms]] - ([llength [$net getBTerms]] ? 0 : 1)}]
        set widest [expr {max($widest, $loads)}]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
                incr buffers
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            } else {
                incr leaves
            }
        }
    }
    set level $next
}
puts "scan_en tree: $buffers buffers, $leaves pins, widest fanout $widest"
report_design_area

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
save_stage 5_placed
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v

# ==============================================================================
# extract.tcl: parasitics of the final layout for the hand-off
# ==============================================================================
# The final DEF is read afresh with the technology LEF, so that every cut
# layer has the LEF's resistance, and extracted by OpenRCX with the kit's
# rules. The flow's own extraction (flow/final.tcl) runs on the database,
# whose via layers keep the tenth of that resistance that the platform's RC
# settings give them, and by the layout tool's own engine.

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(LAYOUT_GRADE)] && $::env(LAYOUT_GRADE) ne ""} {
    source $::env(LAYOUT_GRADE)
}

set out_dir  $::env(LAYOUT_DIR)
set spef     $::env(EXTRACT_SPEF)
set kit_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$macro_master.lef
read_def $out_dir/final.def

set block [ord::get_db_block]
if {[$block getName] ne $design_name} {
    error "final.def holds [$block getName], expected $design_name"
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts [format "cut layer %-8s %6.2f ohm" [$layer getName] [$layer getResistance]]
    }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef

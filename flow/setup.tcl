# ==============================================================================
# setup.tcl: libraries, settings and stage input
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# A speed grade's settings over those of the 115 MHz part (release 2.0:
# flow/settings_140.tcl), named by the grade's makefile
if {[info exists ::env(LAYOUT_GRADE)] && $::env(LAYOUT_GRADE) ne ""} {
    source $::env(LAYOUT_GRADE)
}

set out_dir  $::env(LAYOUT_DIR)
set kit_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rc_file  $platform/setRC.tcl
set sdc_file $::env(LAYOUT_SDC)

# ------------------------------------------------------------------------------
# Technology and cells
# ------------------------------------------------------------------------------
# The platform's technology LEF is the one that sign-off reads. Its via rules
# have other names than the kit's, and a DEF written with the kit's cannot be
# read there.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$macro_master.lef

# ------------------------------------------------------------------------------
# Timing corners
# ------------------------------------------------------------------------------
# Stages up to placement time the slow corner alone. From the clock tree on,
# a stage sets timing_corners to {slow fast} before this file is sourced.
set corner_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
set macro_suffix  [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]

if {![info exists timing_corners]} {
    set timing_corners slow
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$corner_option \
        $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_suffix $corner].lib
    read_liberty {*}$corner_option \
        $kit_dir/sg13g2_sram/lib/${macro_master}_[dict get $macro_suffix $corner].lib
}

# ------------------------------------------------------------------------------
# Stage input
# ------------------------------------------------------------------------------
proc load_stage {name} {
    global out_dir sdc_file rc_file
    read_db $out_dir/$name.odb
    read_sdc $sdc_file
    source $rc_file
    if {[info exists ::env(LAYOUT_STAGE_HOOK)] && $::env(LAYOUT_STAGE_HOOK) ne ""} {
        source $::env(LAYOUT_STAGE_HOOK)
    }
}

proc save_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
    write_def $out_dir/$name.def
}

# ==============================================================================
# pdn.tcl: block and macro power grid
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Metal1 and Metal5 both run east-west here, so the rails are reached only from
# the TopMetal1 straps through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
    -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# Metal5 straps cross the macros' upright Metal4 supply pins and are joined to
# the TopMetal1 straps above.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "BLOCK"} {
            lappend macro_masters [$master getName]
        }
    }
}
define_pdn_grid -name macro -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo 0 $macro_halo 0] -grid_over_boundary
add_pdn_stripe -grid macro -layer $macro_strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macro -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid macro -layers [list $macro_strap_layer $strap_layer]

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_pdn

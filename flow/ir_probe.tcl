# ==============================================================================
# ir_probe.tcl: vectorless static drop on the final layout
# ==============================================================================

# Sign-off takes its drop from the workload. Until that runs, this probe gives
# the drop at the typical corner for a uniform activity.
set timing_corners typ
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $out_dir/final.odb
read_sdc $sdc_file
read_spef $out_dir/final.spef

set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.15}]
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
report_power

# The straps are the block's supply pins, and the chip grid feeds them from
# TopMetal2 along their whole length.
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 1.2 : 0.0}]
    analyze_power_grid -net $net -source_type STRAPS \
        -voltage_file $out_dir/final.$net.voltage.csv
}

# ==============================================================================
# synth_lp.tcl: gatesyn synthesis of spr_wide release 5.0
# ==============================================================================
# gatesyn tools/synth_lp.tcl OUT SEGMENTS SDC RTL...
# SEGMENTS may be "-" for a top without that parameter.
#
# The settings of synth_wide.tcl (late derate 1.10, effort high) with the
# switching of the bench's workload run (SYNTH_ACTIVITY, a value dump whose
# spr_tb.dut holds the ports) priced at SYNTH_POWER_WEIGHT: 1% of power is
# worth that many % of area.

lassign $argv out segments sdc
set top         spr_wide
set macro       RM_IHPSG13_1P_1024x32_c2_bm_bist
set late_derate 1.10
set effort      high
set sources [lrange $argv 3 end]
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$macro.lef

# Physical-only cells, hold delay cells and spare clock gates stay out of the logic.
# Clock gates come only from the RTL, which instantiates sg13g2_slgcp_1 itself.
set_dont_use {sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold sg13g2_dlygate4sd* sg13g2_lgcp_1}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

if {$segments eq "-"} {
    read_rtl -top $top $sources
} else {
    read_rtl -top $top -parameter SEGMENTS=$segments $sources
}
read_sdc -read_dir /opt/signoff $sdc
set_timing_derate -late -cell_delay $late_derate
set_timing_derate -late -net_delay  $late_derate

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
read_activity -scope spr_tb.dut $::env(SYNTH_ACTIVITY)
synthesize -effort $effort -power $::env(SYNTH_POWER_WEIGHT) -stages $out/stages

report_results -power
report_estimate -path_count 2
stat
report_design_area

write_netlist $out/${top}_hier.v
write_netlist -flat $out/$top.v

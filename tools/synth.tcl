# ==============================================================================
# synth.tcl: gatesyn synthesis of spr at the slow corner
# ==============================================================================
# gatesyn tools/synth.tcl OUT SEGMENTS SDC RTL...
# SEGMENTS may be "-" for a top without that parameter.

lassign $argv out segments sdc
set sources [lrange $argv 3 end]
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# Physical-only cells, hold delay cells and spare clock gates stay out of the logic.
# Clock gates come only from the RTL, which instantiates sg13g2_slgcp_1 itself.
set_dont_use {sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold sg13g2_dlygate4sd* sg13g2_lgcp_1}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Registers keep their RTL names and are not merged, so that the sign-off
# comparison against the RTL pairs every flip-flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay grouped after cross-boundary optimisation, for the count by module.
set_keep_hierarchy -all -across

if {$segments eq "-"} {
    read_rtl -top spr $sources
} else {
    read_rtl -top spr -parameter SEGMENTS=$segments $sources
}
read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -stages $out/stages

report_results
report_estimate -path_count 2
stat
report_design_area

write_netlist $out/spr_hier.v
write_netlist -flat $out/spr.v

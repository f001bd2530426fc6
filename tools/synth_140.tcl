# ==============================================================================
# synth_140.tcl: gatesyn synthesis of spr for the 140 MHz grade, slow corner
# ==============================================================================
# gatesyn tools/synth_140.tcl OUT SEGMENTS SDC RTL...
# SEGMENTS may be "-" for a top without that parameter.
#
# As tools/synth.tcl, with two settings from gatesyn's manual ("The clock and
# the period", synthesize -effort) for a clock that the 1.x netlist misses:
# - gatesyn keeps no margin of its own, and a late derate 5% over that of
#   layout met a tenth more clocks in layouts for 1% of area, so synthesis
#   times the late paths at 1.10 where the SDC gives layout 1.05;
# - effort high builds at medium and high and keeps the better, and gives 4%
#   and more where layout would otherwise miss the clock.

lassign $argv out segments sdc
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
set_timing_derate -late -cell_delay $late_derate
set_timing_derate -late -net_delay  $late_derate

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -effort $effort -stages $out/stages

report_results
report_estimate -path_count 2
stat
report_design_area

write_netlist $out/spr_hier.v
write_netlist -flat $out/spr.v

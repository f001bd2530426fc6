# ==============================================================================
# handoff.tcl: abstract and timing view of one corner
# ==============================================================================

# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top level.
set timing_corners [list $::env(HANDOFF_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set handoff_dir $::env(HANDOFF_DIR)
read_db $out_dir/final.odb
read_sdc $::env(HANDOFF_SDC)
read_spef $out_dir/final.spef

write_timing_model -library_name spr_$::env(HANDOFF_CORNER) -cell_name $design_name \
    $handoff_dir/spr_$::env(HANDOFF_CORNER).lib
if {$::env(HANDOFF_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/spr.lef
}

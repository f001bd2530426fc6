# ==============================================================================
# handoff.tcl: abstract and timing view of one corner
# ==============================================================================

# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the top level.
set corner $::env(HANDOFF_CORNER)
set timing_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# The view is written from the stand-alone constraints of its corner and the
# parasitics at that corner's RC extreme, as sign-off times the block.
set handoff_dir $::env(HANDOFF_DIR)
read_db $out_dir/final.odb
read_sdc $::env(HANDOFF_SDC)
read_spef $handoff_dir/${design_name}_$corner.spef

# A view of another mode than func gets a name of its own (release 2.0:
# spr_shift_slow), so that a top can load every view without a clash.
set view_name ${design_name}_$corner
if {[info exists ::env(HANDOFF_VIEW)]} {
    set view_name $::env(HANDOFF_VIEW)
}

write_timing_model -library_name $view_name -cell_name $design_name $handoff_dir/$view_name.lib
if {$view_name eq "${design_name}_slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
}

# ==============================================================================
# spr140_spares.mk: spare islands of release 2.0
# ==============================================================================

# ------------------------------------------------------------------------------
# Spare islands before the clock tree
# ------------------------------------------------------------------------------
$(SPR140_LAYOUT)/5_spares.sha: $(SPR140_LAYOUT)/5_placed.sha FORCE
	$(call content_stamp,flow/spares_place.tcl $(SPR140_COMMON) $<,$(LAYOUT_SETTINGS))

$(SPR140_LAYOUT)/5_spares.odb: $(SPR140_LAYOUT)/5_spares.sha $(SPR140_LAYOUT)/5_placed.odb
	$(SPR140_RUN) -log $(SPR140_LAYOUT)/5_spares.log flow/spares_place.tcl

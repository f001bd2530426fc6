# ==============================================================================
# wide_handoff.mk: hand-off views of release 4.0
# ==============================================================================

WIDE_HANDOFF_DIR     := $(WIDE_DIR)/handoff
WIDE_HANDOFF_MODES   := func shift
WIDE_HANDOFF_CORNERS := slow typ fast

RELEASE_INPUTS += WIDE_HANDOFF_DIR WIDE_HANDOFF_MODES WIDE_HANDOFF_CORNERS

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Sign-off times the slow corner at 1.12 and the fast corner at 0.88 times the
# nominal extraction, and the typical corner at the nominal extraction itself.
WIDE_HANDOFF_SCALES := slow:1.12 typ:1 fast:0.88

# The hand-off parasitics are extracted again from the final DEF by OpenRCX,
# with the kit's rules and the technology LEF's cut resistances, as sign-off
# extracts the block (flow/extract.tcl). The flow's own extraction keeps the
# platform's via resistances, a tenth of the LEF's, and the layout tool's own
# engine; views written from it put scan_out[5] 0.049 ns from sign-off at the
# slow corner (run 046), against the hand-off check's 0.04 ns.
WIDE_EXTRACT_RUN      = LAYOUT_DIR=$(VIEW_LAYOUT) LAYOUT_GRADE=$(VIEW_GRADE) \
                        EXTRACT_SPEF=$(VIEW_DIR)/reports/final_rcx.spef \
                        $(EXTRACT_RUN) -no_splash -threads $(HANDOFF_THREADS)

WIDE_HANDOFF_SDC_RUN  = LAYOUT_DIR=$(VIEW_LAYOUT) LAYOUT_GRADE=$(VIEW_GRADE) HANDOFF_DIR=$(VIEW_DIR) \
                        $(STA_RUN) -no_splash -threads $(HANDOFF_THREADS)
WIDE_HANDOFF_VIEW_RUN = LAYOUT_DIR=$(VIEW_LAYOUT) LAYOUT_GRADE=$(VIEW_GRADE) LAYOUT_SDC=$(WIDE_SDC) \
                        HANDOFF_DIR=$(VIEW_DIR) $(PNR_RUN) -no_splash -threads $(HANDOFF_THREADS)

.PHONY: wide-handoff

wide-handoff: private VIEW_LAYOUT := $(WIDE_LAYOUT)
wide-handoff: private VIEW_GRADE  := $(WIDE_GRADE)
wide-handoff: private VIEW_DIR    := $(WIDE_HANDOFF_DIR)
wide-handoff: $(WIDE_LAYOUT)/final.def $(WIDE_LAYOUT)/final.gds $(WIDE_LAYOUT)/final.spef \
              flow/handoff.tcl flow/handoff_sdc.tcl flow/extract.tcl

# Every view carries the cell name spr_wide. Each timing view is written in a
# session of its own, from the stand-alone constraints of its mode and corner
# without the input driving cells, which name the slow library. A func view is
# named after its corner alone (spr_wide_slow.lib), a shift view after its
# mode and corner (spr_wide_shift_slow.lib). Release 5.0 writes its views by
# the same recipe, from its own layout and settings into its own folder
# (flow/lp_handoff.mk).
wide-handoff lp-handoff:
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/sdc $(VIEW_DIR)/reports
	$(WIDE_EXTRACT_RUN) -log $(VIEW_DIR)/reports/extract.log flow/extract.tcl
	cp $(VIEW_LAYOUT)/final.gds $(VIEW_DIR)/$(WIDE_TOP).gds
	cp $(VIEW_LAYOUT)/final.v $(VIEW_DIR)/$(WIDE_TOP).v
	cp $(VIEW_DIR)/reports/final_rcx.spef $(VIEW_DIR)/$(WIDE_TOP).spef
	[ "$$(grep -m1 '^\*DESIGN' $(VIEW_DIR)/$(WIDE_TOP).spef)" = '*DESIGN "$(WIDE_TOP)"' ]
	[ "$$(grep -m1 '^\*C_UNIT' $(VIEW_DIR)/$(WIDE_TOP).spef)" = '*C_UNIT 1 PF' ]
	set -e; for pair in $(WIDE_HANDOFF_SCALES); do \
	    sed "0,/^\*C_UNIT 1 PF\$$/s//*C_UNIT $${pair#*:} PF/" $(VIEW_DIR)/$(WIDE_TOP).spef \
	        > $(VIEW_DIR)/$(WIDE_TOP)_$${pair%%:*}.spef; \
	done
	set -e; for mode in $(WIDE_HANDOFF_MODES); do for corner in $(WIDE_HANDOFF_CORNERS); do \
	    LAYOUT_SDC=constraints/spr_wide_$$mode.sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        $(WIDE_HANDOFF_SDC_RUN) -log $(VIEW_DIR)/reports/sdc_$${mode}_$$corner.log \
	        flow/handoff_sdc.tcl; \
	    grep -q '^create_clock' $(VIEW_DIR)/sdc/$(WIDE_TOP)_$${mode}_$$corner.sdc; \
	    grep -q '^current_design $(WIDE_TOP)$$' $(VIEW_DIR)/sdc/$(WIDE_TOP)_$${mode}_$$corner.sdc; \
	done; done
	set -e; for mode in $(WIDE_HANDOFF_MODES); do for corner in $(WIDE_HANDOFF_CORNERS); do \
	    view=$(WIDE_TOP)_$$([ $$mode = func ] || echo $${mode}_)$$corner; \
	    grep -v '^set_driving_cell' $(VIEW_DIR)/sdc/$(WIDE_TOP)_$${mode}_$$corner.sdc \
	        > $(VIEW_DIR)/reports/$(WIDE_TOP)_$${mode}_$${corner}_views.sdc; \
	    HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view \
	    HANDOFF_SDC=$(VIEW_DIR)/reports/$(WIDE_TOP)_$${mode}_$${corner}_views.sdc \
	        $(WIDE_HANDOFF_VIEW_RUN) -log $(VIEW_DIR)/reports/view_$${mode}_$$corner.log \
	        flow/handoff.tcl; \
	    grep -q "^library ($$view)" $(VIEW_DIR)/$$view.lib; \
	    grep -qE 'cell \("?$(WIDE_TOP)"?\)' $(VIEW_DIR)/$$view.lib; \
	done; done
	grep -q '^MACRO $(WIDE_TOP)$$' $(VIEW_DIR)/$(WIDE_TOP).lef
	ls -l $(VIEW_DIR) $(VIEW_DIR)/sdc

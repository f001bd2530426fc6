# ==============================================================================
# spr140_handoff.mk: hand-off views and their checks, release 2.0
# ==============================================================================

SPR140_HANDOFF_DIR     := $(SPR140_DIR)/handoff
SPR140_HANDOFF_MODES   := func shift
SPR140_HANDOFF_CORNERS := slow typ fast
SPR140_SIGNOFF_RUN     ?= build/signoff/spr_140

RELEASE_INPUTS += SPR140_HANDOFF_DIR SPR140_HANDOFF_MODES SPR140_HANDOFF_CORNERS

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Sign-off times the slow corner at 1.12 and the fast corner at 0.88 times the
# nominal extraction, and the typical corner at the nominal extraction itself,
# so spr_typ.spef equals spr.spef.
SPR140_HANDOFF_SCALES := slow:1.12 typ:1 fast:0.88

SPR140_HANDOFF_SDC_RUN  = LAYOUT_DIR=$(SPR140_LAYOUT) LAYOUT_GRADE=$(SPR140_GRADE) \
                          HANDOFF_DIR=$(SPR140_HANDOFF_DIR) \
                          $(STA_RUN) -no_splash -threads $(HANDOFF_THREADS)
SPR140_HANDOFF_VIEW_RUN = LAYOUT_DIR=$(SPR140_LAYOUT) LAYOUT_GRADE=$(SPR140_GRADE) LAYOUT_SDC=$(SPR140_SDC) \
                          HANDOFF_DIR=$(SPR140_HANDOFF_DIR) \
                          $(PNR_RUN) -no_splash -threads $(HANDOFF_THREADS)

.PHONY: spr140-handoff

# Each timing view is written in a session of its own, from the stand-alone
# constraints of its mode and corner without the input driving cells, which
# name the slow library. A func view is named after its corner alone, as in
# release 1.3 (spr_slow.lib), and a shift view after its mode and corner.
spr140-handoff: $(SPR140_LAYOUT)/final.def $(SPR140_LAYOUT)/final.gds $(SPR140_LAYOUT)/final.spef \
                flow/handoff.tcl flow/handoff_sdc.tcl
	rm -rf $(SPR140_HANDOFF_DIR)
	mkdir -p $(SPR140_HANDOFF_DIR)/sdc $(SPR140_HANDOFF_DIR)/reports
	cp $(SPR140_LAYOUT)/final.gds $(SPR140_HANDOFF_DIR)/spr.gds
	cp $(SPR140_LAYOUT)/final.v $(SPR140_HANDOFF_DIR)/spr.v
	cp $(SPR140_LAYOUT)/final.spef $(SPR140_HANDOFF_DIR)/spr.spef
	[ "$$(grep -m1 '^\*C_UNIT' $(SPR140_LAYOUT)/final.spef)" = '*C_UNIT 1 PF' ]
	set -e; for pair in $(SPR140_HANDOFF_SCALES); do \
	    sed "0,/^\*C_UNIT 1 PF\$$/s//*C_UNIT $${pair#*:} PF/" $(SPR140_LAYOUT)/final.spef \
	        > $(SPR140_HANDOFF_DIR)/spr_$${pair%%:*}.spef; \
	done
	set -e; for mode in $(SPR140_HANDOFF_MODES); do for corner in $(SPR140_HANDOFF_CORNERS); do \
	    LAYOUT_SDC=constraints/spr_140_$$mode.sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        $(SPR140_HANDOFF_SDC_RUN) -log $(SPR140_HANDOFF_DIR)/reports/sdc_$${mode}_$$corner.log \
	        flow/handoff_sdc.tcl; \
	    grep -q '^create_clock' $(SPR140_HANDOFF_DIR)/sdc/spr_$${mode}_$$corner.sdc; \
	done; done
	set -e; for mode in $(SPR140_HANDOFF_MODES); do for corner in $(SPR140_HANDOFF_CORNERS); do \
	    view=spr_$$([ $$mode = func ] || echo $${mode}_)$$corner; \
	    grep -v '^set_driving_cell' $(SPR140_HANDOFF_DIR)/sdc/spr_$${mode}_$$corner.sdc \
	        > $(SPR140_HANDOFF_DIR)/reports/spr_$${mode}_$${corner}_views.sdc; \
	    HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view \
	    HANDOFF_SDC=$(SPR140_HANDOFF_DIR)/reports/spr_$${mode}_$${corner}_views.sdc \
	        $(SPR140_HANDOFF_VIEW_RUN) -log $(SPR140_HANDOFF_DIR)/reports/view_$${mode}_$$corner.log \
	        flow/handoff.tcl; \
	    grep -q "^library ($$view)" $(SPR140_HANDOFF_DIR)/$$view.lib; \
	done; done
	ls -l $(SPR140_HANDOFF_DIR) $(SPR140_HANDOFF_DIR)/sdc

# ------------------------------------------------------------------------------
# Hand-off check
# ------------------------------------------------------------------------------
# Every view against the sign-off run of the same layout: both modes at the
# three corners. The run's folder is build/signoff/spr_140 unless
# SPR140_SIGNOFF_RUN names another one of the same layout.
.PHONY: handoff-check-140

handoff-check-140:
	$(MAKE) --no-print-directory spr140-handoff
	python3 scripts/handoff_check.py --handoff $(SPR140_HANDOFF_DIR) --signoff $(SPR140_SIGNOFF_RUN) \
	    --rtl $(SPR140_SRC)/rtl/spr.sv --out $(SCRIPTS_DIR)/spr140/handoff_check \
	    --timer "$(STA_RUN) -no_splash -threads 2" --corners $(SPR140_HANDOFF_CORNERS) \
	    --view-modes $(SPR140_HANDOFF_MODES)

# ------------------------------------------------------------------------------
# Pin check against release 1.3
# ------------------------------------------------------------------------------
# Release 2.0 is a drop-in for release 1.3 in the chip floorplan: the same
# size, pin names, directions, uses, layers, shapes and positions. Only the
# obstructions may differ.
#
# The antenna figures of a pin describe the new layout's own wires, gates and
# diodes behind it, so they are listed and not failed on. The top's antenna
# check must read them from the 2.0 abstract, and handoff-check-140 fails on
# an input with a gate and no diode.
.PHONY: pin-check-140 pin-check-140-faults

pin-check-140:
	$(MAKE) --no-print-directory spr140-handoff metal-handoff
	python3 scripts/pin_check.py $(SPR140_HANDOFF_DIR)/spr.lef --start $(METAL_HANDOFF_DIR)/spr.lef \
	    --antenna-may-differ --out $(SCRIPTS_DIR)/spr140/pin_check

# A copy of the 2.0 abstract with in_valid two tracks north, against the
# abstract it was made from, must fail on that pin's shapes alone.
SPR140_PIN_FAULTS := $(SCRIPTS_DIR)/spr140/pin_faults

pin-check-140-faults:
	mkdir -p $(SPR140_PIN_FAULTS)
	python3 tests/cases/pin_faults.py $(SPR140_HANDOFF_DIR)/spr.lef $(SPR140_PIN_FAULTS)/moved.lef
	if python3 scripts/pin_check.py $(SPR140_PIN_FAULTS)/moved.lef --start $(SPR140_HANDOFF_DIR)/spr.lef \
	        > $(SPR140_PIN_FAULTS)/moved.txt; then \
	    echo "pin_check.py passed a moved pin" >&2; exit 1; fi
	grep -E '^FAIL  pin shapes .* differ on in_valid$$|^pin_check: FAIL' $(SPR140_PIN_FAULTS)/moved.txt
	grep -qE '^FAIL  pin shapes .* differ on in_valid$$' $(SPR140_PIN_FAULTS)/moved.txt
	[ "$$(grep -c '^FAIL' $(SPR140_PIN_FAULTS)/moved.txt)" = 1 ]

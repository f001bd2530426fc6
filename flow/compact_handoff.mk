# ==============================================================================
# compact_handoff.mk: hand-off views and their checks, release 3.0
# ==============================================================================

COMPACT_HANDOFF_DIR     := $(COMPACT_DIR)/handoff
COMPACT_HANDOFF_MODES   := func shift
COMPACT_HANDOFF_CORNERS := slow typ fast
COMPACT_SIGNOFF_RUN     ?= build/signoff/spr_compact

RELEASE_INPUTS += COMPACT_HANDOFF_DIR COMPACT_HANDOFF_MODES COMPACT_HANDOFF_CORNERS

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Sign-off times the slow corner at 1.12 and the fast corner at 0.88 times the
# nominal extraction, and the typical corner at the nominal extraction itself,
# so spr_typ.spef equals spr.spef.
COMPACT_HANDOFF_SCALES := slow:1.12 typ:1 fast:0.88

COMPACT_HANDOFF_SDC_RUN  = LAYOUT_DIR=$(COMPACT_LAYOUT) LAYOUT_GRADE=$(COMPACT_GRADE) \
                          HANDOFF_DIR=$(COMPACT_HANDOFF_DIR) \
                          $(STA_RUN) -no_splash -threads $(HANDOFF_THREADS)
COMPACT_HANDOFF_VIEW_RUN = LAYOUT_DIR=$(COMPACT_LAYOUT) LAYOUT_GRADE=$(COMPACT_GRADE) LAYOUT_SDC=$(COMPACT_SDC) \
                          HANDOFF_DIR=$(COMPACT_HANDOFF_DIR) \
                          $(PNR_RUN) -no_splash -threads $(HANDOFF_THREADS)

.PHONY: compact-handoff

# Each timing view is written in a session of its own, from the stand-alone
# constraints of its mode and corner without the input driving cells, which
# name the slow library. A func view is named after its corner alone, as in
# release 1.3 (spr_slow.lib), and a shift view after its mode and corner.
compact-handoff: $(COMPACT_LAYOUT)/final.def $(COMPACT_LAYOUT)/final.gds $(COMPACT_LAYOUT)/final.spef \
                flow/handoff.tcl flow/handoff_sdc.tcl
	rm -rf $(COMPACT_HANDOFF_DIR)
	mkdir -p $(COMPACT_HANDOFF_DIR)/sdc $(COMPACT_HANDOFF_DIR)/reports
	cp $(COMPACT_LAYOUT)/final.gds $(COMPACT_HANDOFF_DIR)/spr.gds
	cp $(COMPACT_LAYOUT)/final.v $(COMPACT_HANDOFF_DIR)/spr.v
	cp $(COMPACT_LAYOUT)/final.spef $(COMPACT_HANDOFF_DIR)/spr.spef
	[ "$$(grep -m1 '^\*C_UNIT' $(COMPACT_LAYOUT)/final.spef)" = '*C_UNIT 1 PF' ]
	set -e; for pair in $(COMPACT_HANDOFF_SCALES); do \
	    sed "0,/^\*C_UNIT 1 PF\$$/s//*C_UNIT $${pair#*:} PF/" $(COMPACT_LAYOUT)/final.spef \
	        > $(COMPACT_HANDOFF_DIR)/spr_$${pair%%:*}.spef; \
	done
	set -e; for mode in $(COMPACT_HANDOFF_MODES); do for corner in $(COMPACT_HANDOFF_CORNERS); do \
	    LAYOUT_SDC=constraints/spr_140_$$mode.sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        $(COMPACT_HANDOFF_SDC_RUN) -log $(COMPACT_HANDOFF_DIR)/reports/sdc_$${mode}_$$corner.log \
	        flow/handoff_sdc.tcl; \
	    grep -q '^create_clock' $(COMPACT_HANDOFF_DIR)/sdc/spr_$${mode}_$$corner.sdc; \
	done; done
	set -e; for mode in $(COMPACT_HANDOFF_MODES); do for corner in $(COMPACT_HANDOFF_CORNERS); do \
	    view=spr_$$([ $$mode = func ] || echo $${mode}_)$$corner; \
	    grep -v '^set_driving_cell' $(COMPACT_HANDOFF_DIR)/sdc/spr_$${mode}_$$corner.sdc \
	        > $(COMPACT_HANDOFF_DIR)/reports/spr_$${mode}_$${corner}_views.sdc; \
	    HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view \
	    HANDOFF_SDC=$(COMPACT_HANDOFF_DIR)/reports/spr_$${mode}_$${corner}_views.sdc \
	        $(COMPACT_HANDOFF_VIEW_RUN) -log $(COMPACT_HANDOFF_DIR)/reports/view_$${mode}_$$corner.log \
	        flow/handoff.tcl; \
	    grep -q "^library ($$view)" $(COMPACT_HANDOFF_DIR)/$$view.lib; \
	done; done
	ls -l $(COMPACT_HANDOFF_DIR) $(COMPACT_HANDOFF_DIR)/sdc

# ------------------------------------------------------------------------------
# Hand-off check
# ------------------------------------------------------------------------------
# Every view against the sign-off run of the same layout: both modes at the
# three corners. The run's folder is build/signoff/spr_compact unless
# COMPACT_SIGNOFF_RUN names another one of the same layout.
.PHONY: handoff-check-compact

handoff-check-compact:
	$(MAKE) --no-print-directory compact-handoff
	python3 scripts/handoff_check.py --handoff $(COMPACT_HANDOFF_DIR) --signoff $(COMPACT_SIGNOFF_RUN) \
	    --rtl $(SPR140_SRC)/rtl/spr.sv --out $(SCRIPTS_DIR)/compact/handoff_check \
	    --timer "$(STA_RUN) -no_splash -threads 2" --corners $(COMPACT_HANDOFF_CORNERS) \
	    --view-modes $(COMPACT_HANDOFF_MODES)


# ------------------------------------------------------------------------------
# Pin check against release 2.0
# ------------------------------------------------------------------------------
# Release 3.0 keeps the pins of release 2.0 on a smaller outline: the same
# names, directions, uses, layers, shapes, edges and order, each place moved by
# the outline rule, and the TopMetal1 straps of the power grid's rule on the
# new core. Antenna figures are listed and not failed on.
COMPACT_PIN_CHECK  := python3 scripts/pin_check_compact.py --settings flow/settings.tcl $(COMPACT_GRADE) \
                      --start $(SPR140_HANDOFF_DIR)/spr.lef
COMPACT_PIN_FAULTS := $(SCRIPTS_DIR)/compact/pin_faults

.PHONY: pin-check-compact pin-check-compact-faults

# The views are built when missing: handoff-check-compact has just built the
# 3.0 views, and the 2.0 layout is the one of run 026.
pin-check-compact:
	[ -f $(COMPACT_HANDOFF_DIR)/spr.lef ] || $(MAKE) --no-print-directory compact-handoff
	[ -f $(SPR140_HANDOFF_DIR)/spr.lef ] || $(MAKE) --no-print-directory spr140-handoff
	$(COMPACT_PIN_CHECK) $(COMPACT_HANDOFF_DIR)/spr.lef --out $(SCRIPTS_DIR)/compact/pin_check

# The 3.0 abstract with two neighbouring west pins exchanged must fail on order
# and places alone, and with one VDD strap moved 5 um east on the supply alone.
pin-check-compact-faults:
	mkdir -p $(COMPACT_PIN_FAULTS)
	python3 tests/cases/pin_faults_compact.py swap $(COMPACT_HANDOFF_DIR)/spr.lef $(COMPACT_PIN_FAULTS)/swapped.lef
	if $(COMPACT_PIN_CHECK) $(COMPACT_PIN_FAULTS)/swapped.lef > $(COMPACT_PIN_FAULTS)/swapped.txt; then \
	    echo "pin_check_compact.py passed two exchanged pins" >&2; exit 1; fi
	grep -E '^FAIL  pin (order|places) |^pin_check_compact: FAIL' $(COMPACT_PIN_FAULTS)/swapped.txt
	grep -qE '^FAIL  pin order +west edge at in_data\[32\] in_data\[33\]$$' $(COMPACT_PIN_FAULTS)/swapped.txt
	grep -qE '^FAIL  pin places .* off on in_data\[32\] in_data\[33\]$$' $(COMPACT_PIN_FAULTS)/swapped.txt
	[ "$$(grep -c '^FAIL' $(COMPACT_PIN_FAULTS)/swapped.txt)" = 2 ]
	python3 tests/cases/pin_faults_compact.py strap $(COMPACT_HANDOFF_DIR)/spr.lef $(COMPACT_PIN_FAULTS)/strap.lef
	if $(COMPACT_PIN_CHECK) $(COMPACT_PIN_FAULTS)/strap.lef > $(COMPACT_PIN_FAULTS)/strap.txt; then \
	    echo "pin_check_compact.py passed a moved strap" >&2; exit 1; fi
	grep -E '^FAIL  supply straps |^pin_check_compact: FAIL' $(COMPACT_PIN_FAULTS)/strap.txt
	grep -qE '^FAIL  supply straps .* VDD: straps off the rule' $(COMPACT_PIN_FAULTS)/strap.txt
	[ "$$(grep -c '^FAIL' $(COMPACT_PIN_FAULTS)/strap.txt)" = 1 ]

# ==============================================================================
# layout.mk: layout stages, final views and hand-off
# ==============================================================================

LAYOUT_DIR     := build/spr
LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_SDC     := constraints/spr_func.sdc
LAYOUT_THREADS := 8

LAYOUT_COMMON   = flow/setup.tcl flow/settings.tcl $(LAYOUT_SDC)
LAYOUT_TIMED    = $(LAYOUT_COMMON) flow/clocks.tcl flow/report_clocks.tcl flow/report_groups.tcl
LAYOUT_RUN      = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
                  LAYOUT_SDC=$(LAYOUT_SDC) SPR_SCAN_EN_FREE=1 \
                  $(PNR_RUN) -no_splash -threads $(LAYOUT_THREADS)
LAYOUT_SETTINGS = THREADS=$(LAYOUT_THREADS)

.PHONY: floorplan pdn scan gplace place cts groute route final gds handoff \
        check-floorplan layout-picture final-picture ir-probe

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn:       $(LAYOUT_DIR)/2_pdn.odb
scan:      $(LAYOUT_DIR)/3_scan.odb
gplace:    $(LAYOUT_DIR)/4_gplace.odb
place:     $(LAYOUT_DIR)/5_placed.odb
cts:       $(LAYOUT_DIR)/6_cts.odb
groute:    $(LAYOUT_DIR)/7_groute.odb
route:     $(LAYOUT_DIR)/8_route.odb
final:     $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
gds:       $(LAYOUT_DIR)/final.gds

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# Each stage's stamp holds the hash of its scripts, its settings and the stamp
# of the stage before it, so a stage reruns when any of these change in
# content, and never on a touched date alone.
$(LAYOUT_DIR)/1_floorplan.sha: $(LAYOUT_NETLIST) FORCE
	$(call content_stamp,flow/floorplan.tcl flow/tracks.tcl flow/macros.tcl flow/pins.tcl \
	    flow/scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST),$(LAYOUT_SETTINGS))
$(LAYOUT_DIR)/2_pdn.sha: $(LAYOUT_DIR)/1_floorplan.sha FORCE
	$(call content_stamp,flow/pdn.tcl $(LAYOUT_COMMON) $<,$(LAYOUT_SETTINGS))
$(LAYOUT_DIR)/3_scan.sha: $(LAYOUT_DIR)/2_pdn.sha FORCE
	$(call content_stamp,flow/scan_stitch.tcl $(LAYOUT_COMMON) $<,$(LAYOUT_SETTINGS))
$(LAYOUT_DIR)/4_gplace.sha: $(LAYOUT_DIR)/3_scan.sha FORCE
	$(call content_stamp,flow/global_place.tcl $(LAYOUT_COMMON) $<,$(LAYOUT_SETTINGS))
$(LAYOUT_DIR)/5_placed.sha: $(LAYOUT_DIR)/4_gplace.sha FORCE
	$(call content_stamp,flow/detail_place.tcl flow/report_groups.tcl $(LAYOUT_COMMON) $<,$(LAYOUT_SETTINGS))
$(LAYOUT_DIR)/6_cts.sha: $(LAYOUT_DIR)/5_placed.sha FORCE
	$(call content_stamp,flow/cts.tcl $(LAYOUT_TIMED) $<,$(LAYOUT_SETTINGS))
$(LAYOUT_DIR)/7_groute.sha: $(LAYOUT_DIR)/6_cts.sha FORCE
	$(call content_stamp,flow/global_route.tcl $(LAYOUT_TIMED) $<,$(LAYOUT_SETTINGS))
$(LAYOUT_DIR)/8_route.sha: $(LAYOUT_DIR)/7_groute.sha FORCE
	$(call content_stamp,flow/detail_route.tcl $(LAYOUT_COMMON) $<,$(LAYOUT_SETTINGS))
$(LAYOUT_DIR)/9_final.sha: $(LAYOUT_DIR)/8_route.sha FORCE
	$(call content_stamp,flow/final.tcl $(LAYOUT_TIMED) $<,$(LAYOUT_SETTINGS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/1_floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.sha $(LAYOUT_DIR)/1_floorplan.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/2_pdn.log flow/pdn.tcl

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/3_scan.sha $(LAYOUT_DIR)/2_pdn.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/3_scan.log flow/scan_stitch.tcl

# A constraint that names nothing is only a warning to the timer, so the log
# of the first timed stage is searched for one.
$(LAYOUT_DIR)/4_gplace.odb: $(LAYOUT_DIR)/4_gplace.sha $(LAYOUT_DIR)/3_scan.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/4_gplace.log flow/global_place.tcl
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|names nothing)' $(LAYOUT_DIR)/4_gplace.log; then \
	    rm -f $@; echo "constraints name objects that do not exist" >&2; exit 1; fi

$(LAYOUT_DIR)/5_placed.odb: $(LAYOUT_DIR)/5_placed.sha $(LAYOUT_DIR)/4_gplace.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/5_placed.log flow/detail_place.tcl

$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v: $(LAYOUT_DIR)/5_placed.odb

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/6_cts.sha $(LAYOUT_DIR)/5_placed.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/6_cts.log flow/cts.tcl

$(LAYOUT_DIR)/7_groute.odb: $(LAYOUT_DIR)/7_groute.sha $(LAYOUT_DIR)/6_cts.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/7_groute.log flow/global_route.tcl

# Routing must end clean: router markers and antenna violations stop here.
$(LAYOUT_DIR)/8_route.odb: $(LAYOUT_DIR)/8_route.sha $(LAYOUT_DIR)/7_groute.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/8_route.log flow/detail_route.tcl
	@if [ ! -f $(LAYOUT_DIR)/8_route.drc.rpt ] || [ ! -f $(LAYOUT_DIR)/8_route.antenna.rpt ] \
	        || [ -s $(LAYOUT_DIR)/8_route.drc.rpt ] || grep -q 'violation' $(LAYOUT_DIR)/8_route.antenna.rpt; then \
	    mv $@ $@.failed; echo "detailed routing left violations" >&2; exit 1; fi

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef &: \
        $(LAYOUT_DIR)/9_final.sha $(LAYOUT_DIR)/8_route.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/9_final.log flow/final.tcl

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$< -rd gds=$@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Sign-off times the slow corner at the maximum and the fast corner at the
# minimum extracted capacitance, 1.12 and 0.88 times the nominal extraction of
# final.spef. Each corner's parasitics are that file with its capacitance unit
# scaled, and its constraints and timing view are made from them.
HANDOFF_CORNERS   := slow fast
HANDOFF_MODES     := func shift
HANDOFF_RC_SCALES := slow:1.12 fast:0.88
HANDOFF_THREADS   := 4

HANDOFF_SDC_RUN   = LAYOUT_DIR=$(VIEW_LAYOUT) HANDOFF_DIR=$(VIEW_DIR) \
                    $(STA_RUN) -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_VIEW_RUN  = LAYOUT_DIR=$(VIEW_LAYOUT) LAYOUT_SDC=$(LAYOUT_SDC) HANDOFF_DIR=$(VIEW_DIR) \
                    $(PNR_RUN) -no_splash -threads $(HANDOFF_THREADS)

# Each release's views come from its own final layout into its own folder:
# handoff for release 1.0 here, eco-handoff and spares-handoff in the release
# 1.1 and 1.2 makefiles.
HANDOFF_TARGETS := handoff

handoff: private VIEW_LAYOUT := $(LAYOUT_DIR)
handoff: private VIEW_DIR    := build/handoff
handoff: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.spef

# The timing views are written in func, each in a session of its own, from
# the stand-alone constraints without the input driving cells, which name the
# slow library.
define handoff_recipe
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/sdc $(VIEW_DIR)/reports
	cp $(VIEW_LAYOUT)/final.gds $(VIEW_DIR)/spr.gds
	cp $(VIEW_LAYOUT)/final.v $(VIEW_DIR)/spr.v
	cp $(VIEW_LAYOUT)/final.spef $(VIEW_DIR)/spr.spef
	[ "$$(grep -m1 '^\*C_UNIT' $(VIEW_LAYOUT)/final.spef)" = '*C_UNIT 1 PF' ]
	set -e; for pair in $(HANDOFF_RC_SCALES); do \
	    sed "0,/^\*C_UNIT 1 PF\$$/s//*C_UNIT $${pair#*:} PF/" $(VIEW_LAYOUT)/final.spef \
	        > $(VIEW_DIR)/spr_$${pair%%:*}.spef; \
	done
	set -e; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    LAYOUT_SDC=constraints/spr_$$mode.sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        $(HANDOFF_SDC_RUN) -log $(VIEW_DIR)/reports/sdc_$${mode}_$$corner.log flow/handoff_sdc.tcl; \
	    grep -q '^create_clock' $(VIEW_DIR)/sdc/spr_$${mode}_$$corner.sdc; \
	done; done
	set -e; for corner in $(HANDOFF_CORNERS); do \
	    grep -v '^set_driving_cell' $(VIEW_DIR)/sdc/spr_func_$$corner.sdc \
	        > $(VIEW_DIR)/reports/spr_func_$${corner}_views.sdc; \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(VIEW_DIR)/reports/spr_func_$${corner}_views.sdc \
	        $(HANDOFF_VIEW_RUN) -log $(VIEW_DIR)/reports/view_$$corner.log flow/handoff.tcl; \
	done
	ls -l $(VIEW_DIR) $(VIEW_DIR)/sdc
endef

handoff: flow/handoff.tcl flow/handoff_sdc.tcl
	$(handoff_recipe)

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------
ir-probe: $(LAYOUT_DIR)/final.def
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/ir_probe.log flow/ir_probe.tcl
	@grep -E 'Net  |Worstcase IR drop|Percentage drop' $(LAYOUT_DIR)/ir_probe.log

# The second run must fail, on a copy of the placed DEF with one macro mirrored.
check-floorplan: $(LAYOUT_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $<
	python3 tests/cases/flip_macro_def.py $< $(LAYOUT_DIR)/flipped.def
	@if python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/flipped.def > $(LAYOUT_DIR)/flipped.txt; then \
	    echo "check_floorplan.py passed a mirrored macro" >&2; exit 1; fi
	@grep FAIL $(LAYOUT_DIR)/flipped.txt

LAYOUT_PICTURE_DEF ?= $(LAYOUT_DIR)/placed.def
LAYOUT_PICTURE     ?= $(LAYOUT_DIR)/placed.png

layout-picture: $(LAYOUT_PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$< -rd png=$(LAYOUT_PICTURE)

final-picture: $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$< -rd png=$(LAYOUT_DIR)/final.png -rd outlines=0

# ==============================================================================
# spr140.mk: release 2.0, the 140 MHz speed grade, a new base-layer layout
# ==============================================================================
# The function is that of release 1.3: the locked sources with the patches of
# eco/ applied in order. The grade is built from synthesis at 7.142 ns into
# folders of its own, with the outline, pins and macros of the 115 MHz part.

SPR140_DIR      := build/spr140
SPR140_SRC      := $(SPR140_DIR)/src
SPR140_PATCHES  := $(METAL_PATCHES)
SPR140_RUNS     := $(METAL_RUNS)
SPR140_PERIOD   := 7.142
SPR140_SDC      := constraints/spr_140_func.sdc
SPR140_SYNTH    := $(SPR140_DIR)/synth
SPR140_RTL      := $(addprefix $(SPR140_SRC)/,$(RTL))

RELEASE_INPUTS  += SPR140_DIR SPR140_SRC SPR140_PATCHES SPR140_RUNS SPR140_PERIOD SPR140_SDC \
                   SPR140_SYNTH SPR140_RTL

.PHONY: spr140-source spr140-synth

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
# Both released patches on a copy of rtl/, tb/ and model/, and a design file
# whose pclk period and target are those of the grade
spr140-source: $(SPR140_SRC)/design.json

$(SPR140_DIR)/source.sha: FORCE
	$(call content_stamp,$(SPR140_RUNS) $(SPR140_PATCHES) design.json scripts/eco_source.py \
	    $(shell find $(ECO_COPIED) -type f -not -path "*/__pycache__/*" | sort),PERIOD=$(SPR140_PERIOD) SDC=$(SPR140_SDC))

$(SPR140_SRC)/design.json: $(SPR140_DIR)/source.sha
	rm -rf $(SPR140_SRC)
	mkdir -p $(SPR140_SRC)
	cp -r $(ECO_COPIED) $(SPR140_SRC)/
	set -e; for patch in $(SPR140_PATCHES); do patch -p1 -s -d $(SPR140_SRC) < $$patch; done
	python3 scripts/eco_source.py --design design.json --copy $(SPR140_SRC) --copied $(ECO_COPIED) \
	    --runs $(SPR140_RUNS) --clock pclk=$(SPR140_PERIOD) --flow-sdc $(SPR140_SDC)

# ------------------------------------------------------------------------------
# Synthesis at 7.142 ns against the slow corner
# ------------------------------------------------------------------------------
SPR140_SYNTH_TOOL_FILES := tools/tools.mk tools/synth_140.tcl tools/unit_counts.py

$(SPR140_SYNTH)/inputs.sha: $(SPR140_SRC)/design.json FORCE
	[ "$$(python3 -c 'import json; print(" ".join(json.load(open("$<"))["files"]))')" = "$(SPR140_RTL)" ]
	$(call content_stamp,$(SPR140_RTL) $(SPR140_SDC) $(SPR140_SYNTH_TOOL_FILES),SEGMENTS=$(SEGMENTS))

$(SPR140_SYNTH)/spr.v: $(SPR140_SYNTH)/inputs.sha
	$(SYNTH) tools/synth_140.tcl $(@D) $(SEGMENTS) $(SPR140_SDC) $(SPR140_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }
	$(UNIT_COUNTS) $(@D)/spr_hier.v $(addprefix --lib ,$(LIBERTY)) > $(@D)/units.txt
	cat $(@D)/units.txt

spr140-synth: $(SPR140_SYNTH)/spr.v

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The stage scripts of the 115 MHz part, with the grade's netlist, constraints
# and settings (flow/settings_140.tcl).
SPR140_LAYOUT   := $(SPR140_DIR)/layout
SPR140_NETLIST  := $(SPR140_SYNTH)/spr.v
SPR140_GRADE    := flow/settings_140.tcl
SPR140_COMMON    = flow/setup.tcl flow/settings.tcl $(SPR140_GRADE) $(SPR140_SDC)
SPR140_TIMED     = $(SPR140_COMMON) flow/clocks.tcl flow/report_clocks.tcl flow/report_groups.tcl \
                   flow/report_endpoints.tcl
SPR140_RUN       = LAYOUT_DIR=$(SPR140_LAYOUT) LAYOUT_NETLIST=$(SPR140_NETLIST) \
                   LAYOUT_SDC=$(SPR140_SDC) LAYOUT_GRADE=$(SPR140_GRADE) SPR_SCAN_EN_FREE=1 \
                   $(PNR_RUN) -no_splash -threads $(LAYOUT_THREADS)
# The stage that the clock tree starts from: the placed layout with the spare islands
SPR140_CTS_INPUT := 5_spares

RELEASE_INPUTS  += SPR140_LAYOUT SPR140_NETLIST SPR140_GRADE SPR140_CTS_INPUT

.PHONY: spr140-floorplan spr140-place spr140-spares spr140-cts spr140-groute spr140-route spr140-final

spr140-floorplan: $(SPR140_LAYOUT)/1_floorplan.odb
spr140-place:     $(SPR140_LAYOUT)/5_placed.odb
spr140-spares:    $(SPR140_LAYOUT)/5_spares.odb
spr140-cts:       $(SPR140_LAYOUT)/6_cts.odb
spr140-groute:    $(SPR140_LAYOUT)/7_groute.odb
spr140-route:     $(SPR140_LAYOUT)/8_route.odb
spr140-final:     $(SPR140_LAYOUT)/final.def $(SPR140_LAYOUT)/final.gds

$(SPR140_LAYOUT)/1_floorplan.sha: $(SPR140_NETLIST) FORCE
	$(call content_stamp,flow/floorplan.tcl flow/tracks.tcl flow/macros.tcl flow/pins.tcl flow/pins_115.tcl \
	    flow/scan_swap.tcl $(SPR140_COMMON) $(SPR140_NETLIST),$(LAYOUT_SETTINGS))
$(SPR140_LAYOUT)/2_pdn.sha: $(SPR140_LAYOUT)/1_floorplan.sha FORCE
	$(call content_stamp,flow/pdn.tcl $(SPR140_COMMON) $<,$(LAYOUT_SETTINGS))
$(SPR140_LAYOUT)/3_scan.sha: $(SPR140_LAYOUT)/2_pdn.sha FORCE
	$(call content_stamp,flow/scan_stitch.tcl $(SPR140_COMMON) $<,$(LAYOUT_SETTINGS))
$(SPR140_LAYOUT)/4_gplace.sha: $(SPR140_LAYOUT)/3_scan.sha FORCE
	$(call content_stamp,flow/global_place.tcl $(SPR140_COMMON) $<,$(LAYOUT_SETTINGS))
$(SPR140_LAYOUT)/5_placed.sha: $(SPR140_LAYOUT)/4_gplace.sha FORCE
	$(call content_stamp,flow/detail_place.tcl flow/report_groups.tcl flow/report_endpoints.tcl \
	    $(SPR140_COMMON) $<,$(LAYOUT_SETTINGS))
$(SPR140_LAYOUT)/6_cts.sha: $(SPR140_LAYOUT)/$(SPR140_CTS_INPUT).sha FORCE
	$(call content_stamp,flow/cts.tcl $(SPR140_TIMED) $<,$(LAYOUT_SETTINGS))
$(SPR140_LAYOUT)/7_groute.sha: $(SPR140_LAYOUT)/6_cts.sha FORCE
	$(call content_stamp,flow/global_route.tcl $(SPR140_TIMED) $<,$(LAYOUT_SETTINGS))
$(SPR140_LAYOUT)/8_route.sha: $(SPR140_LAYOUT)/7_groute.sha FORCE
	$(call content_stamp,flow/detail_route.tcl $(SPR140_COMMON) $<,$(LAYOUT_SETTINGS))
$(SPR140_LAYOUT)/9_final.sha: $(SPR140_LAYOUT)/8_route.sha FORCE
	$(call content_stamp,flow/final.tcl $(SPR140_TIMED) $<,$(LAYOUT_SETTINGS))

$(SPR140_LAYOUT)/1_floorplan.odb: $(SPR140_LAYOUT)/1_floorplan.sha
	$(SPR140_RUN) -log $(SPR140_LAYOUT)/1_floorplan.log flow/floorplan.tcl

$(SPR140_LAYOUT)/2_pdn.odb: $(SPR140_LAYOUT)/2_pdn.sha $(SPR140_LAYOUT)/1_floorplan.odb
	$(SPR140_RUN) -log $(SPR140_LAYOUT)/2_pdn.log flow/pdn.tcl

$(SPR140_LAYOUT)/3_scan.odb: $(SPR140_LAYOUT)/3_scan.sha $(SPR140_LAYOUT)/2_pdn.odb
	$(SPR140_RUN) -log $(SPR140_LAYOUT)/3_scan.log flow/scan_stitch.tcl

$(SPR140_LAYOUT)/4_gplace.odb: $(SPR140_LAYOUT)/4_gplace.sha $(SPR140_LAYOUT)/3_scan.odb
	$(SPR140_RUN) -log $(SPR140_LAYOUT)/4_gplace.log flow/global_place.tcl
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|names nothing)' $(SPR140_LAYOUT)/4_gplace.log; then \
	    rm -f $@; echo "constraints name objects that do not exist" >&2; exit 1; fi

$(SPR140_LAYOUT)/5_placed.odb: $(SPR140_LAYOUT)/5_placed.sha $(SPR140_LAYOUT)/4_gplace.odb
	$(SPR140_RUN) -log $(SPR140_LAYOUT)/5_placed.log flow/detail_place.tcl

$(SPR140_LAYOUT)/placed.def $(SPR140_LAYOUT)/placed.v: $(SPR140_LAYOUT)/5_placed.odb

$(SPR140_LAYOUT)/6_cts.odb: $(SPR140_LAYOUT)/6_cts.sha $(SPR140_LAYOUT)/$(SPR140_CTS_INPUT).odb
	$(SPR140_RUN) -log $(SPR140_LAYOUT)/6_cts.log flow/cts.tcl

# Detailed routing starts only from a global route without overflow.
$(SPR140_LAYOUT)/7_groute.odb: $(SPR140_LAYOUT)/7_groute.sha $(SPR140_LAYOUT)/6_cts.odb
	$(SPR140_RUN) -log $(SPR140_LAYOUT)/7_groute.log flow/global_route.tcl
	@overflow=$$(awk '/GRT-0096/ {report = 1} report && $$1 == "Total" {total = $$NF} END {print total}' \
	    $(SPR140_LAYOUT)/7_groute.log); \
	if [ "$$overflow" != 0 ]; then \
	    mv $@ $@.failed; echo "global routing ended with an overflow of '$$overflow'" >&2; exit 1; fi

# Routing must end clean: router markers and antenna violations stop here.
$(SPR140_LAYOUT)/8_route.odb: $(SPR140_LAYOUT)/8_route.sha $(SPR140_LAYOUT)/7_groute.odb
	$(SPR140_RUN) -log $(SPR140_LAYOUT)/8_route.log flow/detail_route.tcl
	@if [ ! -f $(SPR140_LAYOUT)/8_route.drc.rpt ] || [ ! -f $(SPR140_LAYOUT)/8_route.antenna.rpt ] \
	        || [ -s $(SPR140_LAYOUT)/8_route.drc.rpt ] || grep -q 'violation' $(SPR140_LAYOUT)/8_route.antenna.rpt; then \
	    mv $@ $@.failed; echo "detailed routing left violations" >&2; exit 1; fi

$(SPR140_LAYOUT)/final.def $(SPR140_LAYOUT)/final.v $(SPR140_LAYOUT)/final.spef &: \
        $(SPR140_LAYOUT)/9_final.sha $(SPR140_LAYOUT)/8_route.odb
	$(SPR140_RUN) -log $(SPR140_LAYOUT)/9_final.log flow/final.tcl

$(SPR140_LAYOUT)/final.gds: $(SPR140_LAYOUT)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$< -rd gds=$@

# ------------------------------------------------------------------------------
# Spare islands, hand-off views and checks of the grade
# ------------------------------------------------------------------------------
-include flow/spr140_spares.mk
-include flow/spr140_handoff.mk

# ------------------------------------------------------------------------------
# Pin table
# ------------------------------------------------------------------------------
# The grade takes its signal pins from flow/pins_115.tcl, written from the
# release 1.3 DEF. This rewrites it, and fails if the committed table differs.
.PHONY: pin-table-115

pin-table-115: $(METAL_LAYOUT)/final.def
	mkdir -p $(SPR140_DIR)
	python3 scripts/pin_table.py $< --out $(SPR140_DIR)/pins_115.tcl \
	    --source "the 115 MHz part (release 1.3, run 020)"
	diff flow/pins_115.tcl $(SPR140_DIR)/pins_115.tcl

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The routed layout, and the worst setup paths of a sign-off run over the die
SPR140_PATHS_RUN ?= build/signoff/spr_140

.PHONY: spr140-picture spr140-paths-picture

spr140-picture: $(SPR140_LAYOUT)/final.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$< -rd png=$(SPR140_LAYOUT)/final.png -rd outlines=0

spr140-paths-picture: $(SPR140_LAYOUT)/final.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/paths_picture.py -rd def=$< \
	    -rd report=$(SPR140_PATHS_RUN)/timing/func/slow_1p08V_125C/setup.rpt \
	    -rd png=$(SPR140_LAYOUT)/paths.png

# ------------------------------------------------------------------------------
# Equivalence of the final netlist against the sources
# ------------------------------------------------------------------------------
# The equivalence checker's proof of the layout netlist, scan chains and
# spares included, against the sources with both patches, with scan held off
SPR140_EQUIV_DIR := $(SPR140_DIR)/equivalence

.PHONY: spr140-equivalence
spr140-equivalence: $(SPR140_LAYOUT)/final.def $(SPR140_SYNTH)/spr.v
	rm -f $(SPR140_EQUIV_DIR)/passed
	$(EQUIV_RUN) --netlist $(SPR140_LAYOUT)/final.v --stages $(SPR140_SYNTH)/stages --out $(SPR140_EQUIV_DIR)/run \
	    --parameter SEGMENTS=$(SEGMENTS) --scan $(SPR140_RTL)
	touch $(SPR140_EQUIV_DIR)/passed

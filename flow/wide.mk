# ==============================================================================
# wide.mk: release 4.0, the wide-line derivative spr_wide at 130 MHz
# ==============================================================================
# The function is that of release 1.3 for lines of up to 2,560 pixels: the
# locked sources with both patches of eco/, then the derivative's RTL and
# bench patches, in a copy of their own. The line buffers are 1024x32 macros.

WIDE_DIR      := build/wide
WIDE_SRC      := $(WIDE_DIR)/src
WIDE_PATCHES  := $(METAL_PATCHES) eco/wide_rtl.patch eco/wide_bench.patch
WIDE_RUNS     := $(METAL_RUNS)
WIDE_TOP      := spr_wide
WIDE_PERIOD   := 7.692
WIDE_MACRO    := RM_IHPSG13_1P_1024x32_c2_bm_bist
WIDE_SDC      := constraints/spr_wide_func.sdc
WIDE_RTL      := $(addprefix $(WIDE_SRC)/,$(RTL))

RELEASE_INPUTS += WIDE_DIR WIDE_SRC WIDE_PATCHES WIDE_RUNS WIDE_TOP WIDE_PERIOD WIDE_MACRO WIDE_SDC WIDE_RTL

.PHONY: wide-source

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
# Both released patches, then the derivative's, on a copy of rtl/, tb/ and
# model/, and a design file with the derivative's top, macro and clock
wide-source: $(WIDE_SRC)/design.json

$(WIDE_DIR)/source.sha: FORCE
	$(call content_stamp,$(WIDE_RUNS) $(WIDE_PATCHES) design.json scripts/eco_source.py \
	    $(shell find $(ECO_COPIED) -type f -not -path "*/__pycache__/*" | sort),PERIOD=$(WIDE_PERIOD) SDC=$(WIDE_SDC))

$(WIDE_SRC)/design.json: $(WIDE_DIR)/source.sha
	rm -rf $(WIDE_SRC)
	mkdir -p $(WIDE_SRC)
	cp -r $(ECO_COPIED) $(WIDE_SRC)/
	set -e; for patch in $(WIDE_PATCHES); do patch -p1 -s -d $(WIDE_SRC) < $$patch; done
	python3 scripts/eco_source.py --design design.json --copy $(WIDE_SRC) --copied $(ECO_COPIED) \
	    --runs $(WIDE_RUNS) --clock pclk=$(WIDE_PERIOD) --flow-sdc $(WIDE_SDC) \
	    --top $(WIDE_TOP) --macro RM_IHPSG13_1P_512x32_c2_bm_bist=$(WIDE_MACRO)

# ------------------------------------------------------------------------------
# Synthesis at 7.692 ns against the slow corner
# ------------------------------------------------------------------------------
WIDE_SYNTH      := $(WIDE_DIR)/synth
WIDE_NETLIST    := $(WIDE_SYNTH)/$(WIDE_TOP).v
WIDE_MACRO_LEF  := $(KIT)/sg13g2_sram/lef/$(WIDE_MACRO).lef
WIDE_LIBERTY    := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(KIT)/sg13g2_sram/lib/$(WIDE_MACRO)_slow_1p08V_125C.lib
WIDE_SYNTH_TOOL_FILES := tools/tools.mk tools/synth_wide.tcl tools/unit_counts.py

RELEASE_INPUTS  += WIDE_SYNTH WIDE_NETLIST WIDE_MACRO_LEF WIDE_LIBERTY

.PHONY: wide-synth

$(WIDE_SYNTH)/inputs.sha: $(WIDE_SRC)/design.json FORCE
	[ "$$(python3 -c 'import json; print(" ".join(json.load(open("$<"))["files"]))')" = "$(WIDE_RTL)" ]
	$(call content_stamp,$(WIDE_RTL) $(WIDE_SDC) $(WIDE_SYNTH_TOOL_FILES),SEGMENTS=$(SEGMENTS))

$(WIDE_NETLIST): $(WIDE_SYNTH)/inputs.sha
	$(SYNTH) tools/synth_wide.tcl $(@D) $(SEGMENTS) $(WIDE_SDC) $(WIDE_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }
	$(UNIT_COUNTS) $(@D)/$(WIDE_TOP)_hier.v --top $(WIDE_TOP) $(addprefix --lib ,$(WIDE_LIBERTY)) > $(@D)/units.txt
	cat $(@D)/units.txt

wide-synth: $(WIDE_NETLIST)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The stage scripts of release 3.0 with the derivative's netlist, constraints
# and settings. Each layout folder fixes its settings file: the release's own
# in build/wide/layout, and one trial outline a folder in build/wide-trials.
WIDE_LAYOUT        := $(WIDE_DIR)/layout
WIDE_GRADE         := flow/settings_wide.tcl
WIDE_THREADS       := 4
WIDE_SPARES_CONFIG := flow/spares_wide.json
WIDE_SPARES_LEF    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
WIDE_SPARES_RELEASE := 4.0
WIDE_TRIALS_DIR    := build/wide-trials
WIDE_TRIALS        := goal mid room mid_stock
# Ceiling trials: an outline with islands planned for four in reach
WIDE_CEILING_TRIALS := $(addsuffix _ceiling,$(WIDE_TRIALS))
WIDE_CEILING_SPARES := flow/trials/spares_ceiling.json
# The outline trials keep the spare configuration that they were made with,
# before the release's clock-gate rule
WIDE_TRIAL_SPARES  := flow/trials/spares_wide_trials.json
# Ceiling trial with the release's spare rule, clock gates on the tree included
WIDE_GATE_CEILING_TRIALS := mid_gate_ceiling
WIDE_GATE_CEILING_SPARES := flow/trials/spares_wide_ceiling.json
# Placement guide trial on the release outline with the release's spares
WIDE_GUIDED_TRIALS := guided guided_weights
WIDE_ALL_TRIALS    := $(WIDE_TRIALS) $(WIDE_CEILING_TRIALS) $(WIDE_GATE_CEILING_TRIALS) $(WIDE_GUIDED_TRIALS)

RELEASE_INPUTS += WIDE_LAYOUT WIDE_GRADE WIDE_THREADS WIDE_SPARES_CONFIG WIDE_SPARES_LEF WIDE_SPARES_RELEASE WIDE_TRIALS_DIR \
                  WIDE_TRIALS WIDE_CEILING_TRIALS WIDE_CEILING_SPARES WIDE_TRIAL_SPARES \
                  WIDE_GATE_CEILING_TRIALS WIDE_GATE_CEILING_SPARES WIDE_GUIDED_TRIALS

WIDE_FLOORPLAN_FILES := flow/floorplan.tcl flow/tracks.tcl flow/macros.tcl flow/pins.tcl flow/pins_rule.tcl \
                        flow/pins_115.tcl flow/scan_swap.tcl
WIDE_REPORT_FILES    := flow/clocks.tcl flow/report_clocks.tcl flow/report_groups.tcl flow/report_endpoints.tcl
# The flow leaves scan_en and scan_mode switching (constraints/spr_wide_func.sdc)
WIDE_FLOW_ENV        := SPR_SCAN_EN_FREE=1 SPR_SCAN_MODE_FREE=1
WIDE_SETTINGS        := THREADS=$(WIDE_THREADS) $(WIDE_FLOW_ENV)

# $(1) folder, $(2) settings file, $(3) gate for the release's overflow gate,
# $(4) spare-island configuration, $(5) netlist (the release's if empty),
# $(6) more files that every stage reads, $(7) a script that each stage
# sources after loading its input
define wide_layout
$(1)/netlist := $(or $(5),$(WIDE_NETLIST))
$(1)/common.files := flow/setup.tcl flow/settings.tcl flow/settings_140.tcl flow/settings_compact.tcl \
                     $(WIDE_GRADE) $(2) $(WIDE_SDC) $(6)
$(1)/run := LAYOUT_DIR=$(1) LAYOUT_NETLIST=$$($(1)/netlist) LAYOUT_SDC=$(WIDE_SDC) LAYOUT_GRADE=$(2) \
            LAYOUT_STAGE_HOOK=$(7) $(WIDE_FLOW_ENV) $(PNR_RUN) -no_splash -threads $(WIDE_THREADS)

$(1)/1_floorplan.sha: $$($(1)/netlist) FORCE
	$$(call content_stamp,$(WIDE_FLOORPLAN_FILES) $$($(1)/common.files) $$($(1)/netlist),$(WIDE_SETTINGS))
$(1)/2_pdn.sha: $(1)/1_floorplan.sha FORCE
	$$(call content_stamp,flow/pdn.tcl $$($(1)/common.files) $$<,$(WIDE_SETTINGS))
$(1)/3_scan.sha: $(1)/2_pdn.sha FORCE
	$$(call content_stamp,flow/scan_stitch.tcl $$($(1)/common.files) $$<,$(WIDE_SETTINGS))
$(1)/4_gplace.sha: $(1)/3_scan.sha FORCE
	$$(call content_stamp,flow/global_place.tcl $$($(1)/common.files) $$<,$(WIDE_SETTINGS))
$(1)/5_placed.sha: $(1)/4_gplace.sha FORCE
	$$(call content_stamp,flow/detail_place.tcl flow/report_groups.tcl flow/report_endpoints.tcl \
	    $$($(1)/common.files) $$<,$(WIDE_SETTINGS))
$(1)/spares/plan.sha: $(1)/5_placed.sha FORCE
	$$(call content_stamp,scripts/spare_plan_140.py scripts/spare_plan.py scripts/spare_check.py \
	    $(4) $$<,RELEASE=$(WIDE_SPARES_RELEASE))
$(1)/5_spares.sha: $(1)/spares/plan.sha FORCE
	$$(call content_stamp,flow/spares_place.tcl flow/report_groups.tcl $$($(1)/common.files) $$<,$(WIDE_SETTINGS))
$(1)/6_cts.sha: $(1)/5_spares.sha FORCE
	$$(call content_stamp,flow/cts.tcl $(WIDE_REPORT_FILES) $$($(1)/common.files) $$<,$(WIDE_SETTINGS))
$(1)/7_groute.sha: $(1)/6_cts.sha FORCE
	$$(call content_stamp,flow/global_route.tcl $(WIDE_REPORT_FILES) $$($(1)/common.files) $$<,$(WIDE_SETTINGS))
$(1)/8_route.sha: $(1)/7_groute.sha FORCE
	$$(call content_stamp,flow/detail_route.tcl $$($(1)/common.files) $$<,$(WIDE_SETTINGS))
$(1)/9_final.sha: $(1)/8_route.sha FORCE
	$$(call content_stamp,flow/final.tcl $(WIDE_REPORT_FILES) $$($(1)/common.files) $$<,$(WIDE_SETTINGS))

$(1)/1_floorplan.odb: $(1)/1_floorplan.sha
	$$($(1)/run) -log $(1)/1_floorplan.log flow/floorplan.tcl

$(1)/2_pdn.odb: $(1)/2_pdn.sha $(1)/1_floorplan.odb
	$$($(1)/run) -log $(1)/2_pdn.log flow/pdn.tcl

$(1)/3_scan.odb: $(1)/3_scan.sha $(1)/2_pdn.odb
	$$($(1)/run) -log $(1)/3_scan.log flow/scan_stitch.tcl

$(1)/4_gplace.odb: $(1)/4_gplace.sha $(1)/3_scan.odb
	$$($(1)/run) -log $(1)/4_gplace.log flow/global_place.tcl
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|names nothing)' $(1)/4_gplace.log; then \
	    rm -f $$@; echo "constraints name objects that do not exist" >&2; exit 1; fi

$(1)/5_placed.odb: $(1)/5_placed.sha $(1)/4_gplace.odb
	$$($(1)/run) -log $(1)/5_placed.log flow/detail_place.tcl

$(1)/placed.def $(1)/placed.v: $(1)/5_placed.odb

# A plan that fails leaves no plan behind, so that no stage runs on an old one.
$(1)/spares/plan.tcl: $(1)/spares/plan.sha $(1)/5_placed.odb
	rm -f $$@ $(1)/spares/plan.json
	python3 scripts/spare_plan_140.py --def $(1)/5_placed.def --config $(4) --release $(WIDE_SPARES_RELEASE) \
	    --lef $(WIDE_SPARES_LEF) --macro-lef $(WIDE_MACRO_LEF) --out $(1)/spares/plan.json \
	    --png $(1)/spares/plan.png > $(1)/spares/plan.log 2>&1 || { cat $(1)/spares/plan.log; exit 1; }
	cat $(1)/spares/plan.log

$(1)/5_spares.odb: $(1)/5_spares.sha $(1)/5_placed.odb $(1)/spares/plan.tcl
	SPARES_PLAN=$(1)/spares/plan.tcl $$($(1)/run) -log $(1)/5_spares.log flow/spares_place.tcl

$(1)/6_cts.odb: $(1)/6_cts.sha $(1)/5_spares.odb
	$$($(1)/run) -log $(1)/6_cts.log flow/cts.tcl

# The release's detailed routing starts only from a global route without
# overflow. A trial goes on with its overflow noted, since the router's
# markers are part of what it measures.
$(1)/7_groute.odb: $(1)/7_groute.sha $(1)/6_cts.odb
	$$($(1)/run) -log $(1)/7_groute.log flow/global_route.tcl
	@overflow=$$$$(awk '/GRT-0096/ {report = 1} report && $$$$1 == "Total" {total = $$$$NF} END {print total}' \
	    $(1)/7_groute.log); \
	echo "$$$$overflow" > $(1)/7_groute.overflow; \
	if [ "$$$$overflow" != 0 ] && [ "$(3)" = gate ]; then \
	    mv $$@ $$@.failed; echo "global routing ended with an overflow of '$$$$overflow'" >&2; exit 1; fi; \
	if [ "$$$$overflow" != 0 ]; then echo "trial: global routing ended with an overflow of '$$$$overflow'" >&2; fi

# Routing must end clean: router markers and antenna violations stop here.
$(1)/8_route.odb: $(1)/8_route.sha $(1)/7_groute.odb
	$$($(1)/run) -log $(1)/8_route.log flow/detail_route.tcl
	@if [ ! -f $(1)/8_route.drc.rpt ] || [ ! -f $(1)/8_route.antenna.rpt ] \
	        || [ -s $(1)/8_route.drc.rpt ] || grep -q 'violation' $(1)/8_route.antenna.rpt; then \
	    mv $$@ $$@.failed; echo "detailed routing left violations" >&2; exit 1; fi

$(1)/final.def $(1)/final.v $(1)/final.spef &: $(1)/9_final.sha $(1)/8_route.odb
	$$($(1)/run) -log $(1)/9_final.log flow/final.tcl
	grep -q '^DESIGN $(WIDE_TOP) ;' $(1)/final.def
	grep -q '^module $(WIDE_TOP) (' $(1)/final.v

$(1)/final.gds: $(1)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$$< -rd gds=$$@ -rd macro=$(WIDE_MACRO) > $(1)/final.gds.log
	cat $(1)/final.gds.log
	grep -q '^gds.py: $(WIDE_TOP) written' $(1)/final.gds.log || { rm -f $$@; echo "GDS top cell is not $(WIDE_TOP)" >&2; exit 1; }

$(1)/final.png: $(1)/final.def flow/picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def=$$< -rd png=$$@ -rd outlines=0 \
	    -rd macro=$(WIDE_MACRO)
endef

$(eval $(call wide_layout,$(WIDE_LAYOUT),$(WIDE_GRADE),gate,$(WIDE_SPARES_CONFIG)))
$(foreach trial,$(WIDE_TRIALS),\
    $(eval $(call wide_layout,$(WIDE_TRIALS_DIR)/$(trial),flow/trials/wide_$(trial).tcl,,$(WIDE_TRIAL_SPARES))))
$(foreach trial,$(WIDE_CEILING_TRIALS),\
    $(eval $(call wide_layout,$(WIDE_TRIALS_DIR)/$(trial),flow/trials/wide_$(trial:_ceiling=).tcl,,$(WIDE_CEILING_SPARES))))
$(foreach trial,$(WIDE_GATE_CEILING_TRIALS),\
    $(eval $(call wide_layout,$(WIDE_TRIALS_DIR)/$(trial),flow/trials/wide_$(trial:_gate_ceiling=).tcl,,$(WIDE_GATE_CEILING_SPARES))))
$(foreach trial,$(WIDE_GUIDED_TRIALS),\
    $(eval $(call wide_layout,$(WIDE_TRIALS_DIR)/$(trial),flow/trials/wide_$(trial).tcl,,$(WIDE_SPARES_CONFIG))))

# Utilisation of the release's floorplan, and the ceiling from the trial on the
# release outline with the release's spare rule and islands for four in reach
# (mid_gate_ceiling: 72.1%, no router marker, one gcell edge one track over,
# +0.147 ns setup and +0.059 ns hold at sign-off), for the utilisation check
WIDE_PLANNED_UTIL := 67.6
WIDE_UTIL_CEILING := 72.1

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: wide-floorplan wide-place wide-spares wide-cts wide-groute wide-route wide-final wide-picture \
        $(addprefix wide-trial-,$(WIDE_ALL_TRIALS))

wide-floorplan: $(WIDE_LAYOUT)/1_floorplan.odb
wide-place:     $(WIDE_LAYOUT)/5_placed.odb
wide-spares:    $(WIDE_LAYOUT)/5_spares.odb
wide-cts:       $(WIDE_LAYOUT)/6_cts.odb
wide-groute:    $(WIDE_LAYOUT)/7_groute.odb
wide-route:     $(WIDE_LAYOUT)/8_route.odb
wide-final:     $(WIDE_LAYOUT)/final.def $(WIDE_LAYOUT)/final.gds
wide-picture:   $(WIDE_LAYOUT)/final.png

# A trial outline through detailed routing, with its picture
$(foreach trial,$(WIDE_ALL_TRIALS),$(eval wide-trial-$(trial): \
    $(WIDE_TRIALS_DIR)/$(trial)/final.def $(WIDE_TRIALS_DIR)/$(trial)/final.gds \
    $(WIDE_TRIALS_DIR)/$(trial)/final.png))

# ------------------------------------------------------------------------------
# Sign-off slack of a trial outline
# ------------------------------------------------------------------------------
# The release's configuration with the trial's routed layout in place of the
# release's, written into the trial folder, and sign-off's slack check on it
# into the trial's own folder
define wide_trial_slack
.PHONY: wide-trial-slack-$(1)
wide-trial-slack-$(1): $(WIDE_TRIALS_DIR)/$(1)/final.def $(WIDE_TRIALS_DIR)/$(1)/final.gds signoff/spr_wide.toml
	sed -e 's|^def   = "$(WIDE_LAYOUT)/final.def"|def   = "$(WIDE_TRIALS_DIR)/$(1)/final.def"|' \
	    -e 's|^gds   = "$(WIDE_LAYOUT)/final.gds"|gds   = "$(WIDE_TRIALS_DIR)/$(1)/final.gds"|' \
	    signoff/spr_wide.toml > $(WIDE_TRIALS_DIR)/$(1)/signoff.toml
	grep -q '^def   = "$(WIDE_TRIALS_DIR)/$(1)/final.def"' $(WIDE_TRIALS_DIR)/$(1)/signoff.toml
	signoff run $(WIDE_TRIALS_DIR)/$(1)/signoff.toml --only slack $$(SIGNOFF_FLAGS) --out $(WIDE_TRIALS_DIR)/$(1)/slack
endef

$(foreach trial,$(WIDE_ALL_TRIALS),$(eval $(call wide_trial_slack,$(trial))))

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The worst setup paths of a sign-off run over the die, with the flow's final
# report for the classes that sign-off's report leaves out, and the track usage
# of a routed layout with the global router's congested gcells, which it
# writes only when some are left. A trial's: make wide-paths-picture-NAME and
# wide-congestion-picture-NAME, from the trial's slack run.
WIDE_PATHS_RUN ?= build/signoff/spr_wide

# $(1) layout folder, $(2) target suffix, $(3) sign-off run, $(4) target prefix
# (wide if empty)
#
# The paths picture draws the layout as it stands and does not make it, since
# a stage script changed for a later release would rebuild the layout under a
# finished sign-off run. It fails unless the DEF is the one the run read.
define wide_pictures
.PHONY: $(or $(4),wide)-paths-picture$(2) $(or $(4),wide)-congestion-picture$(2)
$(or $(4),wide)-paths-picture$(2):
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/paths_picture.py -rd def=$(1)/final.def -rd macro=$(WIDE_MACRO) \
	    -rd report=$(3)/timing/func/slow_1p08V_125C/setup.rpt,$(1)/9_final.timing.rpt \
	    -rd slacks=$(3)/timing/func/slow_1p08V_125C/sta.tsv -rd run=$(3)/report.json \
	    -rd png=$(1)/paths.png

$(or $(4),wide)-congestion-picture$(2): $(1)/8_route.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/congestion_picture.py -rd def=$(1)/8_route.def \
	    $$$$([ -f $(1)/7_groute.congestion.rpt ] && echo -rd congestion=$(1)/7_groute.congestion.rpt) \
	    -rd png=$(1)/congestion.png > $(1)/congestion.rpt
	cat $(1)/congestion.rpt
endef

$(eval $(call wide_pictures,$(WIDE_LAYOUT),,$(WIDE_PATHS_RUN)))
$(foreach trial,$(WIDE_ALL_TRIALS),\
    $(eval $(call wide_pictures,$(WIDE_TRIALS_DIR)/$(trial),-$(trial),$(WIDE_TRIALS_DIR)/$(trial)/slack)))

# ------------------------------------------------------------------------------
# CI of the release
# ------------------------------------------------------------------------------
# The 4.0 flow to the placed layout with its spare islands, and the early
# sign-off of its constraints and taps on that DEF
.PHONY: ci-place-wide ci-early-wide

ci-place-wide:
	$(MAKE) --no-print-directory wide-spares

ci-early-wide:
	signoff run signoff/spr_wide.toml --early $(WIDE_LAYOUT)/5_spares.def --out build/ci-early-wide

CI_STEPS += ci-place-wide ci-early-wide

# ------------------------------------------------------------------------------
# Hand-off views of the release
# ------------------------------------------------------------------------------
-include flow/wide_handoff.mk

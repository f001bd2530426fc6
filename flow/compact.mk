# ==============================================================================
# compact.mk: release 3.0, the 140 MHz block on a smaller outline
# ==============================================================================
# The netlist is that of release 2.0 (the same synthesis at 7.142 ns). Each
# layout folder fixes its settings file: the release's own in build/compact,
# and one trial outline a folder in build/compact-trials.

COMPACT_DIR          := build/compact
COMPACT_LAYOUT       := $(COMPACT_DIR)/layout
COMPACT_GRADE        := flow/settings_compact.tcl
COMPACT_NETLIST      := $(SPR140_NETLIST)
COMPACT_SDC          := $(SPR140_SDC)
COMPACT_SPARES_CONFIG := flow/spares_compact.json
COMPACT_TRIALS_DIR   := build/compact-trials
COMPACT_TRIALS       := goal two_row band585
# Ceiling trials: an outline with islands planned for four in reach, for the
# utilisation that still routes
COMPACT_CEILING_TRIALS := goal_ceiling two_row_ceiling
COMPACT_CEILING_SPARES := flow/trials/spares_ceiling.json

RELEASE_INPUTS += COMPACT_DIR COMPACT_LAYOUT COMPACT_GRADE COMPACT_NETLIST COMPACT_SDC COMPACT_SPARES_CONFIG \
                  COMPACT_TRIALS_DIR COMPACT_TRIALS COMPACT_CEILING_TRIALS COMPACT_CEILING_SPARES

COMPACT_FLOORPLAN_FILES := flow/floorplan.tcl flow/tracks.tcl flow/macros.tcl flow/pins.tcl flow/pins_rule.tcl \
                           flow/pins_115.tcl flow/scan_swap.tcl
COMPACT_REPORT_FILES    := flow/clocks.tcl flow/report_clocks.tcl flow/report_groups.tcl flow/report_endpoints.tcl
# The flow leaves scan_en and scan_mode switching (constraints/spr_140_func.sdc)
COMPACT_FLOW_ENV        := SPR_SCAN_EN_FREE=1 SPR_SCAN_MODE_FREE=1
COMPACT_SETTINGS         = $(LAYOUT_SETTINGS) $(COMPACT_FLOW_ENV)

# ------------------------------------------------------------------------------
# Layout folder
# ------------------------------------------------------------------------------
# $(1) folder, $(2) settings file, $(3) gate for the release's overflow gate,
# $(4) spare-island configuration. Stage by stage as in flow/spr140.mk, with
# the spare islands planned on the folder's own placed layout.
define compact_layout
$(1)/common.files := flow/setup.tcl flow/settings.tcl flow/settings_140.tcl flow/settings_compact.tcl $(2) $(COMPACT_SDC)
$(1)/run := LAYOUT_DIR=$(1) LAYOUT_NETLIST=$(COMPACT_NETLIST) LAYOUT_SDC=$(COMPACT_SDC) LAYOUT_GRADE=$(2) \
            $(COMPACT_FLOW_ENV) $(PNR_RUN) -no_splash -threads $(LAYOUT_THREADS)

$(1)/1_floorplan.sha: $(COMPACT_NETLIST) FORCE
	$$(call content_stamp,$(COMPACT_FLOORPLAN_FILES) $$($(1)/common.files) $(COMPACT_NETLIST),$$(COMPACT_SETTINGS))
$(1)/2_pdn.sha: $(1)/1_floorplan.sha FORCE
	$$(call content_stamp,flow/pdn.tcl $$($(1)/common.files) $$<,$$(COMPACT_SETTINGS))
$(1)/3_scan.sha: $(1)/2_pdn.sha FORCE
	$$(call content_stamp,flow/scan_stitch.tcl $$($(1)/common.files) $$<,$$(COMPACT_SETTINGS))
$(1)/4_gplace.sha: $(1)/3_scan.sha FORCE
	$$(call content_stamp,flow/global_place.tcl $$($(1)/common.files) $$<,$$(COMPACT_SETTINGS))
$(1)/5_placed.sha: $(1)/4_gplace.sha FORCE
	$$(call content_stamp,flow/detail_place.tcl flow/report_groups.tcl flow/report_endpoints.tcl \
	    $$($(1)/common.files) $$<,$$(COMPACT_SETTINGS))
$(1)/spares/plan.sha: $(1)/5_placed.sha FORCE
	$$(call content_stamp,scripts/spare_plan_140.py scripts/spare_plan.py scripts/spare_check.py \
	    $(4) $$<,)
$(1)/5_spares.sha: $(1)/spares/plan.sha FORCE
	$$(call content_stamp,flow/spares_place.tcl flow/report_groups.tcl $$($(1)/common.files) $$<,$$(COMPACT_SETTINGS))
$(1)/6_cts.sha: $(1)/5_spares.sha FORCE
	$$(call content_stamp,flow/cts.tcl $(COMPACT_REPORT_FILES) $$($(1)/common.files) $$<,$$(COMPACT_SETTINGS))
$(1)/7_groute.sha: $(1)/6_cts.sha FORCE
	$$(call content_stamp,flow/global_route.tcl $(COMPACT_REPORT_FILES) $$($(1)/common.files) $$<,$$(COMPACT_SETTINGS))
$(1)/8_route.sha: $(1)/7_groute.sha FORCE
	$$(call content_stamp,flow/detail_route.tcl $$($(1)/common.files) $$<,$$(COMPACT_SETTINGS))
$(1)/9_final.sha: $(1)/8_route.sha FORCE
	$$(call content_stamp,flow/final.tcl $(COMPACT_REPORT_FILES) $$($(1)/common.files) $$<,$$(COMPACT_SETTINGS))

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
	python3 scripts/spare_plan_140.py --def $(1)/5_placed.def --config $(4) \
	    --lef $(SPR140_SPARES_LEF) --macro-lef $(SPR140_MACRO_LEF) --out $(1)/spares/plan.json \
	    --png $(1)/spares/plan.png > $(1)/spares/plan.log 2>&1 || { cat $(1)/spares/plan.log; exit 1; }
	cat $(1)/spares/plan.log

$(1)/5_spares.odb: $(1)/5_spares.sha $(1)/5_placed.odb $(1)/spares/plan.tcl
	SPARES_PLAN=$(1)/spares/plan.tcl $$($(1)/run) -log $(1)/5_spares.log flow/spares_place.tcl

$(1)/6_cts.odb: $(1)/6_cts.sha $(1)/5_spares.odb
	$$($(1)/run) -log $(1)/6_cts.log flow/cts.tcl

# The release's detailed routing starts only from a global route without
# overflow. A trial goes on to detailed routing with its overflow noted, since
# the router's markers are part of what the trial measures.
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

$(1)/final.gds: $(1)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$$< -rd gds=$$@

$(1)/final.png: $(1)/final.def flow/picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def=$$< -rd png=$$@ -rd outlines=0
endef

$(eval $(call compact_layout,$(COMPACT_LAYOUT),$(COMPACT_GRADE),gate,$(COMPACT_SPARES_CONFIG)))
$(foreach trial,$(COMPACT_TRIALS),\
    $(eval $(call compact_layout,$(COMPACT_TRIALS_DIR)/$(trial),flow/trials/outline_$(trial).tcl,,$(COMPACT_SPARES_CONFIG))))
$(foreach trial,$(COMPACT_CEILING_TRIALS),\
    $(eval $(call compact_layout,$(COMPACT_TRIALS_DIR)/$(trial),flow/trials/outline_$(trial:_ceiling=).tcl,,$(COMPACT_CEILING_SPARES))))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: compact-floorplan compact-place compact-spares compact-cts compact-groute compact-route compact-final \
        compact-picture $(addprefix compact-trial-,$(COMPACT_TRIALS) $(COMPACT_CEILING_TRIALS))

compact-floorplan: $(COMPACT_LAYOUT)/1_floorplan.odb
compact-place:     $(COMPACT_LAYOUT)/5_placed.odb
compact-spares:    $(COMPACT_LAYOUT)/5_spares.odb
compact-cts:       $(COMPACT_LAYOUT)/6_cts.odb
compact-groute:    $(COMPACT_LAYOUT)/7_groute.odb
compact-route:     $(COMPACT_LAYOUT)/8_route.odb
compact-final:     $(COMPACT_LAYOUT)/final.def $(COMPACT_LAYOUT)/final.gds
compact-picture:   $(COMPACT_LAYOUT)/final.png

# A trial outline through detailed routing, with its picture
$(foreach trial,$(COMPACT_TRIALS) $(COMPACT_CEILING_TRIALS),$(eval compact-trial-$(trial): \
    $(COMPACT_TRIALS_DIR)/$(trial)/final.def $(COMPACT_TRIALS_DIR)/$(trial)/final.png))

# ------------------------------------------------------------------------------
# Sign-off slack of a trial outline
# ------------------------------------------------------------------------------
# The release's configuration with the trial's routed layout in place of the
# release's, written into the trial folder, and sign-off's slack check on it
define compact_trial_slack
.PHONY: compact-trial-slack-$(1)
compact-trial-slack-$(1): $(COMPACT_TRIALS_DIR)/$(1)/final.def $(COMPACT_TRIALS_DIR)/$(1)/final.gds signoff/spr_compact.toml
	sed -e 's|^def   = "$(COMPACT_LAYOUT)/final.def"|def   = "$(COMPACT_TRIALS_DIR)/$(1)/final.def"|' \
	    -e 's|^gds   = "$(COMPACT_LAYOUT)/final.gds"|gds   = "$(COMPACT_TRIALS_DIR)/$(1)/final.gds"|' \
	    signoff/spr_compact.toml > $(COMPACT_TRIALS_DIR)/$(1)/signoff.toml
	grep -q '^def   = "$(COMPACT_TRIALS_DIR)/$(1)/final.def"' $(COMPACT_TRIALS_DIR)/$(1)/signoff.toml
	signoff run $(COMPACT_TRIALS_DIR)/$(1)/signoff.toml --only slack $$(SIGNOFF_FLAGS) --out build/signoff/trial_$(1)
endef

$(foreach trial,$(COMPACT_TRIALS) $(COMPACT_CEILING_TRIALS),$(eval $(call compact_trial_slack,$(trial))))

# ------------------------------------------------------------------------------
# Hand-off views and checks of the release
# ------------------------------------------------------------------------------
-include flow/compact_handoff.mk
-include signoff/scripts_compact.mk

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The worst setup paths of a sign-off run over the die, with the flow's final
# report for the classes that sign-off's report leaves out, and the track usage
# of the routed layout with the global router's congested gcells, which it
# writes only when some are left. A trial's: make compact-congestion-picture-TRIAL.
COMPACT_PATHS_RUN ?= build/signoff/spr_compact

.PHONY: compact-paths-picture compact-congestion-picture

compact-paths-picture: $(COMPACT_LAYOUT)/final.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/paths_picture.py -rd def=$< \
	    -rd report=$(COMPACT_PATHS_RUN)/timing/func/slow_1p08V_125C/setup.rpt,$(COMPACT_LAYOUT)/9_final.timing.rpt \
	    -rd slacks=$(COMPACT_PATHS_RUN)/timing/func/slow_1p08V_125C/sta.tsv \
	    -rd png=$(COMPACT_LAYOUT)/paths.png

define compact_congestion
.PHONY: compact-congestion-picture$(2)
compact-congestion-picture$(2): $(1)/8_route.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/congestion_picture.py -rd def=$(1)/8_route.def \
	    $$$$([ -f $(1)/7_groute.congestion.rpt ] && echo -rd congestion=$(1)/7_groute.congestion.rpt) \
	    -rd png=$(1)/congestion.png > $(1)/congestion.rpt
	cat $(1)/congestion.rpt
endef

$(eval $(call compact_congestion,$(COMPACT_LAYOUT),))
$(foreach trial,$(COMPACT_TRIALS) $(COMPACT_CEILING_TRIALS),\
    $(eval $(call compact_congestion,$(COMPACT_TRIALS_DIR)/$(trial),-$(trial))))

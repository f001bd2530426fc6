# ==============================================================================
# spares.mk: release 1.2 spare-cell islands on the release 1.1 database
# ==============================================================================

SPARES_DIR    := build/spares
SPARES_LAYOUT := $(SPARES_DIR)/layout
SPARES_CONFIG := flow/spares.json
SPARES_PLAN   := $(SPARES_DIR)/plan.tcl
SPARES_LEF    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
# The start is the release 1.1 database that make eco builds.
SPARES_START_DIR := $(ECO_LAYOUT)
SPARES_RUN     = LAYOUT_DIR=$(SPARES_LAYOUT) LAYOUT_SDC=constraints/spr_func.sdc SPR_SCAN_EN_FREE=1 \
                 SPARES_START=$(SPARES_START_DIR)/final.odb SPARES_PLAN=$(SPARES_PLAN) \
                 $(PNR_RUN) -no_splash -threads $(LAYOUT_THREADS)
SPARES_COMMON  = flow/setup.tcl flow/settings.tcl constraints/spr_func.sdc

.PHONY: spares spares-plan spares-picture

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
# Island places on the routed release 1.1 layout (doc/plan.rst section 11)
spares-plan: $(SPARES_PLAN)

$(SPARES_DIR)/plan.sha: $(SPARES_START_DIR)/final.def FORCE
	$(call content_stamp,scripts/spare_plan.py $(SPARES_CONFIG) $(SPARES_LEF) $(SPARES_START_DIR)/final.def,)

$(SPARES_PLAN): $(SPARES_DIR)/plan.sha
	python3 scripts/spare_plan.py --def $(SPARES_START_DIR)/final.def --config $(SPARES_CONFIG) \
	    --lef $(SPARES_LEF) --out $(SPARES_DIR)/plan.json --png $(SPARES_DIR)/plan.png | tee $(SPARES_DIR)/plan.log

# ------------------------------------------------------------------------------
# Stages on the routed database
# ------------------------------------------------------------------------------
$(SPARES_LAYOUT)/spares_groute.sha: $(SPARES_DIR)/plan.sha FORCE
	$(call content_stamp,flow/spares.tcl $(SPARES_COMMON) $(SPARES_DIR)/plan.sha,$(LAYOUT_SETTINGS))
$(SPARES_LAYOUT)/spares_route.sha: $(SPARES_LAYOUT)/spares_groute.sha FORCE
	$(call content_stamp,flow/spares_route.tcl $(SPARES_COMMON) $<,$(LAYOUT_SETTINGS))
$(SPARES_LAYOUT)/final.sha: $(SPARES_LAYOUT)/spares_route.sha FORCE
	$(call content_stamp,flow/final.tcl flow/clocks.tcl flow/report_clocks.tcl flow/report_groups.tcl \
	    $(SPARES_COMMON) $<,$(LAYOUT_SETTINGS))

# Islands into filler sites, ties, and global routes of the tie nets
$(SPARES_LAYOUT)/spares_groute.odb: $(SPARES_LAYOUT)/spares_groute.sha $(SPARES_PLAN) $(SPARES_START_DIR)/final.odb
	$(SPARES_RUN) -log $(SPARES_LAYOUT)/spares_groute.log flow/spares.tcl

# Routing must end clean, as in the release 1.0 flow.
$(SPARES_LAYOUT)/spares_route.odb: $(SPARES_LAYOUT)/spares_route.sha $(SPARES_LAYOUT)/spares_groute.odb
	$(SPARES_RUN) -log $(SPARES_LAYOUT)/spares_route.log flow/spares_route.tcl
	@if [ ! -f $(SPARES_LAYOUT)/spares_route.drc.rpt ] || [ ! -f $(SPARES_LAYOUT)/spares_route.antenna.rpt ] \
	        || [ -s $(SPARES_LAYOUT)/spares_route.drc.rpt ] || grep -q 'violation' $(SPARES_LAYOUT)/spares_route.antenna.rpt; then \
	    mv $@ $@.failed; echo "routing of the tie nets left violations" >&2; exit 1; fi

$(SPARES_LAYOUT)/final.def $(SPARES_LAYOUT)/final.v $(SPARES_LAYOUT)/final.spef &: \
        $(SPARES_LAYOUT)/final.sha $(SPARES_LAYOUT)/spares_route.odb
	LAYOUT_ROUTED=spares_route $(SPARES_RUN) -log $(SPARES_LAYOUT)/final.log flow/final.tcl

$(SPARES_LAYOUT)/final.gds: $(SPARES_LAYOUT)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$< -rd gds=$@

spares: $(SPARES_LAYOUT)/final.def $(SPARES_LAYOUT)/final.gds

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# The die and macros with the islands marked
spares-picture: $(SPARES_LAYOUT)/final.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/spares_picture.py -rd def=$< \
	    -rd cells=$(SPARES_LAYOUT)/spare_cells.txt -rd png=$(SPARES_LAYOUT)/spares.png
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$< -rd png=$(SPARES_LAYOUT)/final.png -rd outlines=0

# ------------------------------------------------------------------------------
# Hand-off views of release 1.2
# ------------------------------------------------------------------------------
SPARES_HANDOFF_DIR := $(SPARES_DIR)/handoff

.PHONY: spares-handoff
spares-handoff: private VIEW_LAYOUT := $(SPARES_LAYOUT)
spares-handoff: private VIEW_DIR    := $(SPARES_HANDOFF_DIR)
spares-handoff: spares $(SPARES_LAYOUT)/final.spef flow/handoff.tcl flow/handoff_sdc.tcl
	$(handoff_recipe)

# ------------------------------------------------------------------------------
# Equivalence of the layout with spares against the release 1.1 RTL
# ------------------------------------------------------------------------------
SPARES_EQUIV_DIR := $(SPARES_DIR)/equivalence

.PHONY: spares-equivalence
spares-equivalence: $(SPARES_LAYOUT)/final.def
	rm -f $(SPARES_EQUIV_DIR)/passed
	$(EQUIV_RUN) --netlist $(SPARES_LAYOUT)/final.v --stages $(ECO_SYNTH)/stages --out $(SPARES_EQUIV_DIR)/run \
	    --parameter SEGMENTS=$(SEGMENTS) --scan $(ECO_RTL)
	touch $(SPARES_EQUIV_DIR)/passed

# ------------------------------------------------------------------------------
# Clock taps for a later fix
# ------------------------------------------------------------------------------
.PHONY: spares-clock
spares-clock: $(SPARES_LAYOUT)/final.def
	LAYOUT_DIR=$(SPARES_LAYOUT) LAYOUT_SDC=constraints/spr_func.sdc \
	    $(PNR_RUN) -no_splash -threads 4 -log $(SPARES_LAYOUT)/spares_clock.log flow/spares_clock.tcl

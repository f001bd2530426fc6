# ==============================================================================
# metal.mk: release 1.3 metal-only fix on the release 1.2 database
# ==============================================================================

METAL_DIR     := build/metal
METAL_SRC     := $(METAL_DIR)/src
METAL_PATCHES := $(ECO_PATCHES) eco/frame_long.patch
METAL_RUNS    := $(ECO_RUNS) eco/frame_long_runs.json
METAL_SYNTH   := $(METAL_DIR)/synth
METAL_LAYOUT  := $(METAL_DIR)/layout

.PHONY: metal-source metal-synth

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
# The release 1.1 patch first, then the fix, on a copy of rtl/, tb/ and model/
metal-source: $(METAL_SRC)/design.json

$(METAL_DIR)/source.sha: FORCE
	$(call content_stamp,$(METAL_RUNS) $(METAL_PATCHES) design.json scripts/eco_source.py \
	    $(shell find $(ECO_COPIED) -type f -not -path "*/__pycache__/*" | sort),)

$(METAL_SRC)/design.json: $(METAL_DIR)/source.sha
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_COPIED) $(METAL_SRC)/
	set -e; for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch; done
	python3 scripts/eco_source.py --design design.json --copy $(METAL_SRC) --copied $(ECO_COPIED) \
	    --runs $(METAL_RUNS)

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------
# Only sign-off's equivalence reads this netlist: the layout keeps every cell
# of release 1.2 and changes wires alone.
METAL_RTL := $(addprefix $(METAL_SRC)/,$(RTL))

$(METAL_SYNTH)/inputs.sha $(METAL_SYNTH)/spr.v: private SYNTH_FILES := $(METAL_RTL)
$(METAL_SYNTH)/inputs.sha $(METAL_SYNTH)/spr.v: private SYNTH_SEGMENTS := $(SEGMENTS)

$(METAL_SYNTH)/inputs.sha: $(METAL_SRC)/design.json FORCE
	[ "$$(python3 -c 'import json; print(" ".join(json.load(open("$<"))["files"]))')" = "$(METAL_RTL)" ]
	$(call content_stamp,$(SYNTH_FILES) $(SDC_FUNC) $(SYNTH_TOOL_FILES),SEGMENTS=$(SYNTH_SEGMENTS))

$(METAL_SYNTH)/spr.v: $(METAL_SYNTH)/inputs.sha
	$(synth_recipe)

metal-synth: $(METAL_SYNTH)/spr.v

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
# Spares and logic nets of the fix, on the routed release 1.2 layout
METAL_PLAN      := $(METAL_DIR)/plan.tcl
METAL_START_DIR := $(SPARES_LAYOUT)
METAL_RUN        = LAYOUT_DIR=$(METAL_LAYOUT) LAYOUT_SDC=constraints/spr_func.sdc SPR_SCAN_EN_FREE=1 \
                   METAL_START=$(METAL_START_DIR)/final.odb METAL_PLAN=$(METAL_PLAN) \
                   $(PNR_RUN) -no_splash -threads $(LAYOUT_THREADS)
METAL_COMMON     = flow/setup.tcl flow/settings.tcl constraints/spr_func.sdc

.PHONY: metal metal-plan

metal-plan: $(METAL_PLAN)

$(METAL_DIR)/plan.sha: $(METAL_START_DIR)/final.def FORCE
	$(call content_stamp,scripts/metal_plan.py scripts/eco_patch.py scripts/liberty.py scripts/netlist.py \
	    $(SPARES_DIR)/plan.json $(METAL_START_DIR)/final.def,)

$(METAL_PLAN): $(METAL_DIR)/plan.sha
	python3 scripts/metal_plan.py --def $(METAL_START_DIR)/final.def --spares $(SPARES_DIR)/plan.json \
	    --out $(METAL_DIR)/plan.json --tcl $@ | tee $(METAL_DIR)/plan.log

# ------------------------------------------------------------------------------
# Stages on the routed database
# ------------------------------------------------------------------------------
$(METAL_LAYOUT)/metal_groute.sha: $(METAL_DIR)/plan.sha FORCE
	$(call content_stamp,flow/metal.tcl flow/clocks.tcl $(METAL_COMMON) $(METAL_DIR)/plan.sha,$(LAYOUT_SETTINGS))
$(METAL_LAYOUT)/metal_route.sha: $(METAL_LAYOUT)/metal_groute.sha FORCE
	$(call content_stamp,flow/metal_route.tcl $(METAL_COMMON) $<,$(LAYOUT_SETTINGS))
$(METAL_LAYOUT)/final.sha: $(METAL_LAYOUT)/metal_route.sha FORCE
	$(call content_stamp,flow/final.tcl flow/clocks.tcl flow/report_clocks.tcl flow/report_groups.tcl \
	    $(METAL_COMMON) $<,$(LAYOUT_SETTINGS))

# Connection edits and global routes of the changed nets
$(METAL_LAYOUT)/metal_groute.odb: $(METAL_LAYOUT)/metal_groute.sha $(METAL_PLAN) $(METAL_START_DIR)/final.odb
	$(METAL_RUN) -log $(METAL_LAYOUT)/metal_groute.log flow/metal.tcl

# Detailed routes with every other wire held; they must end clean.
$(METAL_LAYOUT)/metal_route.odb: $(METAL_LAYOUT)/metal_route.sha $(METAL_LAYOUT)/metal_groute.odb
	$(METAL_RUN) -log $(METAL_LAYOUT)/metal_route.log flow/metal_route.tcl
	@if [ ! -f $(METAL_LAYOUT)/metal_route.drc.rpt ] || [ ! -f $(METAL_LAYOUT)/metal_route.antenna.rpt ] \
	        || [ -s $(METAL_LAYOUT)/metal_route.drc.rpt ] || grep -q 'violation' $(METAL_LAYOUT)/metal_route.antenna.rpt; then \
	    mv $@ $@.failed; echo "routing of the changed nets left violations" >&2; exit 1; fi

$(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/final.v $(METAL_LAYOUT)/final.spef &: \
        $(METAL_LAYOUT)/final.sha $(METAL_LAYOUT)/metal_route.odb
	LAYOUT_ROUTED=metal_route $(METAL_RUN) -log $(METAL_LAYOUT)/final.log flow/final.tcl

$(METAL_LAYOUT)/final.gds: $(METAL_LAYOUT)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$< -rd gds=$@

metal: $(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/final.gds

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

# The die, macros and islands with the used spares and the fix's wires, and
# a second picture framed on the fix
.PHONY: metal-picture
metal-picture: $(METAL_LAYOUT)/final.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/metal_picture.py -rd def=$< \
	    -rd plan=$(METAL_DIR)/plan.json -rd nets=$(METAL_LAYOUT)/metal_nets.txt \
	    -rd png=$(METAL_LAYOUT)/metal.png -rd zoom=$(METAL_LAYOUT)/metal_zoom.png
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$< -rd png=$(METAL_LAYOUT)/final.png -rd outlines=0

# ------------------------------------------------------------------------------
# Timing of the fix
# ------------------------------------------------------------------------------
# On the layout and parasitics of the sign-off run, one corner a session: the
# new register's clock arrival against the registers within 200 um, and the
# worst paths through the used spares.
METAL_SIGNOFF_DIR ?= build/signoff/spr_metal

.PHONY: metal-timing
metal-timing:
	set -e; for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    METAL_CORNER=$$corner METAL_SIGNOFF=$(METAL_SIGNOFF_DIR) METAL_PLAN_JSON=$(METAL_DIR)/plan.json \
	        $(STA_RUN) -no_splash flow/metal_timing.tcl > $(METAL_DIR)/timing-$$corner.log 2>&1 \
	        || { tail -5 $(METAL_DIR)/timing-$$corner.log; exit 1; }; \
	    grep '^metal ' $(METAL_DIR)/timing-$$corner.log; \
	done

# ------------------------------------------------------------------------------
# Hand-off views of release 1.3
# ------------------------------------------------------------------------------
METAL_HANDOFF_DIR := $(METAL_DIR)/handoff

.PHONY: metal-handoff
metal-handoff: private VIEW_LAYOUT := $(METAL_LAYOUT)
metal-handoff: private VIEW_DIR    := $(METAL_HANDOFF_DIR)
metal-handoff: metal $(METAL_LAYOUT)/final.spef flow/handoff.tcl flow/handoff_sdc.tcl
	$(handoff_recipe)

# ------------------------------------------------------------------------------
# Equivalence of the fixed layout against the patched RTL
# ------------------------------------------------------------------------------
METAL_EQUIV_DIR := $(METAL_DIR)/equivalence

# The spare flip-flop and clock gate of the fix keep their spare names in the
# layout. The equivalence checker's copy of the netlist gives them the names of the RTL's
# register and gate, which the synthesis of the patched sources gives too,
# taking the cells from the plan by their role.
METAL_EQUIV_NAMES := status='u_settings.frame_long_status$$_DFF_PP0_' gate='u_settings.u_frame_long_gate.u_gate'

.PHONY: metal-equivalence
metal-equivalence: $(METAL_LAYOUT)/final.def $(METAL_SYNTH)/spr.v
	rm -f $(METAL_EQUIV_DIR)/passed
	renames=$$(python3 -c 'import json, sys; cells = {entry["role"]: entry["cell"] for entry in json.load(open(sys.argv[1]))["used"]}; print(" ".join(f"--rename={cells[role]}={name}" for role, name in (word.split("=", 1) for word in sys.argv[2:])))' \
	    $(METAL_DIR)/plan.json $(METAL_EQUIV_NAMES)) && \
	$(EQUIV_RUN) --netlist $(METAL_LAYOUT)/final.v --stages $(METAL_SYNTH)/stages --out $(METAL_EQUIV_DIR)/run \
	    --parameter SEGMENTS=$(SEGMENTS) --scan $$renames $(METAL_RTL)
	touch $(METAL_EQUIV_DIR)/passed

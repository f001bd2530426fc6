# ==============================================================================
# eco.mk: release 1.1 functional ECO on the release 1.0 database
# ==============================================================================

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/load_count.patch
ECO_RUNS     := eco/bench_runs.json
ECO_COPIED   := rtl tb model
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_LAYOUT   := $(ECO_DIR)/layout

.PHONY: eco-source eco-synth

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
# The patches apply to a copy, so that rtl/ and tb/ keep building release 1.0.
eco-source: $(ECO_SRC)/design.json

$(ECO_DIR)/source.sha: FORCE
	$(call content_stamp,$(ECO_RUNS) $(ECO_PATCHES) design.json scripts/eco_source.py \
	    $(shell find $(ECO_COPIED) -type f -not -path "*/__pycache__/*" | sort),)

$(ECO_SRC)/design.json: $(ECO_DIR)/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	python3 scripts/eco_source.py --design design.json --copy $(ECO_SRC) --copied $(ECO_COPIED) --runs $(ECO_RUNS)

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------
# The same script and constraints as release 1.0, on the patched RTL. The
# patches change files but add none, so the copy lists the same files.
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

$(ECO_SYNTH)/inputs.sha $(ECO_SYNTH)/spr.v: private SYNTH_FILES := $(ECO_RTL)
$(ECO_SYNTH)/inputs.sha $(ECO_SYNTH)/spr.v: private SYNTH_SEGMENTS := $(SEGMENTS)

$(ECO_SYNTH)/inputs.sha: $(ECO_SRC)/design.json FORCE
	[ "$$(python3 -c 'import json; print(" ".join(json.load(open("$<"))["files"]))')" = "$(ECO_RTL)" ]
	$(call content_stamp,$(SYNTH_FILES) $(SDC_FUNC) $(SYNTH_TOOL_FILES),SEGMENTS=$(SYNTH_SEGMENTS))

$(ECO_SYNTH)/spr.v: $(ECO_SYNTH)/inputs.sha
	$(synth_recipe)

eco-synth: $(ECO_SYNTH)/spr.v

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
# The start is the release 1.0 database that make final rebuilds.
ECO_START_DIR := build/spr
ECO_PATCH     := $(ECO_DIR)/patch.tcl
ECO_FROZEN    := signoff/spr_eco.frozen.toml
ECO_RUN        = LAYOUT_DIR=$(ECO_LAYOUT) LAYOUT_SDC=$(LAYOUT_SDC) SPR_SCAN_EN_FREE=1 \
                 ECO_START=$(ECO_START_DIR)/final.odb ECO_PATCH=$(ECO_PATCH) \
                 $(PNR_RUN) -no_splash -threads $(LAYOUT_THREADS)

.PHONY: eco eco-patch eco-frozen

$(ECO_DIR)/patch.sha: $(ECO_SYNTH)/spr.v $(ECO_START_DIR)/final.def FORCE
	$(call content_stamp,scripts/eco_patch.py scripts/liberty.py scripts/netlist.py \
	    $(ECO_SYNTH)/spr.v $(ECO_START_DIR)/final.def,)

eco-patch: $(ECO_PATCH)

$(ECO_PATCH): $(ECO_DIR)/patch.sha
	python3 scripts/eco_patch.py --layout $(ECO_START_DIR)/final.def --netlist $(ECO_SYNTH)/spr.v \
	    --out $@ --json $(ECO_DIR)/patch.json | tee $(ECO_DIR)/patch.log

# ------------------------------------------------------------------------------
# Stages on the routed database
# ------------------------------------------------------------------------------
$(ECO_LAYOUT)/eco_groute.sha: $(ECO_DIR)/patch.sha $(ECO_START_DIR)/9_final.sha FORCE
	$(call content_stamp,flow/eco.tcl flow/clocks.tcl $(LAYOUT_COMMON) \
	    $(ECO_DIR)/patch.sha $(ECO_START_DIR)/9_final.sha,$(LAYOUT_SETTINGS))
$(ECO_LAYOUT)/eco_route.sha: $(ECO_LAYOUT)/eco_groute.sha FORCE
	$(call content_stamp,flow/eco_route.tcl $(LAYOUT_COMMON) $<,$(LAYOUT_SETTINGS))
$(ECO_LAYOUT)/final.sha: $(ECO_LAYOUT)/eco_route.sha FORCE
	$(call content_stamp,flow/final.tcl $(LAYOUT_TIMED) $<,$(LAYOUT_SETTINGS))

# Edits, dead gates, repair, placement in free sites, clock tree, scan chain
# and global routes
$(ECO_LAYOUT)/eco_groute.odb: $(ECO_LAYOUT)/eco_groute.sha $(ECO_PATCH) $(ECO_START_DIR)/final.odb
	$(ECO_RUN) -log $(ECO_LAYOUT)/eco_groute.log flow/eco.tcl

# Routing must end clean, as in the release 1.0 flow.
$(ECO_LAYOUT)/eco_route.odb: $(ECO_LAYOUT)/eco_route.sha $(ECO_LAYOUT)/eco_groute.odb
	$(ECO_RUN) -log $(ECO_LAYOUT)/eco_route.log flow/eco_route.tcl
	@if [ ! -f $(ECO_LAYOUT)/eco_route.drc.rpt ] || [ ! -f $(ECO_LAYOUT)/eco_route.antenna.rpt ] \
	        || [ -s $(ECO_LAYOUT)/eco_route.drc.rpt ] || grep -q 'violation' $(ECO_LAYOUT)/eco_route.antenna.rpt; then \
	    mv $@ $@.failed; echo "ECO routing left violations" >&2; exit 1; fi

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef &: \
        $(ECO_LAYOUT)/final.sha $(ECO_LAYOUT)/eco_route.odb
	LAYOUT_ROUTED=eco_route $(ECO_RUN) -log $(ECO_LAYOUT)/final.log flow/final.tcl

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$< -rd gds=$@

# The exceptions of the frozen check follow from the stage's cell list; the
# committed file must match it.
eco: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds
	python3 scripts/eco_frozen.py $(ECO_LAYOUT)/eco_cells.txt --toml $(ECO_FROZEN) --check

eco-frozen: $(ECO_LAYOUT)/final.def
	python3 scripts/eco_frozen.py $(ECO_LAYOUT)/eco_cells.txt --toml $(ECO_FROZEN)

# The die and macros with the cells that the patch added and removed, and a
# second picture framed on the patch
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/final.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco_picture.py -rd def=$< \
	    -rd start=$(ECO_START_DIR)/final.def -rd cells=$(ECO_LAYOUT)/eco_cells.txt \
	    -rd png=$(ECO_LAYOUT)/eco.png -rd zoom=$(ECO_LAYOUT)/eco_zoom.png
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$< -rd png=$(ECO_LAYOUT)/final.png -rd outlines=0

# ------------------------------------------------------------------------------
# Equivalence of the patched layout against the patched RTL
# ------------------------------------------------------------------------------
# Called directly, so that no synthesis folder of release 1.0 is redirected.
ECO_EQUIV_DIR := $(ECO_DIR)/equivalence

.PHONY: eco-equivalence
eco-equivalence: $(ECO_LAYOUT)/final.def
	rm -f $(ECO_EQUIV_DIR)/passed
	$(EQUIV_RUN) --netlist $(ECO_LAYOUT)/final.v --stages $(ECO_SYNTH)/stages --out $(ECO_EQUIV_DIR)/run \
	    --parameter SEGMENTS=$(SEGMENTS) --scan \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
	touch $(ECO_EQUIV_DIR)/passed

# ------------------------------------------------------------------------------
# Hand-off views of release 1.1
# ------------------------------------------------------------------------------
# The release 1.0 recipe on the patched layout, into a folder of its own
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff

.PHONY: eco-handoff
eco-handoff: private VIEW_LAYOUT := $(ECO_LAYOUT)
eco-handoff: private VIEW_DIR    := $(ECO_HANDOFF_DIR)
eco-handoff: eco $(ECO_LAYOUT)/final.spef flow/handoff.tcl flow/handoff_sdc.tcl
	$(handoff_recipe)

# ==============================================================================
# Makefile: build, layout and sign-off of spr
# ==============================================================================

include tools/tools.mk

SHELL    := /bin/bash
# Curve segment count: the top's own default unless given on the command line
ifndef SEGMENTS
SEGMENTS := $(shell sed -n 's/^ *parameter int SEGMENTS *= *\([0-9]*\).*/\1/p' rtl/spr.sv)
endif
CONFIG   := signoff/spr.toml
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/spr_func.sdc
LIBERTY  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: all synth sizing bench early equivalence size signoff FORCE
all: synth

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds the hash of a stage's inputs and settings, and is rewritten
# only when that hash changes, so a stage reruns on new content and never on
# a touched date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_DIR ?= build/synth

synth: $(SYNTH_DIR)/spr.v

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(RTL) $(SDC_FUNC) $(SYNTH_TOOL_FILES),SEGMENTS=$(SEGMENTS))

$(SYNTH_DIR)/spr.v: $(SYNTH_DIR)/inputs.sha
	$(SYNTH_RUN) $(SYNTH_DIR) $(SEGMENTS) $(SDC_FUNC) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(UNIT_COUNTS) $(SYNTH_DIR)/spr_hier.v $(addprefix --lib ,$(LIBERTY)) > $(SYNTH_DIR)/units.txt
	cat $(SYNTH_DIR)/units.txt

# Both settings of the curve segment count, for the sizing record
sizing:
	$(MAKE) synth SEGMENTS=16 SYNTH_DIR=build/synth/segments-16
	$(MAKE) synth SEGMENTS=8 SYNTH_DIR=build/synth/segments-8

# ------------------------------------------------------------------------------
# Equivalence of the last netlist against the RTL
# ------------------------------------------------------------------------------
EQUIV_NETLIST ?= $(SYNTH_DIR)/spr.v
EQUIV_SCAN    ?= 0
EQUIV_DIR     ?= build/equivalence

equivalence: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha: FORCE $(EQUIV_NETLIST)
	$(call content_stamp,$(EQUIV_NETLIST) $(RTL) $(EQUIV_TOOL_FILES),SEGMENTS=$(SEGMENTS) SCAN=$(EQUIV_SCAN))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha
	rm -f $@
	$(EQUIV_RUN) --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages --out $(EQUIV_DIR)/run \
	    --parameter SEGMENTS=$(SEGMENTS) $(if $(filter 1,$(EQUIV_SCAN)),--scan) $(RTL)
	cp $< $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
SYNTH_NETLIST := $(SYNTH_DIR)/spr.v
PLACED_DEF    ?= build/spr/placed.def

-include flow/layout.mk
-include signoff/scripts.mk
-include flow/eco.mk

# Stages that flow/layout.mk does not define yet (floorplan, place, cts,
# route, final) fail here rather than pass as empty targets.
.DEFAULT:
	@echo "$@: no rule; the layout stages are defined in flow/layout.mk" >&2
	@exit 1

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff-early

size: synth
	signoff run $(CONFIG) --only size --out build/signoff-size

# The project's own checks run even when sign-off fails, and either failure fails the target.
SIGNOFF_FLAGS ?= -j 8
SIGNOFF_OUT   ?= build/signoff/spr_eco
ECO_CONFIG    := signoff/spr_eco.toml

# Release 1.1: the 1.0 database, the ECO on it, and the checks on its layout
signoff: final eco
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); echo $$? > $(SIGNOFF_OUT).status
	$(MAKE) --no-print-directory project-checks-eco SIGNOFF_OUT=$(SIGNOFF_OUT)
	exit $$(cat $(SIGNOFF_OUT).status)

# Release 1.0 on its own database
SIGNOFF_1_0_OUT ?= build/signoff/spr

.PHONY: signoff-1.0

signoff-1.0: final
	mkdir -p $(SIGNOFF_1_0_OUT)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_1_0_OUT); echo $$? > $(SIGNOFF_1_0_OUT).status
	$(MAKE) --no-print-directory project-checks SIGNOFF_RUN=$(SIGNOFF_1_0_OUT) \
	    WORKLOAD_LOG=$(SIGNOFF_1_0_OUT)/bench/run.test=workload.log
	exit $$(cat $(SIGNOFF_1_0_OUT).status)

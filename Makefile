# ==============================================================================
# Makefile: build, layout and sign-off of spr
# ==============================================================================

include tools/tools.mk

SHELL    := /bin/bash
# Curve segment count: the top's own default
SEGMENTS := $(shell sed -n 's/^ *parameter int SEGMENTS *= *\([0-9]*\).*/\1/p' rtl/spr.sv)
CONFIG   := signoff/spr.toml
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/spr_func.sdc
LIBERTY  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# ------------------------------------------------------------------------------
# Release inputs
# ------------------------------------------------------------------------------
# Each release builds in folders of its own, from inputs that those folders
# fix. None of these may be set on the command line or in the environment,
# so that no setting can build a release folder from another release's
# sources or netlist.
RELEASE_INPUTS := SEGMENTS RTL SDC_FUNC LIBERTY SYNTH_DIR SYNTH_NETLIST SYNTH_FILES SYNTH_SEGMENTS \
                  LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_THREADS HANDOFF_THREADS VIEW_LAYOUT VIEW_DIR \
                  ECO_DIR ECO_SRC ECO_SYNTH ECO_LAYOUT ECO_START_DIR ECO_PATCH ECO_PATCHES ECO_FROZEN \
                  ECO_HANDOFF_DIR SPARES_DIR SPARES_LAYOUT SPARES_START_DIR SPARES_PLAN SPARES_CONFIG \
                  SPARES_HANDOFF_DIR SPARES_LEF ECO_RTL ECO_RUNS \
                  METAL_DIR METAL_SRC METAL_PATCHES METAL_RUNS METAL_SYNTH METAL_LAYOUT METAL_RTL METAL_PLAN \
                  METAL_START_DIR METAL_HANDOFF_DIR
$(foreach name,$(RELEASE_INPUTS),$(if $(filter command environment,$(origin $(name))),\
    $(error $(name) is fixed by the release folders and cannot be set from outside)))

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
SYNTH_DIR := build/synth
SIZING_DIRS := build/synth/segments-16 build/synth/segments-8

synth: $(SYNTH_DIR)/spr.v

# One rule for every synthesis folder; each folder fixes its sources and
# segment count.
SYNTH_FOLDERS := $(SYNTH_DIR) $(SIZING_DIRS)

$(SYNTH_DIR)/inputs.sha $(SYNTH_DIR)/spr.v: private SYNTH_FILES := $(RTL)
$(SYNTH_DIR)/inputs.sha $(SYNTH_DIR)/spr.v: private SYNTH_SEGMENTS := $(SEGMENTS)
$(foreach count,16 8,$(eval build/synth/segments-$(count)/inputs.sha build/synth/segments-$(count)/spr.v: \
    private SYNTH_FILES := $(RTL)))
$(foreach count,16 8,$(eval build/synth/segments-$(count)/inputs.sha build/synth/segments-$(count)/spr.v: \
    private SYNTH_SEGMENTS := $(count)))

$(addsuffix /inputs.sha,$(SYNTH_FOLDERS)): FORCE
	$(call content_stamp,$(SYNTH_FILES) $(SDC_FUNC) $(SYNTH_TOOL_FILES),SEGMENTS=$(SYNTH_SEGMENTS))

define synth_recipe
	$(SYNTH_RUN) $(@D) $(SYNTH_SEGMENTS) $(SDC_FUNC) $(SYNTH_FILES) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }
	$(UNIT_COUNTS) $(@D)/spr_hier.v $(addprefix --lib ,$(LIBERTY)) > $(@D)/units.txt
	cat $(@D)/units.txt
endef

$(addsuffix /spr.v,$(SYNTH_FOLDERS)): %/spr.v: %/inputs.sha
	$(synth_recipe)

# Both settings of the curve segment count, for the sizing record
sizing: $(addsuffix /spr.v,$(SIZING_DIRS))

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
-include flow/spares.mk
-include flow/metal.mk
-include flow/spr140.mk
-include signoff/scripts_140.mk
-include flow/compact.mk
-include flow/wide.mk
-include flow/lp.mk
-include flow/lp_handoff.mk
-include signoff/scripts_wide.mk
-include signoff/scripts_lp.mk

# Release 4.0 bench, coverage and mutants on the derivative's patched copy
.PHONY: ci-bench-wide
ci-bench-wide:
	$(MAKE) --no-print-directory wide-source
	signoff run signoff/spr_wide.toml --only $(CI_BENCH_CHECKS) --out build/ci-bench-wide

# The equivalence checker's proof of the 4.0 placed netlist, scan chains
# included, against the derivative's sources with scan held off
.PHONY: ci-equivalence-wide
ci-equivalence-wide:
	$(MAKE) --no-print-directory $(WIDE_LAYOUT)/placed.v
	$(EQUIV_RUN) --netlist $(WIDE_LAYOUT)/placed.v --stages $(WIDE_SYNTH)/stages --out build/ci-equivalence-wide \
	    --parameter SEGMENTS=$(SEGMENTS) --scan --top $(WIDE_TOP) --sram $(WIDE_MACRO) $(WIDE_RTL)

# The last netlist that CI builds in the flows of releases 2.0, 3.0 and 5.0:
# the placed layout with its spare islands, scan chains and spare flip-flops
# included, proven against the release's sources with scan held off. A copy
# with one gate changed must then be found different (exit 1).
# $(1) name, $(2) layout folder, $(3) run command of that folder,
# $(4) synthesis folder, $(5) sources, $(6) more options
define placed_equivalence
$(2)/5_spares.v: $(2)/5_spares.odb flow/stage_netlist.tcl
	LAYOUT_STAGE=5_spares $(3) -log $(2)/5_spares.v.log flow/stage_netlist.tcl
	grep -q '^module ' $$@

.PHONY: ci-equivalence-$(1)
ci-equivalence-$(1):
	$$(MAKE) --no-print-directory $(2)/5_spares.v
	$$(EQUIV_RUN) --netlist $(2)/5_spares.v --stages $(4)/stages --out build/ci-equivalence-$(1) \
	    --parameter SEGMENTS=$$(SEGMENTS) --scan $(6) $(5)
	python3 tests/cases/swap_gate_netlist.py $(2)/5_spares.v build/ci-equivalence-$(1)-swapped.v
	status=0; $$(EQUIV_RUN) --netlist build/ci-equivalence-$(1)-swapped.v --stages $(4)/stages \
	    --out build/ci-equivalence-$(1)-swapped --parameter SEGMENTS=$$(SEGMENTS) --scan $(6) $(5) || status=$$$$?; \
	if [ $$$$status != 1 ]; then \
	    echo "ci-equivalence-$(1): the copy with a changed gate ended with exit $$$$status, not 1" >&2; exit 1; fi
endef

$(eval $(call placed_equivalence,140,$(SPR140_LAYOUT),$(SPR140_RUN),$(SPR140_SYNTH),$(SPR140_RTL),))
$(eval $(call placed_equivalence,compact,$(COMPACT_LAYOUT),$($(COMPACT_LAYOUT)/run),$(SPR140_SYNTH),$(SPR140_RTL),))
$(eval $(call placed_equivalence,lp,$(LP_LAYOUT),$($(LP_LAYOUT)/run),$(LP_SYNTH),$(LP_RTL),\
    --top $(WIDE_TOP) --sram $(WIDE_MACRO)))

# The placed layouts of releases 2.0, 3.0 and 4.0 against their floorplan and
# scan targets, with each floorplan's measured utilisation as the start; the
# second run of each must fail on a copy with one macro mirrored.
# $(1) name, $(2) layout folder, $(3) limits, $(4) settings files, $(5) floorplan %
define floorplan_check
.PHONY: ci-floorplan-$(1)
ci-floorplan-$(1):
	$$(MAKE) --no-print-directory $(2)/placed.def
	python3 scripts/check_floorplan.py --def $(2)/placed.def --limits $(3) --settings $(4) --planned-pct $(5)
	python3 tests/cases/flip_macro_def.py $(2)/placed.def $(2)/flipped.def
	@if python3 scripts/check_floorplan.py --def $(2)/flipped.def --limits $(3) --settings $(4) \
	        --planned-pct $(5) > $(2)/flipped.txt; then \
	    echo "check_floorplan.py passed a mirrored macro" >&2; exit 1; fi
	@grep FAIL $(2)/flipped.txt
endef

$(eval $(call floorplan_check,140,$(SPR140_LAYOUT),signoff/spr_140.limits.toml,\
    flow/settings.tcl flow/settings_140.tcl,$(SPR140_PLANNED_UTIL)))
$(eval $(call floorplan_check,compact,$(COMPACT_LAYOUT),signoff/spr_compact.limits.toml,\
    flow/settings.tcl flow/settings_140.tcl flow/settings_compact.tcl,$(COMPACT_PLANNED_UTIL)))
$(eval $(call floorplan_check,wide,$(WIDE_LAYOUT),signoff/spr_wide.limits.toml,\
    flow/settings.tcl flow/settings_140.tcl flow/settings_compact.tcl flow/settings_wide.tcl,$(WIDE_PLANNED_UTIL)))

CI_STEPS += ci-bench-wide ci-equivalence-wide ci-equivalence-140 ci-equivalence-compact ci-equivalence-lp \
            ci-floorplan-140 ci-floorplan-compact ci-floorplan-wide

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
SIGNOFF_OUT   ?= build/signoff/spr_wide_lp

# Release 5.0: the power recovery of spr_wide, its views and checks. The
# earlier releases are built too, since their layouts must still come out
# byte for byte as released.
signoff: lp-final lp-handoff wide-final wide-handoff compact-final spr140-final final eco spares metal metal-synth
	mkdir -p $(SIGNOFF_OUT)
	signoff run $(LP_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); echo $$? > $(SIGNOFF_OUT).status
	$(MAKE) --no-print-directory project-checks-lp SIGNOFF_OUT=$(SIGNOFF_OUT) || echo 1 > $(SIGNOFF_OUT).status
	exit $$(cat $(SIGNOFF_OUT).status)

# Release 4.0: the wide-line derivative spr_wide, its views and checks
SIGNOFF_4_0_OUT     ?= build/signoff/spr_wide
WIDE_SIGNOFF_CONFIG := signoff/spr_wide.toml

.PHONY: signoff-4.0
signoff-4.0: wide-final wide-handoff compact-final spr140-final final eco spares metal metal-synth
	mkdir -p $(SIGNOFF_4_0_OUT)
	signoff run $(WIDE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_4_0_OUT); echo $$? > $(SIGNOFF_4_0_OUT).status
	$(MAKE) --no-print-directory project-checks-wide SIGNOFF_OUT=$(SIGNOFF_4_0_OUT) || echo 1 > $(SIGNOFF_4_0_OUT).status
	exit $$(cat $(SIGNOFF_4_0_OUT).status)

# Release 3.0: the 140 MHz block on the smaller outline, its views and checks
SIGNOFF_3_0_OUT        ?= build/signoff/spr_compact
COMPACT_SIGNOFF_CONFIG := signoff/spr_compact.toml

.PHONY: signoff-3.0
signoff-3.0: compact-final spr140-final final eco spares metal metal-synth
	mkdir -p $(SIGNOFF_3_0_OUT)
	signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_3_0_OUT); echo $$? > $(SIGNOFF_3_0_OUT).status
	$(MAKE) --no-print-directory project-checks-compact SIGNOFF_OUT=$(SIGNOFF_3_0_OUT) || echo 1 > $(SIGNOFF_3_0_OUT).status
	exit $$(cat $(SIGNOFF_3_0_OUT).status)

# Release 2.0: the 140 MHz grade's layout from synthesis, its views and checks
SIGNOFF_2_0_OUT       ?= build/signoff/spr_140
SPR140_SIGNOFF_CONFIG := signoff/spr_140.toml

.PHONY: signoff-2.0
signoff-2.0: spr140-final final eco spares metal metal-synth
	mkdir -p $(SIGNOFF_2_0_OUT)
	signoff run $(SPR140_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_2_0_OUT); echo $$? > $(SIGNOFF_2_0_OUT).status
	$(MAKE) --no-print-directory project-checks-140 SIGNOFF_OUT=$(SIGNOFF_2_0_OUT) || echo 1 > $(SIGNOFF_2_0_OUT).status
	exit $$(cat $(SIGNOFF_2_0_OUT).status)

# Release 1.3: the 1.0 database, the 1.1 ECO on it, the spares on that, the
# metal-only fix on those, and the checks on its layout. The fix's own timing
# report reads the sign-off run's parasitics.
SIGNOFF_1_3_OUT      ?= build/signoff/spr_metal
METAL_SIGNOFF_CONFIG := signoff/spr_metal.toml

.PHONY: signoff-1.3
signoff-1.3: final eco spares metal metal-synth
	mkdir -p $(SIGNOFF_1_3_OUT)
	signoff run $(METAL_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_1_3_OUT); echo $$? > $(SIGNOFF_1_3_OUT).status
	$(MAKE) --no-print-directory metal-timing METAL_SIGNOFF_DIR=$(SIGNOFF_1_3_OUT) || echo 1 > $(SIGNOFF_1_3_OUT).status
	$(MAKE) --no-print-directory project-checks-metal SIGNOFF_OUT=$(SIGNOFF_1_3_OUT) || echo 1 > $(SIGNOFF_1_3_OUT).status
	exit $$(cat $(SIGNOFF_1_3_OUT).status)

# Release 1.2 on its own database
SIGNOFF_1_2_OUT       ?= build/signoff/spr_spares
SPARES_SIGNOFF_CONFIG := signoff/spr_spares.toml

.PHONY: signoff-1.2
signoff-1.2: final eco spares
	mkdir -p $(SIGNOFF_1_2_OUT)
	signoff run $(SPARES_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_1_2_OUT); echo $$? > $(SIGNOFF_1_2_OUT).status
	$(MAKE) --no-print-directory project-checks-spares SIGNOFF_OUT=$(SIGNOFF_1_2_OUT)
	exit $$(cat $(SIGNOFF_1_2_OUT).status)

# Release 1.1 on its own database
SIGNOFF_1_1_OUT ?= build/signoff/spr_eco
ECO_CONFIG      := signoff/spr_eco.toml

.PHONY: signoff-1.1 signoff-1.0

signoff-1.1: final eco
	mkdir -p $(SIGNOFF_1_1_OUT)
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_1_1_OUT); echo $$? > $(SIGNOFF_1_1_OUT).status
	$(MAKE) --no-print-directory project-checks-eco SIGNOFF_OUT=$(SIGNOFF_1_1_OUT)
	exit $$(cat $(SIGNOFF_1_1_OUT).status)

# Release 1.0 on its own database
SIGNOFF_1_0_OUT ?= build/signoff/spr

signoff-1.0: final
	mkdir -p $(SIGNOFF_1_0_OUT)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_1_0_OUT); echo $$? > $(SIGNOFF_1_0_OUT).status
	$(MAKE) --no-print-directory project-checks SIGNOFF_RUN=$(SIGNOFF_1_0_OUT) \
	    WORKLOAD_LOG=$(SIGNOFF_1_0_OUT)/bench/run.test=workload.log
	exit $$(cat $(SIGNOFF_1_0_OUT).status)

# ==============================================================================
# scripts_compact.mk: project checks of release 3.0
# ==============================================================================

.PHONY: release-2.0-def project-checks-compact spare-check-compact spare-check-compact-faults \
        idle-groups idle-groups-fault compact-equivalence

# The release 2.0 layout is byte for byte the DEF of the sign-off run 026.
release-2.0-def:
	sha256sum --check --strict runs/release-2.0-def.sha256

# ------------------------------------------------------------------------------
# Spare checks
# ------------------------------------------------------------------------------
# The islands against the plan, ties, the flip-flops' clock, scan enable and
# chain links, the 200 um reach of every kind with each island removed in
# turn, and the fix of two registers with each island removed in turn
SPARE_CHECK_COMPACT = python3 scripts/spare_check_140.py --config $(COMPACT_SPARES_CONFIG) \
                          --plan $(COMPACT_LAYOUT)/spares/plan.json --lef $(SPR140_SPARES_LEF) \
                          --macro-lef $(SPR140_MACRO_LEF)

spare-check-compact: $(COMPACT_LAYOUT)/final.def
	$(SPARE_CHECK_COMPACT) --def $< --out $(SCRIPTS_DIR)/compact/spare_check

# Each faulty copy of the final layout must fail its own item: the inverters
# of the island that the most targets need as one of their two, one flip-flop
# of the island that the most targets need for a fix of two registers, and an
# input of a logic spare left open.
spare-check-compact-faults: $(COMPACT_LAYOUT)/final.def
	mkdir -p $(SCRIPTS_DIR)/compact/spare_faults
	set -e; faults=$(SCRIPTS_DIR)/compact/spare_faults; \
	for fault in "inverters removal inv" "flops fix size" "floating ties"; do \
	    set -- $$fault; \
	    name=$$1; \
	    python3 tests/cases/spare_faults_140.py $$name $< $(COMPACT_LAYOUT)/spares/plan.json $$faults/$$name.def; \
	    if $(SPARE_CHECK_COMPACT) --def $$faults/$$name.def --out $$faults/$$name > $$faults/$$name.txt; then \
	        echo "spare_check_140.py passed the $$name fault" >&2; exit 1; fi; \
	    shift; \
	    grep -E "^FAIL  [0-9]  $$*" $$faults/$$name.txt; \
	done
	rm -f $(SCRIPTS_DIR)/compact/spare_faults/*.def

# ------------------------------------------------------------------------------
# Idle power by group
# ------------------------------------------------------------------------------
# The three loads of power-loads split into the spare flip-flops with their
# share of the clock leaves, the rest of the clock tree and the other cells
IDLE_GROUPS = python3 scripts/idle_groups.py --clocks pclk cfg_clk --prefix spare_

idle-groups: $(FINAL_DEF)
	$(IDLE_GROUPS) --def $< --power $(SCRIPTS_DIR)/power --out $(SCRIPTS_DIR)/idle_groups

# A full-load table without one spare flip-flop must fail.
idle-groups-fault: $(FINAL_DEF)
	rm -rf $(SCRIPTS_DIR)/idle_fault
	set -e; power=$(SCRIPTS_DIR)/power; fault=$(SCRIPTS_DIR)/idle_fault/power; \
	for load in full half idle; do \
	    mkdir -p $$fault/$$load/power; \
	    cp $$power/$$load/report.json $$fault/$$load/report.json; \
	    cp $$power/$$load/power/instances.tsv $$fault/$$load/power/instances.tsv; \
	done; \
	awk -F'\t' '$$1 != "spare_00_flop0"' $$power/full/power/instances.tsv > $$fault/full/power/instances.tsv; \
	if $(IDLE_GROUPS) --def $< --power $$fault --out $(SCRIPTS_DIR)/idle_fault > $(SCRIPTS_DIR)/idle_fault/run.txt; then \
	    echo "idle_groups.py passed a table without spare_00_flop0" >&2; exit 1; fi; \
	grep -F "not in the table (spare_00_flop0)" $(SCRIPTS_DIR)/idle_fault/run.txt
	rm -rf $(SCRIPTS_DIR)/idle_fault/power

# ------------------------------------------------------------------------------
# Equivalence of the final netlist against the sources
# ------------------------------------------------------------------------------
COMPACT_EQUIV_DIR := $(COMPACT_DIR)/equivalence

compact-equivalence: $(COMPACT_LAYOUT)/final.def $(SPR140_SYNTH)/spr.v
	rm -f $(COMPACT_EQUIV_DIR)/passed
	$(EQUIV_RUN) --netlist $(COMPACT_LAYOUT)/final.v --stages $(SPR140_SYNTH)/stages \
	    --out $(COMPACT_EQUIV_DIR)/run --parameter SEGMENTS=$(SEGMENTS) --scan $(SPR140_RTL)
	touch $(COMPACT_EQUIV_DIR)/passed

# ------------------------------------------------------------------------------
# Checks on the 3.0 layout
# ------------------------------------------------------------------------------
# The checks of release 2.0 on the new layout and its views, the idle split by
# group, the pin check against the 2.0 abstract, the equivalence proof of the
# layout netlist, and the five earlier layouts rebuilt byte for byte. The
# floorplan figure is the one measured on the release's floorplan; the ceiling
# is the utilisation of the ceiling trial that routed clean (plan section 14.3).
COMPACT_PLANNED_UTIL := 69.8
COMPACT_UTIL_CEILING := 75.9
COMPACT_POWER_MW     := 46.228

COMPACT_CHECK_VARS = CHECKED_SYNTH=$(SPR140_SYNTH)/spr.v \
                     FLOORPLAN_DEF=$(COMPACT_LAYOUT)/1_floorplan.def \
                     PLACED_DEF=$(COMPACT_LAYOUT)/placed.def \
                     FINAL_DEF=$(COMPACT_LAYOUT)/final.def \
                     FINAL_NETLIST=$(COMPACT_LAYOUT)/final.v \
                     START_NETLIST= \
                     SPARE_PREFIX=spare_ \
                     DESIGN_JSON=$(SPR140_SRC)/design.json \
                     TOP_RTL=$(SPR140_SRC)/rtl/spr.sv \
                     SIGNOFF_CONFIG=signoff/spr_compact.toml \
                     SIGNOFF_RUN=$(SIGNOFF_OUT) \
                     WORKLOAD_LOG=$(SIGNOFF_OUT)/bench/run.test=workload.log \
                     PLANNED_UTIL=$(COMPACT_PLANNED_UTIL) \
                     UTIL_CEILING=$(COMPACT_UTIL_CEILING) \
                     POWER_FLAGS="--max-full-mw $(COMPACT_POWER_MW)" \
                     CHIP_GRID_SOURCES=signoff/spr_compact.sources.toml \
                     COMPACT_SIGNOFF_RUN=$(SIGNOFF_OUT) \
                     SCRIPTS_DIR=$(SCRIPTS_DIR)/compact \
                     PROJECT_CHECKS="scan-flush reset-xcheck gating-coverage power-loads idle-groups idle-groups-fault \
                                     utilisation latency ir-chip-grid handoff-check-compact scan-enable-timing \
                                     scan-enable-timing-fault spare-check-compact \
                                     spare-check-compact-faults pin-check-compact pin-check-compact-faults \
                                     compact-equivalence frame-long-mutants \
                                     release-1.0-def release-1.1-def release-1.2-def release-1.3-def release-2.0-def"

project-checks-compact:
	$(MAKE) --no-print-directory project-checks $(COMPACT_CHECK_VARS)

# ------------------------------------------------------------------------------
# CI of the release
# ------------------------------------------------------------------------------
# The 3.0 flow to the placed layout with its spare islands, and the early
# sign-off of its constraints and taps on that DEF
.PHONY: ci-place-compact ci-early-compact

ci-place-compact:
	$(MAKE) --no-print-directory compact-spares

ci-early-compact:
	signoff run signoff/spr_compact.toml --early $(COMPACT_LAYOUT)/5_spares.def --out build/ci-early-compact

CI_STEPS += ci-place-compact ci-early-compact

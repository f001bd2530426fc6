# ==============================================================================
# scripts.mk: project checks and the CI sequence
# ==============================================================================

SCRIPTS_DIR    ?= build/scripts
SYNTH_NETLIST  ?= $(SYNTH_DIR)/spr.v
FLOORPLAN_DEF  ?= build/spr/1_floorplan.def
PLACED_DEF     ?= build/spr/placed.def
PLACED_NETLIST ?= build/spr/placed.v
FINAL_DEF      ?= build/spr/final.def
FINAL_NETLIST  ?= build/spr/final.v
BENCH_OUT      ?= build/ci-bench
WORKLOAD_LOG   ?= $(BENCH_OUT)/bench/run.test=workload.log
SIGNOFF_CONFIG ?= signoff/spr.toml
PLANNED_UTIL   ?= 53
IR_SHARE_PCT   ?= 1.0

HANDOFF_CHECK_DIR ?= $(SCRIPTS_DIR)/handoff_check

.PHONY: scan-flush reset-xcheck gating-coverage power-loads utilisation latency ir-chip-grid \
        chip-grid-sources handoff-check project-checks

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------
scan-flush:
	python3 scripts/scan_flush.py $(FINAL_NETLIST) --out $(SCRIPTS_DIR)/scan_flush

reset-xcheck:
	python3 scripts/reset_xcheck.py --netlist $(SYNTH_NETLIST) --netlist $(FINAL_NETLIST) \
	    --out $(SCRIPTS_DIR)/reset_xcheck

gating-coverage:
	python3 scripts/gating_coverage.py $(SYNTH_NETLIST)
	python3 scripts/gating_coverage.py $(FINAL_NETLIST)

power-loads:
	python3 scripts/power_loads.py --config $(SIGNOFF_CONFIG) --out $(SCRIPTS_DIR)/power

# The plan fixes utilisation at the floorplan; placement and the tree add to it
utilisation:
	python3 scripts/utilisation.py $(FLOORPLAN_DEF) --expect $(PLANNED_UTIL)
	python3 scripts/utilisation.py $(PLACED_DEF) --placed
	python3 scripts/utilisation.py $(FINAL_DEF) --placed

latency:
	python3 scripts/latency.py $(WORKLOAD_LOG)

# The block's share of the IR-drop limit, with the supplies fed at the chip
# grid's crossings (doc/plan.rst section 6), from the sign-off run's drop
ir-chip-grid:
	python3 scripts/chip_grid.py check --def $(FINAL_DEF) --ir $(SIGNOFF_OUT)/ir --share-pct $(IR_SHARE_PCT)

chip-grid-sources:
	python3 scripts/chip_grid.py sources --def $(FINAL_DEF) --sources signoff/spr.sources.toml

# The views of the hand-off folder against the figures of the sign-off run
handoff-check: handoff
	python3 scripts/handoff_check.py --handoff $(HANDOFF_DIR) --signoff $(SIGNOFF_OUT) --rtl rtl/spr.sv \
	    --out $(HANDOFF_CHECK_DIR) --timer "$(STA_RUN) -no_splash -threads 2"

# Every check runs, and the last line counts them
PROJECT_CHECKS := scan-flush reset-xcheck gating-coverage power-loads utilisation latency ir-chip-grid \
                  handoff-check

project-checks:
	@$(call run_steps,$(PROJECT_CHECKS))

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
CI_PLACE        ?= place

.PHONY: ci ci-pytest ci-bench ci-place ci-equivalence ci-early ci-floorplan ci-scan ci-gating

ci-pytest:
	python3 -m pytest -q tests/

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_BENCH_CHECKS) --out $(BENCH_OUT)

ci-place:
	$(MAKE) --no-print-directory $(CI_PLACE)

ci-equivalence:
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_SCAN=1

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/ci-early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

ci-scan:
	python3 scripts/scan_flush.py $(PLACED_NETLIST) --out $(SCRIPTS_DIR)/ci_scan_flush

ci-gating:
	$(MAKE) --no-print-directory synth
	python3 scripts/gating_coverage.py $(SYNTH_NETLIST)

CI_STEPS := ci-pytest ci-bench ci-place ci-equivalence ci-early ci-floorplan ci-scan ci-gating

ci:
	@$(call run_steps,$(CI_STEPS))

# A failed step does not stop the ones after it, but fails the whole run.
define run_steps
passed=0; failed=0; failures=""; \
for step in $(1); do \
    echo "==== $$step"; \
    start=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step; then \
        passed=$$((passed + 1)); result=passed; \
    else \
        failed=$$((failed + 1)); failures="$$failures $$step"; result=FAILED; \
    fi; \
    echo "==== $$step $$result in $$(( $$(date +%s) - start )) s"; \
done; \
[ -z "$$failures" ] || echo "failed:$$failures"; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

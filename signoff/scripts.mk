# ==============================================================================
# scripts.mk: project checks and the CI sequence
# ==============================================================================

SCRIPTS_DIR    ?= build/scripts
SYNTH_NETLIST  ?= $(SYNTH_DIR)/spr.v
CHECKED_SYNTH  ?= $(SYNTH_NETLIST)
FLOORPLAN_DEF  ?= build/spr/1_floorplan.def
PLACED_DEF     ?= build/spr/placed.def
PLACED_NETLIST ?= build/spr/placed.v
FINAL_DEF      ?= build/spr/final.def
FINAL_NETLIST  ?= build/spr/final.v
BENCH_OUT      ?= build/ci-bench
WORKLOAD_LOG   ?= $(BENCH_OUT)/bench/run.test=workload.log
SIGNOFF_CONFIG ?= signoff/spr.toml
SIGNOFF_RUN    ?= build/signoff/spr
DESIGN_JSON    ?= design.json
TOP_RTL        ?= rtl/spr.sv
START_NETLIST  ?=
PLANNED_UTIL   ?= 53
IR_SHARE_PCT   ?= 1.0
UTIL_CEILING   ?=
POWER_FLAGS    ?=
SPARE_PREFIX   ?=
CHIP_GRID_SOURCES ?=

# Release 1.0 was signed off on the flow platform's older cell Liberty
HANDOFF_CHECK_DIR   ?= $(SCRIPTS_DIR)/handoff_check
HANDOFF_CHECK_FLAGS ?= --other-liberty
HANDOFF_BUILD       ?= handoff
HANDOFF_VIEWS       ?= build/handoff

.PHONY: scan-flush reset-xcheck gating-coverage power-loads utilisation latency ir-chip-grid \
        chip-grid-sources handoff-check scan-enable-timing scan-enable-timing-fault release-1.0-def release-1.1-def \
        spare-check spare-check-faults lef-unchanged \
        project-checks project-checks-eco project-checks-spares \
        release-1.2-def mask-check mask-check-faults spare-check-metal spare-check-metal-faults \
        scan-flush-metal-faults lef-unchanged-metal project-checks-metal \
        frame-long-mutants frame-long-mutants-faults

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------
scan-flush:
	python3 scripts/scan_flush.py $(FINAL_NETLIST) --out $(SCRIPTS_DIR)/scan_flush $(addprefix --start ,$(START_NETLIST)) \
	    $(addprefix --spares ,$(SPARE_PREFIX))

reset-xcheck:
	python3 scripts/reset_xcheck.py --design $(DESIGN_JSON) --netlist $(CHECKED_SYNTH) --netlist $(FINAL_NETLIST) \
	    --out $(SCRIPTS_DIR)/reset_xcheck

gating-coverage:
	python3 scripts/gating_coverage.py $(CHECKED_SYNTH)
	python3 scripts/gating_coverage.py $(FINAL_NETLIST) $(addprefix --spares ,$(SPARE_PREFIX))

power-loads:
	python3 scripts/power_loads.py --config $(SIGNOFF_CONFIG) --out $(SCRIPTS_DIR)/power $(POWER_FLAGS)

# The plan fixes utilisation at the floorplan; placement and the tree add to it
utilisation:
	python3 scripts/utilisation.py $(FLOORPLAN_DEF) --expect $(PLANNED_UTIL)
	python3 scripts/utilisation.py $(PLACED_DEF) --placed $(addprefix --max ,$(UTIL_CEILING))
	python3 scripts/utilisation.py $(FINAL_DEF) --placed $(addprefix --max ,$(UTIL_CEILING))

latency:
	python3 scripts/latency.py $(WORKLOAD_LOG)

# The block's share of the IR-drop limit, with the supplies fed at the chip
# grid's crossings (doc/plan.rst section 6), from the sign-off run's drop
ir-chip-grid:
	python3 scripts/chip_grid.py check --def $(FINAL_DEF) --ir $(SIGNOFF_RUN)/ir --share-pct $(IR_SHARE_PCT) \
	    $(addprefix --sources ,$(CHIP_GRID_SOURCES))

chip-grid-sources:
	python3 scripts/chip_grid.py sources --def $(FINAL_DEF) --sources signoff/spr.sources.toml

# The views of the hand-off folder against the figures of the sign-off run
handoff-check:
	$(MAKE) --no-print-directory $(HANDOFF_BUILD)
	python3 scripts/handoff_check.py --handoff $(HANDOFF_VIEWS) --signoff $(SIGNOFF_RUN) --rtl $(TOP_RTL) \
	    --out $(HANDOFF_CHECK_DIR) --timer "$(STA_RUN) -no_splash -threads 2" $(HANDOFF_CHECK_FLAGS)

# Every scan-enable pin of the layout netlist ends a setup and a hold path
# from scan_en in sign-off's shift timing. The fault is a copy of the slow and
# fast timing with one such hold path taken out, which must fail.
SCAN_ENABLE_FAULT = $(SCRIPTS_DIR)/scan_enable_fault

scan-enable-timing:
	python3 scripts/scan_enable_timing.py --netlist $(FINAL_NETLIST) --signoff $(SIGNOFF_RUN)

scan-enable-timing-fault:
	rm -rf $(SCAN_ENABLE_FAULT)
	mkdir -p $(SCAN_ENABLE_FAULT)/timing/shift/slow_1p08V_125C $(SCAN_ENABLE_FAULT)/timing/shift/fast_1p32V_m40C
	cp $(SIGNOFF_RUN)/timing/shift/slow_1p08V_125C/sta.tsv $(SCAN_ENABLE_FAULT)/timing/shift/slow_1p08V_125C/
	awk -F'\t' 'dropped || $$1 != "slack" || $$2 != "min" || $$7 != "scan_en" {print; next} {dropped = 1}' \
	    $(SIGNOFF_RUN)/timing/shift/fast_1p32V_m40C/sta.tsv > $(SCAN_ENABLE_FAULT)/timing/shift/fast_1p32V_m40C/sta.tsv
	if python3 scripts/scan_enable_timing.py --netlist $(FINAL_NETLIST) --signoff $(SCAN_ENABLE_FAULT) \
	        > $(SCAN_ENABLE_FAULT)/run.txt; then \
	    echo "scan_enable_timing.py passed a scan-enable pin without a hold path" >&2; exit 1; fi
	grep -E '^fast_1p32V_m40C +hold +[0-9]+ +1 .*FAIL$$' $(SCAN_ENABLE_FAULT)/run.txt
	[ "$$(grep -c 'FAIL$$' $(SCAN_ENABLE_FAULT)/run.txt)" = 2 ]

# The release 1.0 layout that the ECO starts from is byte for byte the DEF
# that a clean clone of 09325e1 built in run 013 (sha256sum of that file).
release-1.0-def:
	sha256sum --check --strict runs/release-1.0-def.sha256

# The release 1.1 layout that the spares start from is byte for byte the DEF
# that the clean clone of 7fe6fd9 built in run 015.
release-1.1-def:
	sha256sum --check --strict runs/release-1.1-def.sha256

# ------------------------------------------------------------------------------
# Spare-cell checks of release 1.2
# ------------------------------------------------------------------------------
# The islands against the plan, the reach rule, ties and loads, and which
# start nets the router touched
spare-check:
	python3 scripts/spare_check.py --def $(SPARES_LAYOUT)/final.def --start $(SPARES_START_DIR)/final.def \
	    --config $(SPARES_CONFIG) --plan $(SPARES_DIR)/plan.json --lef $(SPARES_LEF) --out $(SCRIPTS_DIR)/spare_check

# Each faulty copy of the layout must fail the spare check: one without island
# spare_05, and one with an input of that island left open.
spare-check-faults:
	mkdir -p $(SCRIPTS_DIR)/spare_faults
	set -e; for mode in island floating; do \
	    python3 tests/cases/spare_faults.py $$mode $(SPARES_LAYOUT)/final.def $(SCRIPTS_DIR)/spare_faults/$$mode.def; \
	    if python3 scripts/spare_check.py --def $(SCRIPTS_DIR)/spare_faults/$$mode.def \
	            --start $(SPARES_START_DIR)/final.def --config $(SPARES_CONFIG) --plan $(SPARES_DIR)/plan.json \
	            --lef $(SPARES_LEF) --out $(SCRIPTS_DIR)/spare_faults/$$mode > $(SCRIPTS_DIR)/spare_faults/$$mode.txt; then \
	        echo "spare_check.py passed the $$mode fault" >&2; exit 1; fi; \
	    grep FAIL $(SCRIPTS_DIR)/spare_faults/$$mode.txt; \
	done

# The spares change nothing at the block's edge, so the abstract is that of
# release 1.1.
lef-unchanged:
	$(MAKE) --no-print-directory eco-handoff spares-handoff
	cmp $(ECO_HANDOFF_DIR)/spr.lef $(SPARES_HANDOFF_DIR)/spr.lef
	@echo "lef-unchanged: $(SPARES_HANDOFF_DIR)/spr.lef equals $(ECO_HANDOFF_DIR)/spr.lef"

# Every check runs, and the last line counts them
PROJECT_CHECKS := scan-flush reset-xcheck gating-coverage power-loads utilisation latency ir-chip-grid \
                  handoff-check release-1.0-def

project-checks:
	@$(call run_steps,$(PROJECT_CHECKS))

# ------------------------------------------------------------------------------
# Project checks of release 1.1
# ------------------------------------------------------------------------------
# The same checks on the ECO's layout and its hand-off views. The floorplan
# and the placed DEF stay those of release 1.0, which the ECO does not redo,
# and the scan chains are compared with the netlist that the ECO started from.
ECO_CHECK_VARS = CHECKED_SYNTH=$(ECO_SYNTH)/spr.v \
                 FINAL_DEF=$(ECO_LAYOUT)/final.def \
                 FINAL_NETLIST=$(ECO_LAYOUT)/final.v \
                 START_NETLIST=$(ECO_START_DIR)/final.v \
                 DESIGN_JSON=$(ECO_SRC)/design.json \
                 TOP_RTL=$(ECO_SRC)/rtl/spr.sv \
                 SIGNOFF_CONFIG=signoff/spr_eco.toml \
                 SIGNOFF_RUN=$(SIGNOFF_OUT) \
                 WORKLOAD_LOG=$(SIGNOFF_OUT)/bench/run.test=workload.log \
                 HANDOFF_CHECK_FLAGS= \
                 HANDOFF_BUILD=eco-handoff \
                 HANDOFF_VIEWS=$(ECO_HANDOFF_DIR) \
                 SCRIPTS_DIR=$(SCRIPTS_DIR)/eco

project-checks-eco:
	$(MAKE) --no-print-directory project-checks $(ECO_CHECK_VARS)

# ------------------------------------------------------------------------------
# Project checks of release 1.2
# ------------------------------------------------------------------------------
# The release 1.1 checks on the layout with spares and its views, with the
# spare flip-flops counted apart, and the spare checks themselves. The scan
# chains are compared with those of release 1.1.
SPARES_CHECK_VARS = CHECKED_SYNTH=$(ECO_SYNTH)/spr.v \
                    FINAL_DEF=$(SPARES_LAYOUT)/final.def \
                    FINAL_NETLIST=$(SPARES_LAYOUT)/final.v \
                    START_NETLIST=$(ECO_LAYOUT)/final.v \
                    SPARE_PREFIX=spare_ \
                    DESIGN_JSON=$(ECO_SRC)/design.json \
                    TOP_RTL=$(ECO_SRC)/rtl/spr.sv \
                    SIGNOFF_CONFIG=signoff/spr_spares.toml \
                    SIGNOFF_RUN=$(SIGNOFF_1_2_OUT) \
                    WORKLOAD_LOG=$(SIGNOFF_1_2_OUT)/bench/run.test=workload.log \
                    HANDOFF_CHECK_FLAGS= \
                    HANDOFF_BUILD=spares-handoff \
                    HANDOFF_VIEWS=$(SPARES_HANDOFF_DIR) \
                    SCRIPTS_DIR=$(SCRIPTS_DIR)/spares \
                    PROJECT_CHECKS="$(PROJECT_CHECKS) release-1.1-def spare-check spare-check-faults lef-unchanged"

project-checks-spares:
	$(MAKE) --no-print-directory project-checks $(SPARES_CHECK_VARS)

# ------------------------------------------------------------------------------
# Project checks of release 1.3
# ------------------------------------------------------------------------------
# The release 1.2 layout that the fix starts from is byte for byte the DEF of
# the release run 018.
release-1.2-def:
	sha256sum --check --strict runs/release-1.2-def.sha256

# Only the routing layers, their cuts and their pin and text layers may
# differ from release 1.2.
mask-check:
	python3 scripts/mask_check.py $(METAL_LAYOUT)/final.gds --start $(SPARES_LAYOUT)/final.gds \
	    --out $(SCRIPTS_DIR)/mask_check

# Each copy is compared with the GDS it was made from. A flip-flop moved by
# one site must fail, and a wire added on Metal2 and Via1 alone must pass.
mask-check-faults:
	mkdir -p $(SCRIPTS_DIR)/mask_faults
	python3 tests/cases/mask_faults.py shift $(METAL_LAYOUT)/final.gds $(SCRIPTS_DIR)/mask_faults/shift.gds
	if python3 scripts/mask_check.py $(SCRIPTS_DIR)/mask_faults/shift.gds --start $(METAL_LAYOUT)/final.gds \
	        > $(SCRIPTS_DIR)/mask_faults/shift.txt; then \
	    echo "mask_check.py passed the moved flip-flop" >&2; exit 1; fi
	grep -E "^Activ.drawing +1/0 +base|^mask_check: FAIL" $(SCRIPTS_DIR)/mask_faults/shift.txt
	grep -qE "^Activ.drawing +1/0 +base" $(SCRIPTS_DIR)/mask_faults/shift.txt
	python3 tests/cases/mask_faults.py wire $(METAL_LAYOUT)/final.gds $(SCRIPTS_DIR)/mask_faults/wire.gds
	python3 scripts/mask_check.py $(SCRIPTS_DIR)/mask_faults/wire.gds --start $(METAL_LAYOUT)/final.gds \
	    > $(SCRIPTS_DIR)/mask_faults/wire.txt || { cat $(SCRIPTS_DIR)/mask_faults/wire.txt; exit 1; }
	grep -E "^Metal2.drawing +10/0 +routing|^mask_check: PASS" $(SCRIPTS_DIR)/mask_faults/wire.txt
	grep -qE "^Metal2.drawing +10/0 +routing" $(SCRIPTS_DIR)/mask_faults/wire.txt
	rm -f $(SCRIPTS_DIR)/mask_faults/*.gds

# The spares that the fix wired, those left free, and every cell of release
# 1.2 in its place
SPARE_CHECK_METAL = python3 scripts/spare_check.py --start $(SPARES_LAYOUT)/final.def --config $(SPARES_CONFIG) \
                        --plan $(SPARES_DIR)/plan.json --lef $(SPARES_LEF)

spare-check-metal:
	$(SPARE_CHECK_METAL) --def $(METAL_LAYOUT)/final.def --fix $(METAL_DIR)/plan.json --out $(SCRIPTS_DIR)/spare_check

# Each fault must fail its own item, whatever the other items give: a logic
# cell moved one site, a wired spare left out of the fix's list, and an input
# of island spare_05 taken off its net.
spare-check-metal-faults:
	mkdir -p $(SCRIPTS_DIR)/spare_faults
	python3 tests/cases/metal_faults.py moved $(METAL_LAYOUT)/final.def $(SCRIPTS_DIR)/spare_faults/moved.def
	python3 tests/cases/metal_faults.py unlisted $(METAL_DIR)/plan.json $(SCRIPTS_DIR)/spare_faults/unlisted.json
	python3 tests/cases/spare_faults.py floating $(METAL_LAYOUT)/final.def $(SCRIPTS_DIR)/spare_faults/floating.def
	set -e; faults=$(SCRIPTS_DIR)/spare_faults; \
	for fault in "moved $$faults/moved.def $(METAL_DIR)/plan.json cells" \
	             "unlisted $(METAL_LAYOUT)/final.def $$faults/unlisted.json used" \
	             "floating $$faults/floating.def $(METAL_DIR)/plan.json inputs|used pins"; do \
	    set -- $$fault; \
	    name=$$1; \
	    if $(SPARE_CHECK_METAL) --def $$2 --fix $$3 --out $$faults/$$name > $$faults/$$name.txt; then \
	        echo "spare_check.py passed the $$name fault" >&2; exit 1; fi; \
	    shift 3; \
	    grep -E "^FAIL  [0-9]  ($$*):" $$faults/$$name.txt; \
	done
	rm -f $(SCRIPTS_DIR)/spare_faults/*.def

# A spare flip-flop that is clocked must be on a chain: the fix's flip-flop
# taken off its chain must fail the scan flush.
scan-flush-metal-faults:
	mkdir -p $(SCRIPTS_DIR)/scan_faults
	python3 tests/cases/metal_faults.py unchained $(METAL_LAYOUT)/final.v $(SCRIPTS_DIR)/scan_faults/unchained.v
	if python3 scripts/scan_flush.py $(SCRIPTS_DIR)/scan_faults/unchained.v --out $(SCRIPTS_DIR)/scan_faults/run \
	        --start $(SPARES_LAYOUT)/final.v --spares spare_ > $(SCRIPTS_DIR)/scan_faults/unchained.txt; then \
	    echo "scan_flush.py passed a clocked spare in no chain" >&2; exit 1; fi
	grep "FAIL: spare flip-flop .* in no chain" $(SCRIPTS_DIR)/scan_faults/unchained.txt

# A fix in the metal layers changes nothing at the block's edge, so the
# abstract is that of release 1.2.
lef-unchanged-metal:
	$(MAKE) --no-print-directory spares-handoff metal-handoff
	cmp $(SPARES_HANDOFF_DIR)/spr.lef $(METAL_HANDOFF_DIR)/spr.lef
	@echo "lef-unchanged-metal: $(METAL_HANDOFF_DIR)/spr.lef equals $(SPARES_HANDOFF_DIR)/spr.lef"

# Every mutant of the FRAME_LONG logic, one at a time, against the whole
# bench of the release 1.3 sources: sign-off's mutation check draws at random
# over the design and seldom reaches the fix's few expressions.
FRAME_LONG_MUTANTS = python3 scripts/frame_long_mutants.py --design $(METAL_SRC)/design.json \
                         --model $(METAL_SRC)/tb/spr_sram_model.sv \
                         --model $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                         --model tests/unit/cells/sg13g2_slgcp_1.sv

frame-long-mutants:
	$(FRAME_LONG_MUTANTS) --out $(SCRIPTS_DIR)/frame_long_mutants
	rm -rf $(SCRIPTS_DIR)/frame_long_mutants/*/obj

# A mutant that no port shows (the gate's reset term, which the register's
# own reset makes redundant) must survive, and the check must fail on it.
frame-long-mutants-faults:
	if $(FRAME_LONG_MUTANTS) --mutants tests/cases/frame_long_mutants_fault.json \
	        --out $(SCRIPTS_DIR)/frame_long_mutants_fault > $(SCRIPTS_DIR)/frame_long_mutants_fault.txt; then \
	    echo "frame_long_mutants.py passed a mutant that survives" >&2; exit 1; fi
	grep -E "^FAIL  gate_without_reset +survived|^frame_long_mutants: FAIL" $(SCRIPTS_DIR)/frame_long_mutants_fault.txt
	grep -qE "^FAIL  gate_without_reset +survived" $(SCRIPTS_DIR)/frame_long_mutants_fault.txt
	rm -rf $(SCRIPTS_DIR)/frame_long_mutants_fault/*/obj

# The release 1.2 checks on the fixed layout and its views. The sources and
# synthesis are those of both patches, the scan chains are compared with
# those of release 1.2, and a spare flip-flop that the fix clocks counts as
# logic in the chains and the gating figure.
METAL_CHECK_VARS = CHECKED_SYNTH=$(METAL_SYNTH)/spr.v \
                   FINAL_DEF=$(METAL_LAYOUT)/final.def \
                   FINAL_NETLIST=$(METAL_LAYOUT)/final.v \
                   START_NETLIST=$(SPARES_LAYOUT)/final.v \
                   SPARE_PREFIX=spare_ \
                   DESIGN_JSON=$(METAL_SRC)/design.json \
                   TOP_RTL=$(METAL_SRC)/rtl/spr.sv \
                   SIGNOFF_CONFIG=signoff/spr_metal.toml \
                   SIGNOFF_RUN=$(SIGNOFF_OUT) \
                   WORKLOAD_LOG=$(SIGNOFF_OUT)/bench/run.test=workload.log \
                   HANDOFF_CHECK_FLAGS= \
                   HANDOFF_BUILD=metal-handoff \
                   HANDOFF_VIEWS=$(METAL_HANDOFF_DIR) \
                   SCRIPTS_DIR=$(SCRIPTS_DIR)/metal \
                   PROJECT_CHECKS="$(PROJECT_CHECKS) release-1.1-def release-1.2-def mask-check mask-check-faults \
                                   spare-check-metal spare-check-metal-faults scan-flush-metal-faults \
                                   lef-unchanged-metal frame-long-mutants frame-long-mutants-faults"

project-checks-metal:
	$(MAKE) --no-print-directory project-checks $(METAL_CHECK_VARS)

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
CI_PLACE        ?= place
ECO_BENCH_OUT   ?= build/ci-bench-eco

.PHONY: ci ci-pytest ci-bench ci-bench-eco ci-bench-metal ci-place ci-equivalence ci-early ci-floorplan ci-scan ci-gating

ci-pytest:
	python3 -m pytest -q tests/

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_BENCH_CHECKS) --out $(BENCH_OUT)

# Release 1.1 on the patched copy of the sources
ci-bench-eco:
	$(MAKE) --no-print-directory eco-source
	signoff run signoff/spr_eco.toml --only $(CI_BENCH_CHECKS) --out $(ECO_BENCH_OUT)

# Release 1.3 on the copy with both patches
METAL_BENCH_OUT ?= build/ci-bench-metal

ci-bench-metal:
	$(MAKE) --no-print-directory metal-source
	signoff run signoff/spr_metal.toml --only $(CI_BENCH_CHECKS) --out $(METAL_BENCH_OUT)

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

CI_STEPS := ci-pytest ci-bench ci-bench-eco ci-bench-metal ci-place ci-equivalence ci-early ci-floorplan ci-scan ci-gating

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

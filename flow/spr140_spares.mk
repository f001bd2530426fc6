# ==============================================================================
# spr140_spares.mk: spare islands of release 2.0
# ==============================================================================

SPR140_SPARES        := $(SPR140_DIR)/spares
SPR140_SPARES_CONFIG := flow/spares_140.json
SPR140_SPARES_PLAN   := $(SPR140_SPARES)/plan.tcl
SPR140_SPARES_LEF    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPR140_MACRO_LEF     := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

RELEASE_INPUTS += SPR140_SPARES SPR140_SPARES_CONFIG SPR140_SPARES_PLAN

.PHONY: spr140-spares-plan spare-check-140 spare-check-140-faults

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
# Island places on the placed layout, two islands in reach of every register
spr140-spares-plan: $(SPR140_SPARES_PLAN)

$(SPR140_SPARES)/plan.sha: $(SPR140_LAYOUT)/5_placed.sha FORCE
	$(call content_stamp,scripts/spare_plan_140.py scripts/spare_plan.py scripts/spare_check.py \
	    $(SPR140_SPARES_CONFIG) $<,)

# A plan that fails leaves no plan behind, so that no stage runs on an old one.
$(SPR140_SPARES_PLAN): $(SPR140_SPARES)/plan.sha $(SPR140_LAYOUT)/5_placed.odb
	rm -f $@ $(SPR140_SPARES)/plan.json
	python3 scripts/spare_plan_140.py --def $(SPR140_LAYOUT)/5_placed.def --config $(SPR140_SPARES_CONFIG) \
	    --lef $(SPR140_SPARES_LEF) --macro-lef $(SPR140_MACRO_LEF) --out $(SPR140_SPARES)/plan.json \
	    --png $(SPR140_SPARES)/plan.png > $(SPR140_SPARES)/plan.log 2>&1 || { cat $(SPR140_SPARES)/plan.log; exit 1; }
	cat $(SPR140_SPARES)/plan.log

# ------------------------------------------------------------------------------
# Spare islands before the clock tree
# ------------------------------------------------------------------------------
$(SPR140_LAYOUT)/5_spares.sha: $(SPR140_SPARES)/plan.sha FORCE
	$(call content_stamp,flow/spares_place.tcl flow/report_groups.tcl $(SPR140_COMMON) $<,$(LAYOUT_SETTINGS))

$(SPR140_LAYOUT)/5_spares.odb: $(SPR140_LAYOUT)/5_spares.sha $(SPR140_LAYOUT)/5_placed.odb $(SPR140_SPARES_PLAN)
	SPARES_PLAN=$(SPR140_SPARES_PLAN) $(SPR140_RUN) -log $(SPR140_LAYOUT)/5_spares.log flow/spares_place.tcl

# ------------------------------------------------------------------------------
# Spare checks of the grade
# ------------------------------------------------------------------------------
SPARE_CHECK_140 = python3 scripts/spare_check_140.py --config $(SPR140_SPARES_CONFIG) --plan $(SPR140_SPARES)/plan.json \
                      --lef $(SPR140_SPARES_LEF) --macro-lef $(SPR140_MACRO_LEF)

# The islands against the plan, ties, the flip-flops' clock, scan enable and
# chain links, the 200 um reach of every kind, and that reach with each
# island removed in turn
spare-check-140: $(SPR140_LAYOUT)/final.def
	$(SPARE_CHECK_140) --def $< --out $(SCRIPTS_DIR)/spr140/spare_check

# Each faulty copy of the final layout must fail its own item: the inverters
# of the island that the most registers need as one of their two, and an
# input of a logic spare left open.
spare-check-140-faults: $(SPR140_LAYOUT)/final.def
	mkdir -p $(SCRIPTS_DIR)/spr140/spare_faults
	set -e; faults=$(SCRIPTS_DIR)/spr140/spare_faults; \
	for fault in "inverters removal inv" "floating ties"; do \
	    set -- $$fault; \
	    name=$$1; \
	    python3 tests/cases/spare_faults_140.py $$name $< $(SPR140_SPARES)/plan.json $$faults/$$name.def; \
	    if $(SPARE_CHECK_140) --def $$faults/$$name.def --out $$faults/$$name > $$faults/$$name.txt; then \
	        echo "spare_check_140.py passed the $$name fault" >&2; exit 1; fi; \
	    shift; \
	    grep -E "^FAIL  [0-9]  $$*" $$faults/$$name.txt; \
	done
	rm -f $(SCRIPTS_DIR)/spr140/spare_faults/*.def

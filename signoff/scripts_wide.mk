# ==============================================================================
# scripts_wide.mk: project checks of release 4.0
# ==============================================================================
# Read after flow/wide.mk and flow/lp_handoff.mk, whose folders and names
# these targets use.

WIDE_RELEASE      := 4.0
WIDE_TAPS         := $(WIDE_LAYOUT)/spares/taps.json
WIDE_LINE_PIXELS  := 2560
# The floorplan figure is the one measured on the release's floorplan, and the
# ceiling the utilisation of the ceiling trial that routes clean on the chosen
# outline. flow/wide.mk sets both from its runs; a check without them fails.
WIDE_PLANNED_UTIL ?=
WIDE_UTIL_CEILING ?=
# Release 2.0's 46.228 mW at 130 MHz, the same work a cycle
WIDE_POWER_MW     := 42.926

# ------------------------------------------------------------------------------
# Release under check
# ------------------------------------------------------------------------------
# The checks below hold the layout of release 4.0, or with CHECK_RELEASE=5.0
# that of release 5.0, which keeps the cell name, function, outline, pins,
# views and spare rule of 4.0 in folders of its own.
CHECK_RELEASE ?= 4.0

ifeq ($(CHECK_RELEASE),4.0)
CHECK_SOURCE      := wide-source
CHECK_SRC         := $(WIDE_SRC)
CHECK_RTL         := $(WIDE_RTL)
CHECK_SYNTH       := $(WIDE_SYNTH)
CHECK_NETLIST     := $(WIDE_NETLIST)
CHECK_LAYOUT      := $(WIDE_LAYOUT)
CHECK_GRADE       := $(WIDE_GRADE)
CHECK_CONFIG      := signoff/spr_wide.toml
CHECK_HANDOFF     := wide-handoff
CHECK_HANDOFF_DIR := $(WIDE_HANDOFF_DIR)
CHECK_EQUIV_DIR   := $(WIDE_DIR)/equivalence
else ifeq ($(CHECK_RELEASE),5.0)
CHECK_SOURCE      := lp-source
CHECK_SRC         := $(LP_SRC)
CHECK_RTL         := $(LP_RTL)
CHECK_SYNTH       := $(LP_SYNTH)
CHECK_NETLIST     := $(LP_NETLIST)
CHECK_LAYOUT      := $(LP_LAYOUT)
CHECK_GRADE       := $(LP_GRADE)
CHECK_CONFIG      := $(LP_CONFIG)
CHECK_HANDOFF     := lp-handoff
CHECK_HANDOFF_DIR := $(LP_HANDOFF_DIR)
CHECK_EQUIV_DIR   := $(LP_DIR)/equivalence
else
$(error CHECK_RELEASE must be 4.0 or 5.0, not '$(CHECK_RELEASE)')
endif
CHECK_TAPS := $(CHECK_LAYOUT)/spares/taps.json

RELEASE_INPUTS += CHECK_SOURCE CHECK_SRC CHECK_RTL CHECK_SYNTH CHECK_NETLIST CHECK_LAYOUT CHECK_GRADE CHECK_CONFIG \
                  CHECK_HANDOFF CHECK_HANDOFF_DIR CHECK_EQUIV_DIR CHECK_TAPS

.PHONY: release-3.0-def project-checks-wide scan-flush-wide reset-xcheck-wide gating-coverage-wide \
        power-loads-wide-fault idle-groups-wide idle-groups-wide-fault power-split-wide power-split-wide-fault \
        utilisation-wide latency-wide handoff-check-wide spare-taps-wide spare-check-wide spare-check-wide-faults \
        pin-check-wide pin-check-wide-faults wide-equivalence frame-long-mutants-wide wide-release-names \
        wide-release-names-fault wire-classes wide-blanking-fault

# The release 3.0 layout is byte for byte the DEF of the sign-off run 036.
release-3.0-def:
	sha256sum --check --strict runs/release-3.0-def.sha256

# ------------------------------------------------------------------------------
# Netlist checks
# ------------------------------------------------------------------------------
# The spare flip-flops are held unclocked, so the scan flush and the gating
# count take them apart by their prefix.
scan-flush-wide:
	python3 scripts/scan_flush.py $(FINAL_NETLIST) --top $(WIDE_TOP) --out $(SCRIPTS_DIR)/scan_flush \
	    --spares spare_

reset-xcheck-wide:
	python3 scripts/reset_xcheck.py --design $(DESIGN_JSON) --netlist $(CHECKED_SYNTH) --netlist $(FINAL_NETLIST) \
	    --top $(WIDE_TOP) --out $(SCRIPTS_DIR)/reset_xcheck

gating-coverage-wide:
	python3 scripts/gating_coverage.py $(CHECKED_SYNTH) --top $(WIDE_TOP)
	python3 scripts/gating_coverage.py $(FINAL_NETLIST) --top $(WIDE_TOP) --spares spare_

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The configuration's macro_mw 5% above its own value must fail the check that
# holds it within 2% of what the engine leaves out, on the same power runs.
power-loads-wide-fault:
	rm -rf $(SCRIPTS_DIR)/power_fault
	mkdir -p $(SCRIPTS_DIR)/power_fault
	python3 tests/cases/power_faults.py macro_mw $(SIGNOFF_CONFIG) $(SCRIPTS_DIR)/power_fault/config.toml 1.05
	if python3 scripts/power_loads.py --config $(SCRIPTS_DIR)/power_fault/config.toml --out $(SCRIPTS_DIR)/power \
	        --reuse $(POWER_FLAGS) > $(SCRIPTS_DIR)/power_fault/run.txt; then \
	    echo "power_loads.py passed a macro_mw 5% off" >&2; exit 1; fi
	grep -E '^macro_mw .* FAIL$$|^power_loads: FAIL' $(SCRIPTS_DIR)/power_fault/run.txt
	grep -qE '^macro_mw .* FAIL$$' $(SCRIPTS_DIR)/power_fault/run.txt

IDLE_GROUPS_WIDE = $(IDLE_GROUPS) --sram $(WIDE_MACRO)

idle-groups-wide: $(FINAL_DEF)
	$(IDLE_GROUPS_WIDE) --def $< --power $(SCRIPTS_DIR)/power --out $(SCRIPTS_DIR)/idle_groups

# A full-load table without one spare flip-flop must fail.
idle-groups-wide-fault: $(FINAL_DEF)
	rm -rf $(SCRIPTS_DIR)/idle_fault
	set -e; power=$(SCRIPTS_DIR)/power; fault=$(SCRIPTS_DIR)/idle_fault/power; \
	for load in full half idle; do \
	    mkdir -p $$fault/$$load/power; \
	    cp $$power/$$load/report.json $$fault/$$load/report.json; \
	    cp $$power/$$load/power/instances.tsv $$fault/$$load/power/instances.tsv; \
	done; \
	awk -F'\t' '$$1 != "spare_00_flop0"' $$power/full/power/instances.tsv > $$fault/full/power/instances.tsv; \
	if $(IDLE_GROUPS_WIDE) --def $< --power $$fault --out $(SCRIPTS_DIR)/idle_fault \
	        > $(SCRIPTS_DIR)/idle_fault/run.txt; then \
	    echo "idle_groups.py passed a table without spare_00_flop0" >&2; exit 1; fi; \
	grep -F "not in the table (spare_00_flop0)" $(SCRIPTS_DIR)/idle_fault/run.txt
	rm -rf $(SCRIPTS_DIR)/idle_fault/power

# Full-load cell power by class, unit, switched capacitance and clock gate.
# Any sign-off power run of the layout will do (POWER_SPLIT_RUN=build/pw).
POWER_SPLIT_RUN    ?= $(SCRIPTS_DIR)/power/full
POWER_SPLIT_REPORT ?= $(SCRIPTS_DIR)/power_split.txt
POWER_SPLIT_FAULTS  = $(SCRIPTS_DIR)/power_split_fault

power-split-wide:
	python3 scripts/power_split.py --power $(POWER_SPLIT_RUN) --out $(POWER_SPLIT_REPORT) \
	    --command "make power-split-wide POWER_SPLIT_RUN=$(POWER_SPLIT_RUN)"

# A table without its first flip-flop, and one with a field that is not a
# number, must each fail.
power-split-wide-fault:
	rm -rf $(POWER_SPLIT_FAULTS)
	mkdir -p $(POWER_SPLIT_FAULTS)
	awk -F'\t' '$$2 ~ /^sg13g2_sdfrbpq_/ && !dropped { dropped = 1; next } { print }' \
	    $(POWER_SPLIT_RUN)/power/instances.tsv > $(POWER_SPLIT_FAULTS)/dropped.tsv
	awk -F'\t' -v OFS='\t' '$$2 ~ /^sg13g2_sdfrbpq_/ && !corrupted { corrupted = 1; $$4 = "0.0.1" } { print }' \
	    $(POWER_SPLIT_RUN)/power/instances.tsv > $(POWER_SPLIT_FAULTS)/corrupted.tsv
	set -e; for fault in dropped corrupted; do \
	    if python3 scripts/power_split.py --power $(POWER_SPLIT_RUN) --instances $(POWER_SPLIT_FAULTS)/$$fault.tsv \
	            --out $(POWER_SPLIT_FAULTS)/$$fault.txt > $(POWER_SPLIT_FAULTS)/$$fault.log; then \
	        echo "power_split.py passed the $$fault table" >&2; exit 1; fi; \
	done
	grep -E '^power_split: FAIL: .* 1 instances of the layout not in the table' $(POWER_SPLIT_FAULTS)/dropped.log
	grep -E '^power_split: FAIL: .*corrupted.tsv:[0-9]+: ' $(POWER_SPLIT_FAULTS)/corrupted.log
	rm -f $(POWER_SPLIT_FAULTS)/*.tsv

# ------------------------------------------------------------------------------
# Layout figures
# ------------------------------------------------------------------------------
utilisation-wide:
	@[ -n "$(WIDE_PLANNED_UTIL)" ] || { echo "utilisation: FAIL: WIDE_PLANNED_UTIL is not set"; exit 1; }
	@[ -n "$(WIDE_UTIL_CEILING)" ] || { echo "utilisation: FAIL: WIDE_UTIL_CEILING is not set"; exit 1; }
	python3 scripts/utilisation.py $(FLOORPLAN_DEF) --expect $(WIDE_PLANNED_UTIL)
	python3 scripts/utilisation.py $(PLACED_DEF) --placed --max $(WIDE_UTIL_CEILING)
	python3 scripts/utilisation.py $(FINAL_DEF) --placed --max $(WIDE_UTIL_CEILING)

# LP + 12 on the workload's 2,560-pixel lines
latency-wide:
	python3 scripts/latency.py $(WORKLOAD_LOG) --width $(WIDE_LINE_PIXELS)

# Routed wire by net class and the routed-to-Steiner ratio, releases 2.0 to
# 4.0 (a measurement for the plan, not a check)
wire-classes:
	set -e; for pair in 2.0:$(SPR140_LAYOUT) 3.0:$(COMPACT_LAYOUT) $(WIDE_RELEASE):$(WIDE_LAYOUT); do \
	    if [ -f $${pair#*:}/final.def ]; then \
	        python3 scripts/wire_classes.py $${pair#*:}/final.def --label $${pair%%:*}; \
	    else echo "$${pair%%:*}: no $${pair#*:}/final.def"; fi; \
	done

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Every view of the cell spr_wide against the sign-off run of the same layout:
# both modes at the three corners.
handoff-check-wide:
	$(MAKE) --no-print-directory $(CHECK_HANDOFF)
	python3 scripts/handoff_check.py --handoff $(CHECK_HANDOFF_DIR) --signoff $(SIGNOFF_RUN) --rtl $(TOP_RTL) \
	    --out $(SCRIPTS_DIR)/handoff_check --timer "$(STA_RUN) -no_splash -threads 2" \
	    --corners $(WIDE_HANDOFF_CORNERS) --view-modes $(WIDE_HANDOFF_MODES) --cell $(WIDE_TOP) --sram $(WIDE_MACRO)

# ------------------------------------------------------------------------------
# Spare checks
# ------------------------------------------------------------------------------
# The plan is made before the clock tree, so each island's leaf clock net for a
# fix is named from the final layout into the plan's folder. The 5.0 layout
# places its islands by the 4.0 rule, and its plan and taps name release 4.0.
spare-taps-wide: $(CHECK_TAPS)

$(WIDE_TAPS) $(LP_LAYOUT)/spares/taps.json: %/spares/taps.json: %/final.def %/spares/plan.tcl scripts/spare_taps.py
	python3 scripts/spare_taps.py --def $< --plan $*/spares/plan.json --lef $(WIDE_SPARES_LEF) \
	    --macro-lef $(WIDE_MACRO_LEF) --release $(WIDE_RELEASE) --out $@ > $(@D)/taps.log \
	    || { cat $(@D)/taps.log; exit 1; }
	cat $(@D)/taps.log

# Picture of the islands and their taps (runs/)
.PHONY: wide-taps-picture
wide-taps-picture: $(WIDE_TAPS) scripts/taps_picture.py
	python3 scripts/taps_picture.py --def $(WIDE_LAYOUT)/final.def --plan $(WIDE_LAYOUT)/spares/plan.json \
	    --taps $(WIDE_TAPS) --lef $(WIDE_SPARES_LEF) --macro-lef $(WIDE_MACRO_LEF) --png $(WIDE_LAYOUT)/spares/taps.png

# The release 3.0 items, and each island's named leaf net still in reach with
# a free load
SPARE_CHECK_WIDE = python3 scripts/spare_check_140.py --config $(WIDE_SPARES_CONFIG) \
                       --plan $(CHECK_LAYOUT)/spares/plan.json --lef $(WIDE_SPARES_LEF) --macro-lef $(WIDE_MACRO_LEF) \
                       --taps $(CHECK_TAPS)

spare-check-wide: $(CHECK_LAYOUT)/final.def $(CHECK_TAPS)
	$(SPARE_CHECK_WIDE) --def $< --out $(SCRIPTS_DIR)/spare_check

# Each faulty copy of the final layout must fail its own item: the faults of
# release 3.0, and the leaf nets in reach of one island filled to the fanout
# limit by other loads.
spare-check-wide-faults: $(CHECK_LAYOUT)/final.def $(CHECK_TAPS)
	mkdir -p $(SCRIPTS_DIR)/spare_faults
	set -e; faults=$(SCRIPTS_DIR)/spare_faults; \
	for fault in "inverters removal inv" "flops fix size" "floating ties" "taps taps" "ungated gate clocks"; do \
	    set -- $$fault; \
	    name=$$1; \
	    python3 tests/cases/spare_faults_140.py $$name $< $(CHECK_LAYOUT)/spares/plan.json $$faults/$$name.def \
	        $(CHECK_TAPS); \
	    if $(SPARE_CHECK_WIDE) --def $$faults/$$name.def --out $$faults/$$name > $$faults/$$name.txt; then \
	        echo "spare_check_140.py passed the $$name fault" >&2; exit 1; fi; \
	    shift; \
	    grep -E "^FAIL  [0-9]  $$*" $$faults/$$name.txt; \
	done
	rm -f $(SCRIPTS_DIR)/spare_faults/*.def

# ------------------------------------------------------------------------------
# Pin check against release 2.0
# ------------------------------------------------------------------------------
# The 4.0 abstract keeps the pins of release 2.0 by the rule of release 3.0 on
# its own outline, under its own cell name. West and east pins face the
# columns beside the macro rows, which hold cells over the whole core height.
WIDE_PIN_CHECK = python3 scripts/pin_check_compact.py --settings flow/settings.tcl $(WIDE_GRADE) \
                     --start $(SPR140_HANDOFF_DIR)/spr.lef --sram $(WIDE_MACRO) --cell $(WIDE_TOP) \
                     --side-pins columns

pin-check-wide:
	[ -f $(WIDE_HANDOFF_DIR)/$(WIDE_TOP).lef ] || $(MAKE) --no-print-directory wide-handoff
	[ -f $(SPR140_HANDOFF_DIR)/spr.lef ] || $(MAKE) --no-print-directory spr140-handoff
	$(WIDE_PIN_CHECK) $(WIDE_HANDOFF_DIR)/$(WIDE_TOP).lef --out $(SCRIPTS_DIR)/pin_check

# Two neighbouring west pins exchanged must fail on order and places alone,
# and one VDD strap moved 5 um east on the supply alone.
pin-check-wide-faults:
	mkdir -p $(SCRIPTS_DIR)/pin_faults
	python3 tests/cases/pin_faults_compact.py swap $(WIDE_HANDOFF_DIR)/$(WIDE_TOP).lef \
	    $(SCRIPTS_DIR)/pin_faults/swapped.lef
	if $(WIDE_PIN_CHECK) $(SCRIPTS_DIR)/pin_faults/swapped.lef > $(SCRIPTS_DIR)/pin_faults/swapped.txt; then \
	    echo "pin_check_compact.py passed two exchanged pins" >&2; exit 1; fi
	grep -E '^FAIL  pin (order|places) |^pin_check_compact: FAIL' $(SCRIPTS_DIR)/pin_faults/swapped.txt
	grep -qE '^FAIL  pin order +west edge at in_data\[32\] in_data\[33\]$$' $(SCRIPTS_DIR)/pin_faults/swapped.txt
	grep -qE '^FAIL  pin places .* off on in_data\[32\] in_data\[33\]$$' $(SCRIPTS_DIR)/pin_faults/swapped.txt
	[ "$$(grep -c '^FAIL' $(SCRIPTS_DIR)/pin_faults/swapped.txt)" = 2 ]
	python3 tests/cases/pin_faults_compact.py strap $(WIDE_HANDOFF_DIR)/$(WIDE_TOP).lef $(SCRIPTS_DIR)/pin_faults/strap.lef
	if $(WIDE_PIN_CHECK) $(SCRIPTS_DIR)/pin_faults/strap.lef > $(SCRIPTS_DIR)/pin_faults/strap.txt; then \
	    echo "pin_check_compact.py passed a moved strap" >&2; exit 1; fi
	grep -E '^FAIL  supply straps |^pin_check_compact: FAIL' $(SCRIPTS_DIR)/pin_faults/strap.txt
	grep -qE '^FAIL  supply straps .* VDD: straps off the rule' $(SCRIPTS_DIR)/pin_faults/strap.txt
	[ "$$(grep -c '^FAIL' $(SCRIPTS_DIR)/pin_faults/strap.txt)" = 1 ]

# ------------------------------------------------------------------------------
# Equivalence of the final netlist against the derivative's sources
# ------------------------------------------------------------------------------
wide-equivalence: $(CHECK_LAYOUT)/final.def $(CHECK_NETLIST)
	rm -f $(CHECK_EQUIV_DIR)/passed
	$(EQUIV_RUN) --netlist $(CHECK_LAYOUT)/final.v --stages $(CHECK_SYNTH)/stages --out $(CHECK_EQUIV_DIR)/run \
	    --parameter SEGMENTS=$(SEGMENTS) --scan --top $(WIDE_TOP) --sram $(WIDE_MACRO) $(CHECK_RTL)
	touch $(CHECK_EQUIV_DIR)/passed

# ------------------------------------------------------------------------------
# Planted fault of the blanking goal
# ------------------------------------------------------------------------------
# A workload that reports the line period of 1,440-pixel lines with its width
# of 2,560 must fail the blanking goal, although its frame rate would pass.
# Sign-off's goals cannot be the target of a [[fault]], so the fault is
# planted here in a copy of the tracked files and run through sign-off's
# design, bench and goals checks. The die-area goal has no layout there and
# is left out of the verdict.
WIDE_BLANKING_FAULT := tests/faults/wide_period_of_1440.patch
WIDE_FAULT_DIR       = $(SCRIPTS_DIR)/blanking_fault

wide-blanking-fault:
	rm -rf $(WIDE_FAULT_DIR)
	mkdir -p $(WIDE_FAULT_DIR)/copy
	git ls-files -z | xargs -0 cp --parents -t $(WIDE_FAULT_DIR)/copy
	patch -p1 -s -d $(WIDE_FAULT_DIR)/copy < $(WIDE_BLANKING_FAULT)
	$(MAKE) --no-print-directory -C $(WIDE_FAULT_DIR)/copy $(CHECK_SOURCE) > $(WIDE_FAULT_DIR)/source.log
	cd $(WIDE_FAULT_DIR)/copy && signoff run $(CHECK_CONFIG) --only design,bench,goals --out ../run \
	    > ../run.log 2>&1 || true
	python3 scripts/goal_items.py $(WIDE_FAULT_DIR)/run/report.json workload_blanking_cycles=fail \
	    frame_hz_2560x1600_130mhz=pass bench_line_width_pixels=pass

# ------------------------------------------------------------------------------
# FRAME_LONG mutants on the derivative's sources and bench
# ------------------------------------------------------------------------------
# The derivative keeps the fix of release 1.3 unchanged, so each of its
# mutants must still make a run of the derivative's bench fail.
FRAME_LONG_MUTANTS_WIDE = python3 scripts/frame_long_mutants.py --design $(CHECK_SRC)/design.json \
                              --model $(CHECK_SRC)/tb/spr_sram_model.sv \
                              --model $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                              --model tests/unit/cells/sg13g2_slgcp_1.sv

frame-long-mutants-wide:
	$(FRAME_LONG_MUTANTS_WIDE) --out $(SCRIPTS_DIR)/frame_long_mutants
	rm -rf $(SCRIPTS_DIR)/frame_long_mutants/*/obj

# ------------------------------------------------------------------------------
# Release names of the 4.0 stages
# ------------------------------------------------------------------------------
# The spare plan and its tap table name release 4.0, and no report folder of
# the release's checks is doubled under another release's name.
RELEASE_NAME_CHECK = python3 scripts/release_names.py

wide-release-names: $(CHECK_TAPS)
	$(RELEASE_NAME_CHECK) --release $(WIDE_RELEASE) --plan-tcl $(CHECK_LAYOUT)/spares/plan.tcl --taps $(CHECK_TAPS) \
	    --reports $(SCRIPTS_DIR)

# The 3.0 plan, whose header says release 2.0, must fail as a 4.0 plan.
wide-release-names-fault:
	mkdir -p $(SCRIPTS_DIR)
	if $(RELEASE_NAME_CHECK) --release $(WIDE_RELEASE) --plan-tcl $(COMPACT_LAYOUT)/spares/plan.tcl \
	        > $(SCRIPTS_DIR)/release_names_fault.txt; then \
	    echo "release_names.py passed the release 3.0 plan as 4.0" >&2; exit 1; fi
	grep -E '^FAIL  plan header' $(SCRIPTS_DIR)/release_names_fault.txt

# ------------------------------------------------------------------------------
# Macro clock lead
# ------------------------------------------------------------------------------
# Each macro's lead over the mean and the earliest of its read registers, with
# the SRAM read and the hold into the macro, at both corners on the final DEF
# and its extracted parasitics. The layout folder and its settings are those
# of the release under check, and can name another layout
# (MACRO_LEAD_LAYOUT=build/lp-trials/tree). The flow's own
# extraction puts the worst SRAM read of release 4.0 0.028 ns above sign-off;
# MACRO_LEAD_SPEF=$(WIDE_HANDOFF_DIR)/$(WIDE_TOP)_%.spef times each corner on
# the hand-off parasitics, which give sign-off's figures.
MACRO_LEAD_LAYOUT ?= $(CHECK_LAYOUT)
MACRO_LEAD_GRADE  ?= $(CHECK_GRADE)
MACRO_LEAD_SPEF   ?= $(MACRO_LEAD_LAYOUT)/final.spef
MACRO_LEAD_LIMITS ?= signoff/spr_wide_lp.limits.toml
MACRO_LEAD_DIR     = $(SCRIPTS_DIR)/macro_lead
MACRO_LEAD_FAULTS  = $(SCRIPTS_DIR)/macro_lead_fault

MACRO_LEAD_RUN     = LAYOUT_DIR=$(MACRO_LEAD_LAYOUT) LAYOUT_GRADE=$(MACRO_LEAD_GRADE) LAYOUT_SDC=$(WIDE_SDC) \
                     $(STA_RUN) -no_splash -threads 2
MACRO_LEAD_CHECK   = python3 scripts/macro_lead.py --limits $(MACRO_LEAD_LIMITS)

# $(1) folder, $(2) DEF, $(3) SPEF, or none for parasitics estimated from placement
define macro_lead_timing
set -e; for corner in slow fast; do \
    LEAD_CORNER=$$corner LEAD_DEF=$(2) LEAD_SPEF=$(3) LEAD_REPORT=$(1)/$$corner.rpt \
        $(MACRO_LEAD_RUN) flow/report_macro_lead.tcl > $(1)/$$corner.log 2>&1 \
        || { tail -5 $(1)/$$corner.log; exit 1; }; \
done
endef

.PHONY: macro-lead-wide macro-lead-wide-fault

macro-lead-wide:
	rm -rf $(MACRO_LEAD_DIR)
	mkdir -p $(MACRO_LEAD_DIR)
	$(call macro_lead_timing,$(MACRO_LEAD_DIR),$(MACRO_LEAD_LAYOUT)/final.def,$(MACRO_LEAD_SPEF))
	$(MACRO_LEAD_CHECK) --slow $(MACRO_LEAD_DIR)/slow.rpt --fast $(MACRO_LEAD_DIR)/fast.rpt

# A copy of the final layout with the first macro's tap on the latest leaf of
# the ungated tree must fail on that macro alone. The moved tap has no routed
# wire, so the copy is timed on parasitics estimated from placement.
macro-lead-wide-fault:
	rm -rf $(MACRO_LEAD_FAULTS)
	mkdir -p $(MACRO_LEAD_FAULTS)
	FAULT_INPUT_DEF=$(MACRO_LEAD_LAYOUT)/final.def FAULT_DEF=$(MACRO_LEAD_FAULTS)/final.def \
	    $(MACRO_LEAD_RUN) tests/cases/macro_tap_fault.tcl > $(MACRO_LEAD_FAULTS)/fault.log 2>&1 \
	    || { tail -5 $(MACRO_LEAD_FAULTS)/fault.log; exit 1; }
	grep -E '^macro_clock_buffer_0 ' $(MACRO_LEAD_FAULTS)/fault.log
	$(call macro_lead_timing,$(MACRO_LEAD_FAULTS),$(MACRO_LEAD_FAULTS)/final.def,)
	if $(MACRO_LEAD_CHECK) --slow $(MACRO_LEAD_FAULTS)/slow.rpt --fast $(MACRO_LEAD_FAULTS)/fast.rpt \
	        > $(MACRO_LEAD_FAULTS)/run.txt; then \
	    echo "macro_lead.py passed a macro tap on a late leaf" >&2; exit 1; fi
	grep -E '^FAIL  |^macro_lead: FAIL' $(MACRO_LEAD_FAULTS)/run.txt
	set -e; macro=$$(sed -n 's/^macro_clock_buffer_0 clocks \(\S*\),.*/\1/p' $(MACRO_LEAD_FAULTS)/fault.log); \
	    [ -n "$$macro" ]; \
	    grep -qF "FAIL  $$macro " $(MACRO_LEAD_FAULTS)/run.txt; \
	    [ "$$(grep -c '^FAIL  ' $(MACRO_LEAD_FAULTS)/run.txt)" = 1 ]
	rm -f $(MACRO_LEAD_FAULTS)/final.def

# ------------------------------------------------------------------------------
# Checks on the 4.0 layout
# ------------------------------------------------------------------------------
# The checks of release 3.0 with the derivative's top, macro and figures, the
# tap of each spare island, the pin check against the 2.0 abstract, the
# equivalence proof of the layout netlist, and the six earlier layouts rebuilt
# byte for byte.
WIDE_CHECK_VARS = CHECKED_SYNTH=$(WIDE_NETLIST) \
                  FLOORPLAN_DEF=$(WIDE_LAYOUT)/1_floorplan.def \
                  PLACED_DEF=$(WIDE_LAYOUT)/placed.def \
                  FINAL_DEF=$(WIDE_LAYOUT)/final.def \
                  FINAL_NETLIST=$(WIDE_LAYOUT)/final.v \
                  START_NETLIST= \
                  SPARE_PREFIX=spare_ \
                  DESIGN_JSON=$(WIDE_SRC)/design.json \
                  TOP_RTL=$(WIDE_SRC)/rtl/spr.sv \
                  SIGNOFF_CONFIG=signoff/spr_wide.toml \
                  SIGNOFF_RUN=$(SIGNOFF_OUT) \
                  WORKLOAD_LOG=$(SIGNOFF_OUT)/bench/run.test=workload.log \
                  POWER_FLAGS="--max-full-mw $(WIDE_POWER_MW) --require-macro-mw" \
                  CHIP_GRID_SOURCES=signoff/spr_wide.sources.toml \
                  SCRIPTS_DIR=$(SCRIPTS_DIR)/wide \
                  PROJECT_CHECKS="scan-flush-wide reset-xcheck-wide gating-coverage-wide power-loads \
                                  power-loads-wide-fault idle-groups-wide idle-groups-wide-fault utilisation-wide \
                                  latency-wide ir-chip-grid handoff-check-wide scan-enable-timing \
                                  scan-enable-timing-fault spare-check-wide \
                                  spare-check-wide-faults pin-check-wide pin-check-wide-faults wide-equivalence \
                                  frame-long-mutants-wide wide-release-names wide-release-names-fault \
                                  wide-blanking-fault release-1.0-def release-1.1-def release-1.2-def release-1.3-def \
                                  release-2.0-def release-3.0-def"

project-checks-wide:
	$(MAKE) --no-print-directory project-checks $(WIDE_CHECK_VARS)

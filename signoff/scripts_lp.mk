# ==============================================================================
# scripts_lp.mk: project checks of release 5.0
# ==============================================================================
# Read after flow/lp.mk, flow/lp_handoff.mk and signoff/scripts_wide.mk, whose
# folders, names and checks these targets use.

.PHONY: pin-check-lp pin-check-lp-fault release-4.0-def project-checks-lp

# ------------------------------------------------------------------------------
# Pin check against release 4.0
# ------------------------------------------------------------------------------
# The top keeps the 4.0 abstract, so the 5.0 abstract must equal it in cell
# name, size, header and every pin's name, direction, use, layers and shapes,
# supplies included. The antenna figures describe the new wiring behind each
# pin, so they are listed and not failed on. The obstructions are not compared.
LP_LEF      ?= $(LP_DIR)/handoff/$(WIDE_TOP).lef
WIDE_LEF     = $(WIDE_HANDOFF_DIR)/$(WIDE_TOP).lef
LP_PIN_CHECK = python3 scripts/pin_check.py --start $(WIDE_LEF) --antenna-may-differ

pin-check-lp:
	$(LP_PIN_CHECK) $(LP_LEF) --out $(SCRIPTS_DIR)/pin_check_lp

# Two neighbouring west pins exchanged in a copy of the 5.0 abstract must fail
# on those two pins alone, and one VDD strap moved 5 um east on VDD alone.
LP_PIN_FAULTS := $(SCRIPTS_DIR)/pin_faults_lp

pin-check-lp-fault:
	mkdir -p $(LP_PIN_FAULTS)
	python3 tests/cases/pin_faults_compact.py swap $(LP_LEF) $(LP_PIN_FAULTS)/swapped.lef
	if $(LP_PIN_CHECK) $(LP_PIN_FAULTS)/swapped.lef > $(LP_PIN_FAULTS)/swapped.txt; then \
	    echo "pin_check.py passed two exchanged pins" >&2; exit 1; fi
	grep -E '^FAIL|^pin_check: FAIL' $(LP_PIN_FAULTS)/swapped.txt
	grep -qE '^FAIL  pin shapes .* differ on in_data\[32\] in_data\[33\]$$' $(LP_PIN_FAULTS)/swapped.txt
	[ "$$(grep -c '^FAIL' $(LP_PIN_FAULTS)/swapped.txt)" = 1 ]
	python3 tests/cases/pin_faults_compact.py strap $(LP_LEF) $(LP_PIN_FAULTS)/strap.lef
	if $(LP_PIN_CHECK) $(LP_PIN_FAULTS)/strap.lef > $(LP_PIN_FAULTS)/strap.txt; then \
	    echo "pin_check.py passed a moved strap" >&2; exit 1; fi
	grep -E '^FAIL|^pin_check: FAIL' $(LP_PIN_FAULTS)/strap.txt
	grep -qE '^FAIL  pin shapes .* differ on VDD$$' $(LP_PIN_FAULTS)/strap.txt
	[ "$$(grep -c '^FAIL' $(LP_PIN_FAULTS)/strap.txt)" = 1 ]

# ------------------------------------------------------------------------------
# Slack by class
# ------------------------------------------------------------------------------
# Setup and hold of the SRAM read, the SRAM inputs, decode, the clock gates'
# enables and the other classes at the slow and fast corners, on the final DEF
# and the flow's extraction (doc/plan.rst section 16.6). A report: sign-off
# judges the slack. Another layout can be named, such as release 4.0's
# (CLASS_LAYOUT=build/wide/layout CLASS_GRADE=flow/settings_wide.tcl).
CLASS_LAYOUT ?= $(LP_LAYOUT)
CLASS_GRADE  ?= $(LP_GRADE)
CLASS_DIR    ?= $(SCRIPTS_DIR)/lp/classes

.PHONY: timing-classes-lp

timing-classes-lp: $(CLASS_LAYOUT)/final.def
	rm -rf $(CLASS_DIR)
	mkdir -p $(CLASS_DIR)
	set -e; for corner in slow fast; do \
	    CLASS_CORNER=$$corner CLASS_DEF=$(CLASS_LAYOUT)/final.def CLASS_SPEF=$(CLASS_LAYOUT)/final.spef \
	    CLASS_REPORT=$(CLASS_DIR)/$$corner.rpt LAYOUT_DIR=$(CLASS_LAYOUT) LAYOUT_GRADE=$(CLASS_GRADE) \
	    LAYOUT_SDC=$(WIDE_SDC) $(STA_RUN) -no_splash -threads 2 flow/report_classes.tcl \
	        > $(CLASS_DIR)/$$corner.log 2>&1 || { tail -5 $(CLASS_DIR)/$$corner.log; exit 1; }; \
	done
	cat $(CLASS_DIR)/slow.rpt $(CLASS_DIR)/fast.rpt

# ------------------------------------------------------------------------------
# Earlier layouts
# ------------------------------------------------------------------------------
# The release 4.0 layout is byte for byte the DEF of the release run 054.
release-4.0-def:
	sha256sum --check --strict runs/release-4.0-def.sha256

# ------------------------------------------------------------------------------
# Checks on the 5.0 layout
# ------------------------------------------------------------------------------
# Full-load cell power at most 8% under the 42.657 mW of release 4.0
LP_POWER_MW    := 39.24
LP_POWER_FLAGS := --max-full-mw $(LP_POWER_MW) --require-macro-mw --steady

RELEASE_INPUTS += LP_POWER_MW LP_POWER_FLAGS

# The checks of release 4.0 on the 5.0 folders, with the utilisation figures
# of the 4.0 floorplan and ceiling, since the outline is the same. The spare
# plan and taps follow the 4.0 rule and name release 4.0, so the release names
# check expects 4.0.
LP_CHECK_VARS = CHECK_RELEASE=5.0 \
                CHECKED_SYNTH=$(LP_NETLIST) \
                FLOORPLAN_DEF=$(LP_LAYOUT)/1_floorplan.def \
                PLACED_DEF=$(LP_LAYOUT)/placed.def \
                FINAL_DEF=$(LP_LAYOUT)/final.def \
                FINAL_NETLIST=$(LP_LAYOUT)/final.v \
                START_NETLIST= \
                SPARE_PREFIX=spare_ \
                DESIGN_JSON=$(LP_SRC)/design.json \
                TOP_RTL=$(LP_SRC)/rtl/spr.sv \
                SIGNOFF_CONFIG=$(LP_CONFIG) \
                SIGNOFF_RUN=$(SIGNOFF_OUT) \
                WORKLOAD_LOG=$(SIGNOFF_OUT)/bench/run.test=workload.log \
                POWER_FLAGS="$(LP_POWER_FLAGS)" \
                POWER_SPLIT_RUN=$(SCRIPTS_DIR)/lp/power/full \
                CHIP_GRID_SOURCES=signoff/spr_wide.sources.toml \
                SCRIPTS_DIR=$(SCRIPTS_DIR)/lp \
                PROJECT_CHECKS="scan-flush-wide reset-xcheck-wide gating-coverage-wide power-loads \
                                power-loads-wide-fault idle-groups-wide idle-groups-wide-fault power-split-wide \
                                power-split-wide-fault utilisation-wide latency-wide ir-chip-grid handoff-check-wide \
                                scan-enable-timing scan-enable-timing-fault spare-taps-wide spare-check-wide \
                                spare-check-wide-faults pin-check-lp pin-check-lp-fault \
                                wide-equivalence frame-long-mutants-wide wide-release-names wide-release-names-fault \
                                wide-blanking-fault macro-lead-wide macro-lead-wide-fault release-1.0-def \
                                release-1.1-def release-1.2-def release-1.3-def release-2.0-def release-3.0-def \
                                release-4.0-def"

project-checks-lp:
	$(MAKE) --no-print-directory project-checks $(LP_CHECK_VARS)

# ------------------------------------------------------------------------------
# Picture of the clock trees
# ------------------------------------------------------------------------------
# The pixel clock's tree of release 4.0 (left) and 5.0 (right): tree buffers
# by drive, clock gates, and each leaf's cluster of clock pins (runs/)
.PHONY: lp-clock-picture

lp-clock-picture: $(WIDE_LAYOUT)/final.def $(LP_LAYOUT)/final.def scripts/clock_picture.py
	python3 scripts/clock_picture.py --def $(WIDE_LAYOUT)/final.def --def $(LP_LAYOUT)/final.def \
	    --lef $(WIDE_SPARES_LEF) --macro-lef $(WIDE_MACRO_LEF) --png $(LP_LAYOUT)/clock.png

# ==============================================================================
# scripts_140.mk: project checks of release 2.0
# ==============================================================================

.PHONY: release-1.3-def project-checks-140

# The release 1.3 layout is byte for byte the DEF of the sign-off run 020.
release-1.3-def:
	sha256sum --check --strict runs/release-1.3-def.sha256

# ------------------------------------------------------------------------------
# Checks on the 2.0 layout
# ------------------------------------------------------------------------------
# The base-layer checks of release 1.3 on the new layout and its views, the
# spare checks with the case of a used-up island, the pin check against the
# release 1.3 abstract, and the four 115 MHz layouts rebuilt byte for byte.
# The spare flip-flops are clocked and stitched into the chains, so the scan
# and gating checks count them as registers.
# The floorplan figure is the one measured on the grade's first floorplan;
# the ceiling is that of its trial global route without overflow.
SPR140_PLANNED_UTIL := 53.6
SPR140_UTIL_CEILING := 57.5
SPR140_POWER_MW     := 49.2

SPR140_CHECK_VARS = CHECKED_SYNTH=$(SPR140_SYNTH)/spr.v \
                    FLOORPLAN_DEF=$(SPR140_LAYOUT)/1_floorplan.def \
                    PLACED_DEF=$(SPR140_LAYOUT)/placed.def \
                    FINAL_DEF=$(SPR140_LAYOUT)/final.def \
                    FINAL_NETLIST=$(SPR140_LAYOUT)/final.v \
                    START_NETLIST= \
                    SPARE_PREFIX= \
                    DESIGN_JSON=$(SPR140_SRC)/design.json \
                    TOP_RTL=$(SPR140_SRC)/rtl/spr.sv \
                    SIGNOFF_CONFIG=signoff/spr_140.toml \
                    SIGNOFF_RUN=$(SIGNOFF_OUT) \
                    WORKLOAD_LOG=$(SIGNOFF_OUT)/bench/run.test=workload.log \
                    PLANNED_UTIL=$(SPR140_PLANNED_UTIL) \
                    UTIL_CEILING=$(SPR140_UTIL_CEILING) \
                    POWER_FLAGS="--max-full-mw $(SPR140_POWER_MW)" \
                    SPR140_SIGNOFF_RUN=$(SIGNOFF_OUT) \
                    SCRIPTS_DIR=$(SCRIPTS_DIR)/spr140 \
                    PROJECT_CHECKS="scan-flush reset-xcheck gating-coverage power-loads utilisation latency \
                                    ir-chip-grid handoff-check-140 scan-enable-timing scan-enable-timing-fault \
                                    spare-check-140 spare-check-140-faults pin-check-140 pin-check-140-faults \
                                    frame-long-mutants \
                                    release-1.0-def release-1.1-def release-1.2-def release-1.3-def"

project-checks-140:
	$(MAKE) --no-print-directory project-checks $(SPR140_CHECK_VARS)

# ------------------------------------------------------------------------------
# CI of the grade
# ------------------------------------------------------------------------------
# The 2.0 flow to the placed layout with its spare islands, and the early
# sign-off of its constraints and taps on that DEF
.PHONY: ci-place-140 ci-early-140

ci-place-140:
	$(MAKE) --no-print-directory spr140-spares

ci-early-140:
	signoff run signoff/spr_140.toml --early $(SPR140_LAYOUT)/5_spares.def --out build/ci-early-140

CI_STEPS += ci-place-140 ci-early-140

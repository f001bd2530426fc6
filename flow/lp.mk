# ==============================================================================
# lp.mk: release 5.0, power recovery of spr_wide
# ==============================================================================
# The function, outline, pins and clocks of release 4.0, in folders of their
# own. Changes are in synthesis settings, the clock tree and the layout.

LP_DIR      := build/lp
LP_SRC      := $(LP_DIR)/src
LP_PATCHES  := $(WIDE_PATCHES)
LP_RTL      := $(addprefix $(LP_SRC)/,$(RTL))
LP_CONFIG   := signoff/spr_wide_lp.toml

RELEASE_INPUTS += LP_DIR LP_SRC LP_PATCHES LP_RTL LP_CONFIG

.PHONY: lp-source

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
lp-source: $(LP_SRC)/design.json

$(LP_DIR)/source.sha: FORCE
	$(call content_stamp,$(WIDE_RUNS) $(LP_PATCHES) design.json scripts/eco_source.py \
	    $(shell find $(ECO_COPIED) -type f -not -path "*/__pycache__/*" | sort),PERIOD=$(WIDE_PERIOD) SDC=$(WIDE_SDC))

$(LP_SRC)/design.json: $(LP_DIR)/source.sha
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_COPIED) $(LP_SRC)/
	set -e; for patch in $(LP_PATCHES); do patch -p1 -s -d $(LP_SRC) < $$patch; done
	python3 scripts/eco_source.py --design design.json --copy $(LP_SRC) --copied $(ECO_COPIED) \
	    --runs $(WIDE_RUNS) --clock pclk=$(WIDE_PERIOD) --flow-sdc $(WIDE_SDC) \
	    --top $(WIDE_TOP) --macro RM_IHPSG13_1P_512x32_c2_bm_bist=$(WIDE_MACRO)

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------
# The bench's workload run on the sources, dumped for synthesis, which sizes
# and structures the logic by the switching that the ports drive
LP_ACTIVITY   := $(LP_DIR)/activity
LP_VCD        := $(LP_ACTIVITY)/workload.vcd
LP_BENCH      := $(LP_SRC)/tb/spr_ref_pkg.sv $(LP_SRC)/tb/spr_tb.sv
LP_SRAM_MODEL := $(LP_SRC)/tb/spr_sram_model.sv

RELEASE_INPUTS += LP_ACTIVITY LP_VCD LP_BENCH LP_SRAM_MODEL

$(LP_ACTIVITY)/inputs.sha: $(LP_SRC)/design.json FORCE
	$(call content_stamp,$(LP_RTL) $(LP_BENCH) $(LP_SRAM_MODEL) $(LP_SRC)/tb/spr_tb_runs.svh tools/workload_vcd.sh,)

$(LP_VCD): $(LP_ACTIVITY)/inputs.sha
	tools/workload_vcd.sh $@ $(@D)/workload.log +incdir+$(LP_SRC)/tb $(LP_RTL) $(LP_SRAM_MODEL) $(LP_BENCH)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
LP_SYNTH      := $(LP_DIR)/synth
LP_NETLIST    := $(LP_SYNTH)/$(WIDE_TOP).v
LP_SYNTH_TOOL_FILES := tools/tools.mk tools/synth_lp.tcl tools/unit_counts.py

RELEASE_INPUTS += LP_SYNTH LP_NETLIST

.PHONY: lp-synth

# $(1) folder, $(2) power weight
define lp_synthesis
$(1)/inputs.sha: $(LP_SRC)/design.json $(LP_ACTIVITY)/inputs.sha FORCE
	[ "$$$$(python3 -c 'import json; print(" ".join(json.load(open("$$<"))["files"]))')" = "$(LP_RTL)" ]
	$$(call content_stamp,$(LP_RTL) $(WIDE_SDC) $(LP_SYNTH_TOOL_FILES) $(LP_ACTIVITY)/inputs.sha,SEGMENTS=$(SEGMENTS) POWER=$(2))

$(1)/$(WIDE_TOP).v: $(1)/inputs.sha $(LP_VCD)
	SYNTH_ACTIVITY=$(LP_VCD) SYNTH_POWER_WEIGHT=$(2) $(SYNTH) tools/synth_lp.tcl $$(@D) $(SEGMENTS) $(WIDE_SDC) $(LP_RTL) \
	    > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	$(UNIT_COUNTS) $$(@D)/$(WIDE_TOP)_hier.v --top $(WIDE_TOP) $(addprefix --lib ,$(WIDE_LIBERTY)) > $$(@D)/units.txt
	cat $$(@D)/units.txt
endef

LP_POWER_WEIGHT := 3
$(eval $(call lp_synthesis,$(LP_SYNTH),$(LP_POWER_WEIGHT)))

# Synthesis trials at other power weights, each laid out as trial synth_wN
LP_SYNTH_TRIALS := 1 2 5 10
$(foreach weight,$(LP_SYNTH_TRIALS),$(eval $(call lp_synthesis,$(LP_DIR)/synth-w$(weight),$(weight))))

lp-synth: $(LP_NETLIST)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
LP_LAYOUT     := $(LP_DIR)/layout
LP_GRADE      := flow/settings_lp.tcl
LP_TRIALS_DIR := build/lp-trials
# Trials of single levers on the release 4.0 netlist
LP_TRIALS     := tree tree_small recover density tree8 dense80 combined d80_tree8 d90 d80_tree4
# Trials on the release 5.0 netlist
LP_NEW_TRIALS := syn3 syn3_d80_tree8 syn3_rec10 syn3_rec05 syn3_d80_tree4 syn3_d85 syn3_margin syn3_buf4 syn3_rec25 syn3_keep0 syn3_t12 syn3_t24r4 syn3_t124r4 syn3_t12r8 syn3_t12m15 syn3_keep0d70 syn3_t1m15 syn3_t12r2m15 syn3_t12m10 r5_d82 r5_h07 r5_port2 r5_c40
# Trials on the netlist of power weight 10
LP_W10_TRIALS := syn10
# Trials on the netlist of weight 3 with slack spent on power, or register
# clock pins priced, in every stage
LP_SPEND_TRIALS := syn3_spend
# Trials on the netlist of power weight 1
LP_W1_TRIALS  := syn1

RELEASE_INPUTS += LP_LAYOUT LP_GRADE LP_TRIALS_DIR LP_TRIALS LP_NEW_TRIALS LP_W1_TRIALS LP_W10_TRIALS LP_SPEND_TRIALS LP_CEILING_TRIALS

LP_SPEND_HOOK := tools/power_spend.tcl
$(eval $(call wide_layout,$(LP_LAYOUT),$(LP_GRADE),gate,$(WIDE_SPARES_CONFIG),$(LP_NETLIST)))
$(foreach trial,$(LP_TRIALS),\
    $(eval $(call wide_layout,$(LP_TRIALS_DIR)/$(trial),flow/trials/lp_$(trial).tcl,,$(WIDE_SPARES_CONFIG))))
# Trials with the layout tool's power pricing in every stage
LP_PRICED_TRIALS := priced
LP_POWER_HOOK    := tools/power_placement.tcl
$(foreach trial,$(LP_PRICED_TRIALS),\
    $(eval $(call wide_layout,$(LP_TRIALS_DIR)/$(trial),flow/trials/lp_$(trial).tcl,,$(WIDE_SPARES_CONFIG),,$(LP_POWER_HOOK),$(LP_POWER_HOOK))))
# The release settings on the netlists of other power weights
LP_WEIGHT_TRIALS := w2 w5
$(foreach trial,$(LP_WEIGHT_TRIALS),\
    $(eval $(call wide_layout,$(LP_TRIALS_DIR)/$(trial),flow/trials/lp_weight.tcl,,$(WIDE_SPARES_CONFIG),$(LP_DIR)/synth-$(trial)/$(WIDE_TOP).v)))
$(foreach trial,$(LP_W10_TRIALS),\
    $(eval $(call wide_layout,$(LP_TRIALS_DIR)/$(trial),flow/trials/lp_$(trial).tcl,,$(WIDE_SPARES_CONFIG),$(LP_DIR)/synth-w10/$(WIDE_TOP).v)))
$(foreach trial,$(LP_W1_TRIALS),\
    $(eval $(call wide_layout,$(LP_TRIALS_DIR)/$(trial),flow/trials/lp_$(trial).tcl,,$(WIDE_SPARES_CONFIG),$(LP_DIR)/synth-w1/$(WIDE_TOP).v)))
LP_PRICED_NEW_TRIALS := syn3_t12m15p
$(foreach trial,$(LP_PRICED_NEW_TRIALS),\
    $(eval $(call wide_layout,$(LP_TRIALS_DIR)/$(trial),flow/trials/lp_$(trial).tcl,,$(WIDE_SPARES_CONFIG),$(LP_NETLIST),$(LP_POWER_HOOK),$(LP_POWER_HOOK))))
$(foreach trial,$(LP_SPEND_TRIALS),\
    $(eval $(call wide_layout,$(LP_TRIALS_DIR)/$(trial),flow/trials/lp_$(trial).tcl,,$(WIDE_SPARES_CONFIG),$(LP_NETLIST),$(LP_SPEND_HOOK),$(LP_SPEND_HOOK))))
# Ceiling trial: the release settings and netlist with the spare islands
# planned for four in reach instead of two, as release 4.0's run 051, for the
# room left for a base-layer fix (settings in flow/trials/lp_release_ceiling.tcl)
LP_CEILING_TRIALS := release_ceiling
$(foreach trial,$(LP_CEILING_TRIALS),\
    $(eval $(call wide_layout,$(LP_TRIALS_DIR)/$(trial),flow/trials/lp_$(trial).tcl,,$(WIDE_GATE_CEILING_SPARES),$(LP_NETLIST))))
$(foreach trial,$(LP_NEW_TRIALS),\
    $(eval $(call wide_layout,$(LP_TRIALS_DIR)/$(trial),flow/trials/lp_$(trial).tcl,,$(WIDE_SPARES_CONFIG),$(LP_NETLIST))))

.PHONY: lp-place lp-cts lp-groute lp-final lp-picture $(addprefix lp-trial-,$(LP_TRIALS) $(LP_PRICED_TRIALS) $(LP_NEW_TRIALS) $(LP_W1_TRIALS) $(LP_W10_TRIALS) $(LP_SPEND_TRIALS) $(LP_PRICED_NEW_TRIALS) $(LP_WEIGHT_TRIALS) $(LP_CEILING_TRIALS))

lp-place:   $(LP_LAYOUT)/5_spares.odb
lp-cts:     $(LP_LAYOUT)/6_cts.odb
lp-groute:  $(LP_LAYOUT)/7_groute.odb
lp-final:   $(LP_LAYOUT)/final.def $(LP_LAYOUT)/final.gds
lp-picture: $(LP_LAYOUT)/final.png

$(foreach trial,$(LP_TRIALS) $(LP_PRICED_TRIALS) $(LP_NEW_TRIALS) $(LP_W1_TRIALS) $(LP_W10_TRIALS) $(LP_SPEND_TRIALS) $(LP_PRICED_NEW_TRIALS) $(LP_WEIGHT_TRIALS) $(LP_CEILING_TRIALS),$(eval lp-trial-$(trial): \
    $(LP_TRIALS_DIR)/$(trial)/final.def $(LP_TRIALS_DIR)/$(trial)/final.gds))

# ------------------------------------------------------------------------------
# Sign-off power and slack of a trial
# ------------------------------------------------------------------------------
# The release's configuration with the trial's routed layout in its place,
# and sign-off's power and slack checks on it, each into a folder of its own
define lp_trial_checks
.PHONY: lp-trial-checks-$(1)
lp-trial-checks-$(1): $(LP_TRIALS_DIR)/$(1)/final.def $(LP_TRIALS_DIR)/$(1)/final.gds $(LP_CONFIG) $(LP_SRC)/design.json
	sed -e 's|^def   = "$(LP_LAYOUT)/final.def"|def   = "$(LP_TRIALS_DIR)/$(1)/final.def"|' \
	    -e 's|^gds   = "$(LP_LAYOUT)/final.gds"|gds   = "$(LP_TRIALS_DIR)/$(1)/final.gds"|' \
	    $(LP_CONFIG) > $(LP_TRIALS_DIR)/$(1)/signoff.toml
	grep -q '^def   = "$(LP_TRIALS_DIR)/$(1)/final.def"' $(LP_TRIALS_DIR)/$(1)/signoff.toml
	signoff run $(LP_TRIALS_DIR)/$(1)/signoff.toml --only power $$(SIGNOFF_FLAGS) --out $(LP_TRIALS_DIR)/$(1)/power \
	    > $(LP_TRIALS_DIR)/$(1)/power.txt 2>&1 || true
	signoff run $(LP_TRIALS_DIR)/$(1)/signoff.toml --only slack $$(SIGNOFF_FLAGS) --out $(LP_TRIALS_DIR)/$(1)/slack \
	    > $(LP_TRIALS_DIR)/$(1)/slack.txt 2>&1 || true
	tail -n 3 $(LP_TRIALS_DIR)/$(1)/power.txt $(LP_TRIALS_DIR)/$(1)/slack.txt
endef

$(foreach trial,$(LP_TRIALS) $(LP_PRICED_TRIALS) $(LP_NEW_TRIALS) $(LP_W1_TRIALS) $(LP_W10_TRIALS) $(LP_SPEND_TRIALS) $(LP_PRICED_NEW_TRIALS) $(LP_WEIGHT_TRIALS) $(LP_CEILING_TRIALS),$(eval $(call lp_trial_checks,$(trial))))

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The worst setup paths of the release layout from its sign-off run, and the
# track usage of its routed layout: make lp-paths-picture and
# lp-congestion-picture
LP_PATHS_RUN ?= build/signoff/spr_wide_lp

$(eval $(call wide_pictures,$(LP_LAYOUT),,$(LP_PATHS_RUN),lp))

# ------------------------------------------------------------------------------
# CI of the release
# ------------------------------------------------------------------------------
# The 5.0 flow from the workload dump and synthesis to the placed layout with
# its spare islands, and the early sign-off of its constraints and taps
.PHONY: ci-place-lp ci-early-lp

ci-place-lp:
	$(MAKE) --no-print-directory $(LP_LAYOUT)/5_spares.odb

ci-early-lp:
	signoff run $(LP_CONFIG) --early $(LP_LAYOUT)/5_spares.def --out build/ci-early-lp

CI_STEPS += ci-place-lp ci-early-lp

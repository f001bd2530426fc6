# ==============================================================================
# Makefile: unit benches of the register port and wrappers
# ==============================================================================

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/rtl-reg/unit

WRAPPERS := $(ROOT)/rtl/spr_sync.sv $(ROOT)/rtl/spr_reset_sync.sv $(ROOT)/rtl/spr_clock_gate.sv
REGPORT  := $(ROOT)/rtl/spr_regport.sv $(ROOT)/rtl/spr_settings.sv
GATE     := $(CURDIR)/cells/sg13g2_slgcp_1.sv

# Verilator splits the bench's large initial process across files and then
# loses a fork's handle, so function splitting is off.
VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal --output-split-cfuncs 0

RUNS := wrappers regport-16 regport-8

.PHONY: all two-state four-state clean
all: two-state four-state

two-state:  $(RUNS:%=$(BUILD)/two-state/%.passed)
four-state: $(RUNS:%=$(BUILD)/four-state/%.passed)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
top_wrappers    := spr_wrappers_tb
files_wrappers  := $(CURDIR)/spr_wrappers_tb.sv $(WRAPPERS)
top_regport-16  := spr_regport_tb
files_regport-16:= -GSEGMENTS=16 $(CURDIR)/spr_regport_tb.sv $(REGPORT) $(WRAPPERS)
top_regport-8   := spr_regport_tb
files_regport-8 := -GSEGMENTS=8 $(CURDIR)/spr_regport_tb.sv $(REGPORT) $(WRAPPERS)

# A run passes when its log ends in BENCH PASS and holds no error.
define judge
	@if grep -q '^BENCH PASS' $(1) && ! grep -qE '%Error|^ERROR' $(1); then \
	    grep -E 'passed, [0-9]+ failed' $(1); touch $@; \
	else \
	    grep -E '%Error|^ERROR|failed' $(1) | head -20; echo "$(1): FAIL"; exit 1; \
	fi
endef

# ------------------------------------------------------------------------------
# Two-state, with the behavioural clock gate
# ------------------------------------------------------------------------------
$(BUILD)/two-state/%.passed: FORCE
	@mkdir -p $(BUILD)/two-state/$*
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/two-state/$* --top-module $(top_$*) \
	    $(files_$*) $(GATE) -o bench > $(BUILD)/two-state/$*/build.log 2>&1 \
	    || { tail -20 $(BUILD)/two-state/$*/build.log; exit 1; }
	$(BUILD)/two-state/$*/bench +verilator+error+limit+20 > $(BUILD)/two-state/$*.log 2>&1 || true
	$(call judge,$(BUILD)/two-state/$*.log)

# ------------------------------------------------------------------------------
# Four-state, with the kit's cell models
# ------------------------------------------------------------------------------
$(BUILD)/four-state/%.passed: FORCE
	@mkdir -p $(BUILD)/four-state
	$(ROOT)/tools/simulate.sh --cells --timeout 300 $(top_$*) $(BUILD)/four-state/$*.log $(files_$*) || true
	$(call judge,$(BUILD)/four-state/$*.log)

clean:
	rm -rf $(BUILD)

FORCE:

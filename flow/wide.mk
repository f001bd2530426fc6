# ==============================================================================
# wide.mk: release 4.0, the wide-line derivative spr_wide at 130 MHz
# ==============================================================================
# The function is that of release 1.3 for lines of up to 2,560 pixels: the
# locked sources with both patches of eco/, then the derivative's RTL and
# bench patches, in a copy of their own. The line buffers are 1024x32 macros.

WIDE_DIR      := build/wide
WIDE_SRC      := $(WIDE_DIR)/src
WIDE_PATCHES  := $(METAL_PATCHES) eco/wide_rtl.patch eco/wide_bench.patch
WIDE_RUNS     := $(METAL_RUNS)
WIDE_TOP      := spr_wide
WIDE_PERIOD   := 7.692
WIDE_MACRO    := RM_IHPSG13_1P_1024x32_c2_bm_bist
WIDE_SDC      := constraints/spr_wide_func.sdc
WIDE_RTL      := $(addprefix $(WIDE_SRC)/,$(RTL))

RELEASE_INPUTS += WIDE_DIR WIDE_SRC WIDE_PATCHES WIDE_RUNS WIDE_TOP WIDE_PERIOD WIDE_MACRO WIDE_SDC WIDE_RTL

.PHONY: wide-source

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
# Both released patches, then the derivative's, on a copy of rtl/, tb/ and
# model/, and a design file with the derivative's top, macro and clock
wide-source: $(WIDE_SRC)/design.json

$(WIDE_DIR)/source.sha: FORCE
	$(call content_stamp,$(WIDE_RUNS) $(WIDE_PATCHES) design.json scripts/eco_source.py \
	    $(shell find $(ECO_COPIED) -type f -not -path "*/__pycache__/*" | sort),PERIOD=$(WIDE_PERIOD) SDC=$(WIDE_SDC))

$(WIDE_SRC)/design.json: $(WIDE_DIR)/source.sha
	rm -rf $(WIDE_SRC)
	mkdir -p $(WIDE_SRC)
	cp -r $(ECO_COPIED) $(WIDE_SRC)/
	set -e; for patch in $(WIDE_PATCHES); do patch -p1 -s -d $(WIDE_SRC) < $$patch; done
	python3 scripts/eco_source.py --design design.json --copy $(WIDE_SRC) --copied $(ECO_COPIED) \
	    --runs $(WIDE_RUNS) --clock pclk=$(WIDE_PERIOD) --flow-sdc $(WIDE_SDC) \
	    --top $(WIDE_TOP) --macro RM_IHPSG13_1P_512x32_c2_bm_bist=$(WIDE_MACRO)

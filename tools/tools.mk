# ==============================================================================
# tools.mk: tool names and commands for the make flow
# ==============================================================================

KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
UNIT_COUNTS   = python3 tools/unit_counts.py
SYNTH_TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT) tools/unit_counts.py

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
EQUIV        := eqcheck
EQUIV_RUN     = python3 tools/equivalence.py
EQUIV_TOOL_FILES := tools/equivalence.py

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
SIM          := poppy
SIM_RUN       = $(SIM) sim

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
PNR          := laypnr
PNR_RUN       = $(PNR) -no_init -exit
OPENROAD_EXE := $(shell command -v $(PNR))

# ------------------------------------------------------------------------------
# Timing and pictures
# ------------------------------------------------------------------------------
STA_RUN       = openroad -no_init -exit

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# OpenRCX in OpenROAD, on the final DEF with the kit's rules: the hand-off
# parasitics of release 4.0 (flow/extract.tcl)
EXTRACT_RUN   = openroad -no_init -exit

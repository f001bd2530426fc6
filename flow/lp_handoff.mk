# ==============================================================================
# lp_handoff.mk: hand-off views of release 5.0
# ==============================================================================
# The views of release 4.0 under the same cell name, modes and corners, from
# the 5.0 layout. The recipe is that of flow/wide_handoff.mk.

LP_HANDOFF_DIR := $(LP_DIR)/handoff

RELEASE_INPUTS += LP_HANDOFF_DIR

.PHONY: lp-handoff

lp-handoff: private VIEW_LAYOUT := $(LP_LAYOUT)
lp-handoff: private VIEW_GRADE  := $(LP_GRADE)
lp-handoff: private VIEW_DIR    := $(LP_HANDOFF_DIR)
lp-handoff: $(LP_LAYOUT)/final.def $(LP_LAYOUT)/final.gds $(LP_LAYOUT)/final.spef \
            flow/handoff.tcl flow/handoff_sdc.tcl flow/extract.tcl

# ==============================================================================
# layout.mk: floorplan, power grid, scan and placement stages
# ==============================================================================

LAYOUT_DIR     ?= build/spr
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= constraints/spr_func.sdc
LAYOUT_THREADS ?= 6

LAYOUT_COMMON   = flow/setup.tcl flow/settings.tcl $(LAYOUT_SDC)
LAYOUT_RUN      = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
                  LAYOUT_SDC=$(LAYOUT_SDC) SPR_SCAN_EN_FREE=1 \
                  $(PNR_RUN) -no_splash -threads $(LAYOUT_THREADS)

.PHONY: floorplan pdn scan gplace place check-floorplan layout-picture

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn:       $(LAYOUT_DIR)/2_pdn.odb
scan:      $(LAYOUT_DIR)/3_scan.odb
gplace:    $(LAYOUT_DIR)/4_gplace.odb
place:     $(LAYOUT_DIR)/5_placed.odb

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/tracks.tcl flow/macros.tcl \
                               flow/pins.tcl flow/scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST)
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/1_floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_COMMON)
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/2_pdn.log flow/pdn.tcl

$(LAYOUT_DIR)/3_scan.odb: flow/scan_stitch.tcl $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_COMMON)
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/3_scan.log flow/scan_stitch.tcl

# A constraint that names nothing is only a warning to the timer, so the log
# of the first timed stage is searched for one.
$(LAYOUT_DIR)/4_gplace.odb: flow/global_place.tcl $(LAYOUT_DIR)/3_scan.odb $(LAYOUT_COMMON)
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/4_gplace.log flow/global_place.tcl
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|names nothing)' $(LAYOUT_DIR)/4_gplace.log; then \
	    rm -f $@; echo "constraints name objects that do not exist" >&2; exit 1; fi

$(LAYOUT_DIR)/5_placed.odb: flow/detail_place.tcl flow/report_groups.tcl \
                            $(LAYOUT_DIR)/4_gplace.odb $(LAYOUT_COMMON)
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/5_placed.log flow/detail_place.tcl

$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v: $(LAYOUT_DIR)/5_placed.odb

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------
# The second run must fail, on a copy of the placed DEF with one macro mirrored.
check-floorplan: $(LAYOUT_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $<
	python3 tests/cases/flip_macro_def.py $< $(LAYOUT_DIR)/flipped.def
	@if python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/flipped.def > $(LAYOUT_DIR)/flipped.txt; then \
	    echo "check_floorplan.py passed a mirrored macro" >&2; exit 1; fi
	@grep FAIL $(LAYOUT_DIR)/flipped.txt

layout-picture: $(LAYOUT_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py \
	    -rd def=$< -rd png=$(LAYOUT_DIR)/placed.png

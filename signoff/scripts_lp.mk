# ==============================================================================
# scripts_lp.mk: project checks of release 5.0
# ==============================================================================
# Read after flow/lp.mk and signoff/scripts_wide.mk, whose folders and names
# these targets use.

.PHONY: pin-check-lp pin-check-lp-fault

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

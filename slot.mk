# ------------------------------------------------------------------------------
# slot.mk
# A level's abstract against the released block's slot
# ------------------------------------------------------------------------------

SLOT_FILE       = flow/slot.txt
SLOT_REPORT     = $(HANDOFF_DIR)/checks/slot.rpt
SLOT_SELFTEST   = $(BUILD_DIR)/checks/slot_selftest
SLOT_CHECK      = python3 scripts/check_slot.py

# The slot is always taken from the 1.0 GHz release's abstract, whatever the
# LEVEL, so that no grade can redefine it.
SLOT_SOURCE    ?= build/handoff/lef/mangerton_fec.lef

.PHONY: check-slot check-slot-selftest slot-write

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

check-slot:
	@test -f $(HANDOFF_LEF) || { echo "FAIL check-slot: no $(HANDOFF_LEF). Run make handoff for this level first."; exit 1; }
	mkdir -p $(dir $(SLOT_REPORT)) && rm -f $(SLOT_REPORT)
	$(SLOT_CHECK) --check $(HANDOFF_LEF) --slot $(SLOT_FILE) --keepout $(KEEPOUT_SIZE) --report $(SLOT_REPORT)

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Abstracts written from the slot itself, one as is and the others each with
# a planted fault, so no layout is needed.
check-slot-selftest:
	rm -rf $(SLOT_SELFTEST) && mkdir -p $(SLOT_SELFTEST)
	$(SLOT_CHECK) --selftest --slot $(SLOT_FILE) --keepout $(KEEPOUT_SIZE) --report $(SLOT_SELFTEST)/selftest.rpt

# ------------------------------------------------------------------------------
# Slot file
# ------------------------------------------------------------------------------

slot-write:
	@test -f $(SLOT_SOURCE) || { echo "FAIL slot-write: no $(SLOT_SOURCE). Name the release's abstract with SLOT_SOURCE."; exit 1; }
	$(SLOT_CHECK) --write-slot $(SLOT_SOURCE) --output $(SLOT_FILE)

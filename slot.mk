# ------------------------------------------------------------------------------
# slot.mk
# A level's abstract against its slot
# ------------------------------------------------------------------------------

SLOT_REPORT     = $(HANDOFF_DIR)/checks/slot.rpt
SLOT_SELFTEST   = $(BUILD_DIR)/checks/slot_selftest
SLOT_PLAN_TEST  = $(BUILD_DIR)/checks/slot_plan
SLOT_CHECK      = python3 scripts/check_slot.py
SLOT_PLANNER    = python3 scripts/slot_plan.py

# The released block's slot. A slot expanded from a plan takes its port
# directions from it, and the released abstract must fail against it.
SLOT_RELEASED   = flow/slot.txt

# A slot without a plan is always taken from the 1.0 GHz release's abstract,
# whatever the LEVEL, so that no grade can redefine it.
SLOT_SOURCE    ?= build/handoff/lef/mangerton_fec.lef

# The level's slot file where it is not the released one, else empty
SLOT_OWN        = $(filter-out $(SLOT_RELEASED),$(SLOT_FILE))

.PHONY: check-slot check-slot-selftest slot-write slot-plan slot-plan-check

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
	$(SLOT_CHECK) --selftest --slot $(SLOT_FILE) --keepout $(KEEPOUT_SIZE) \
	  $(if $(SLOT_OWN),--released $(SLOT_RELEASED)) --report $(SLOT_SELFTEST)/selftest.rpt

# ------------------------------------------------------------------------------
# Slot file
# ------------------------------------------------------------------------------

slot-write:
	@test -z "$(SLOT_PLAN)" || { echo "FAIL slot-write: $(SLOT_FILE) is expanded from $(SLOT_PLAN) at this level. Run make slot-plan."; exit 1; }
	@test -f $(SLOT_SOURCE) || { echo "FAIL slot-write: no $(SLOT_SOURCE). Name the release's abstract with SLOT_SOURCE."; exit 1; }
	$(SLOT_CHECK) --write-slot $(SLOT_SOURCE) --output $(SLOT_FILE)

# ------------------------------------------------------------------------------
# Slot from a plan
# ------------------------------------------------------------------------------

# Both targets refuse to write or judge the released slot, which only
# slot-write may produce.
slot-plan:
	@test -n "$(SLOT_PLAN)" || { echo "FAIL slot-plan: no SLOT_PLAN at LEVEL $(LEVEL)."; exit 1; }
	@test -n "$(SLOT_OWN)" || { echo "FAIL slot-plan: SLOT_FILE is the released slot $(SLOT_RELEASED)."; exit 1; }
	$(SLOT_PLANNER) --plan $(SLOT_PLAN) --ports $(SLOT_RELEASED) --keepout $(KEEPOUT_SIZE) --output $(SLOT_FILE)

# The committed slot must equal the plan's expansion. A copy of the plan with
# its first pin group moved 1 um must then fail on a pin line.
slot-plan-check:
	@test -n "$(SLOT_PLAN)" || { echo "FAIL slot-plan-check: no SLOT_PLAN at LEVEL $(LEVEL)."; exit 1; }
	@test -n "$(SLOT_OWN)" || { echo "FAIL slot-plan-check: SLOT_FILE is the released slot $(SLOT_RELEASED)."; exit 1; }
	rm -rf $(SLOT_PLAN_TEST) && mkdir -p $(SLOT_PLAN_TEST)
	$(SLOT_PLANNER) --plan $(SLOT_PLAN) --ports $(SLOT_RELEASED) --keepout $(KEEPOUT_SIZE) --output $(SLOT_FILE) --check
	awk '!moved && $$1 == "group" { $$4 += 1; $$5 += 1; moved = 1 } { print }' $(SLOT_PLAN) > $(SLOT_PLAN_TEST)/moved.plan
	! $(SLOT_PLANNER) --plan $(SLOT_PLAN_TEST)/moved.plan --ports $(SLOT_RELEASED) --keepout $(KEEPOUT_SIZE) \
	  --output $(SLOT_FILE) --check > $(SLOT_PLAN_TEST)/moved.log
	@grep -q '^FAIL slot_plan: expected: pin .* shape ' $(SLOT_PLAN_TEST)/moved.log \
	  && echo "PASS slot-plan-check selftest: first group moved 1 um, $$(grep -m 1 ' differs ' $(SLOT_PLAN_TEST)/moved.log)" \
	  || { cat $(SLOT_PLAN_TEST)/moved.log; echo "FAIL slot-plan-check selftest: the moved group was not found"; exit 1; }

# ------------------------------------------------------------------------------
# eco.mk
# Patched sources and the ECO stage of a level after release
# ------------------------------------------------------------------------------

.PHONY: eco-patch

# Only a level after release has an ECO.
ifneq ($(ECO_NAME),)

# The layout of an ECO level does not use the netlist of its patched copy, but
# the sign-off and equivalence checks compare with it, so it is built with the
# GDS.
gds: $(NETLIST)

# A metal-only ECO has a stage of its own (eco_metal.mk).
ifeq ($(ECO_METAL),)

# ------------------------------------------------------------------------------
# Patch logic
# ------------------------------------------------------------------------------

# The ECO's logic at the changed registers' D pins, mapped to kit cells from
# its short description with the block's synthesis script and barred cells,
# under the level's patch constraints (ECO_PATCH_SDC: its core clock and its
# inputs' arrival). ECO_PATCH_LOGIC names the description.
ECO_PATCH_DIR_BUILD = $(FLOW_DIR)/patch
ECO_PATCH_NETLIST   = $(ECO_PATCH_DIR_BUILD)/netlist_patch.v

$(ECO_PATCH_DIR_BUILD)/inputs.sha: FORCE
	@$(STAMP) $@ $(ECO_PATCH_LOGIC) $(ECO_PATCH_SDC) tools/synthesis.tcl \
	  -- $(call settings,VIEW_SETTINGS DONT_USE)

$(ECO_PATCH_NETLIST): DESIGN    = netlist_patch
$(ECO_PATCH_NETLIST): RTL_FILES = $(ECO_PATCH_LOGIC)
$(ECO_PATCH_NETLIST): FLOW_SDC  = $(ECO_PATCH_SDC)
$(ECO_PATCH_NETLIST): $(ECO_PATCH_DIR_BUILD)/inputs.sha
	$(call run_synthesis,$@,$(ECO_PATCH_DIR_BUILD)) > /dev/null
	grep -i 'cells\|area' $(ECO_PATCH_DIR_BUILD)/area.rpt | head -3

eco-patch: $(ECO_PATCH_NETLIST)

# ECO 1's own description mapped under the level's patch constraints leaves
# more than one gate after the late input, so the check of the mapped patch
# (ECO_PATCH_LATE) must fail on it.
ECO_LATE_SELFTEST_NETLIST = $(FLOW_DIR)/patch_late_selftest/netlist_patch.v

$(ECO_LATE_SELFTEST_NETLIST): DESIGN    = netlist_patch
$(ECO_LATE_SELFTEST_NETLIST): RTL_FILES = $(ECO_PATCH_DIR)/netlist_patch.sv
$(ECO_LATE_SELFTEST_NETLIST): FLOW_SDC  = $(ECO_PATCH_SDC)
$(ECO_LATE_SELFTEST_NETLIST): $(ECO_PATCH_DIR)/netlist_patch.sv $(ECO_PATCH_SDC) tools/synthesis.tcl
	$(call run_synthesis,$@,$(@D)) > /dev/null

.PHONY: eco-late-selftest
eco-late-selftest: $(ECO_LATE_SELFTEST_NETLIST)
	@test -n "$(ECO_PATCH_LATE)" || { echo "FAIL eco-late-selftest: level $(LEVEL) names no late input"; exit 1; }
	@if python3 scripts/eco_netlist.py $< $(@D)/late_selftest.tcl $(ECO_PATCH_LATE) > $(FLOW_DIR)/patch_late_selftest/check.txt; then \
	  echo "FAIL eco-late-selftest: the late-input check passed ECO 1's own mapping"; exit 1; fi
	@grep '^FAIL eco_netlist: --late' $(FLOW_DIR)/patch_late_selftest/check.txt
	@echo "PASS eco-late-selftest"

endif

# ------------------------------------------------------------------------------
# Start database
# ------------------------------------------------------------------------------

# The released level's final database and its parasitics, rebuilt by the
# frozen scripts in that level's own folder, and that level's chain report.
# The level's settings name the start (ECO_START_LEVEL, ECO_START_DIR,
# ECO_START_CHAINS). The level's exported file list and routed database, and
# any variable set on the command line, are not passed on.
ECO_START_ODB    = $(ECO_START_DIR)/final.odb
ECO_START_SPEF   = $(ECO_START_DIR)/final.spef
ECO_START_DEF    = $(ECO_START_DIR)/final.def

.PHONY: eco-start
eco-start:
	env -u RTL_FILES -u ROUTED_ODB -u MAKEFLAGS -u MAKEOVERRIDES -u SPARE_USED_LIST -u TIMING_NAMED_PATHS $(MAKE) --no-print-directory LEVEL=$(ECO_START_LEVEL) final

ifeq ($(ECO_METAL),)

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------

ECO_STAGE_DIR = $(FLOW_DIR)/$(ECO_NAME)
ECO_PATCH_TCL = $(ECO_STAGE_DIR)/patch.tcl
ECO_STAGE_ODB = $(ECO_STAGE_DIR)/$(ECO_NAME).odb

# Start registers whose clock and scan enable a new flop may share
export ECO_NEIGHBOUR_PATTERN ?= ^(u_health|u_config)\.

# New flops that one clock leaf may take, and the hold slack in ps that its
# sinks must have at the start. Each sink added to a leaf delays it. A level
# may set its own.
export ECO_LEAF_SINKS     ?= 2
export ECO_LEAF_HOLD_ROOM ?= 8

# Setup slack in ps that the paths launched from a leaf's sinks must keep at
# the start; empty takes any leaf.
export ECO_LEAF_SETUP_ROOM ?= 25

# 1 reads both rooms of every leaf on the start database, before any edit;
# 0 reads a leaf's hold room once the patch is connected.
export ECO_LEAF_ROOMS_AT_START ?= 1

# A new flop that reads the late net of a changed register: patch register,
# the patch output that drives that register, and new flops per output bit.
# Under 'enforce' its clock leaf is no earlier than that register's; under
# 'report' the stage only reports the two arrivals.
export ECO_LEAF_AFTER      ?= clean_windows health_next_eco 4
export ECO_LEAF_AFTER_RULE ?= enforce

# 1 places the gates at a changed register's D pin, and the new flops that
# they feed, beside that register instead of among their other neighbours.
export ECO_ANCHOR_LATE     ?= 1

# A buffer cell through which the patch reads each start register's output,
# placed beside the register; empty reads the outputs directly.
export ECO_TAP_BUFFER      ?= BUFx2_ASAP7_75t_L

ECO_STAGE_SETTINGS = $(ROUTE_SETTINGS) SCAN_FLOPS ECO_NEIGHBOUR_PATTERN ECO_LEAF_SINKS ECO_LEAF_HOLD_ROOM ECO_HOLD_MARGIN ECO_NAME \
                     ECO_LEAF_AFTER ECO_LEAF_AFTER_RULE ECO_ANCHOR_LATE ECO_TAP_BUFFER ECO_LEAF_SETUP_ROOM \
                     ECO_LEAF_ROOMS_AT_START
ECO_STAGE_SCRIPTS  = flow/eco_patch.tcl flow/eco_endpoints.tcl flow/reports.tcl flow/pin_access.tcl

.PHONY: eco-stage eco-count eco-connections eco-connections-check eco-hold eco-hold-check
$(ECO_PATCH_TCL): $(ECO_PATCH_NETLIST) scripts/eco_netlist.py
	mkdir -p $(@D)
	python3 scripts/eco_netlist.py $< $@ $(ECO_PATCH_LATE)

# A level whose connections are generated writes them from its start's DEF by
# register name and pin, from ECO 1's list, and takes the patch's register
# suffixes from its own synthesized netlist of the patched RTL.
ECO_CONNECTIONS_TEMPLATE = $(ECO_PATCH_DIR)/connections.txt
ECO_CONNECTIONS_WRITTEN  = $(FLOW_DIR)/connections.txt

$(ECO_CONNECTIONS_WRITTEN): $(ECO_CONNECTIONS_TEMPLATE) scripts/eco_connections.py $(NETLIST) eco-start
	python3 scripts/eco_connections.py $(ECO_CONNECTIONS_TEMPLATE) $(ECO_START_DEF) --patched $(NETLIST) --output $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-connections: $(ECO_CONNECTIONS)

# The generator gives the level's connection list back from its start, which
# shows it on ECO 1's hand-written list.
eco-connections-check: $(NETLIST) eco-start
	python3 scripts/eco_connections.py $(ECO_CONNECTIONS_TEMPLATE) $(ECO_START_DEF) --patched $(NETLIST) \
	  --compare $(ECO_CONNECTIONS)

$(ECO_STAGE_DIR)/inputs.sha: $(ECO_PATCH_TCL) eco-start $(ECO_CONNECTIONS) FORCE
	@$(STAMP) $@ $(ECO_START_ODB) $(ECO_START_SPEF) $(ECO_START_CHAINS) $(ECO_PATCH_TCL) $(ECO_CONNECTIONS) \
	  $(SDC_FILES) $(ECO_STAGE_SCRIPTS) $(CORNER_FILES) -- $(call settings,$(ECO_STAGE_SETTINGS))

ECO_STAGE_ENV = ECO_START_ODB=$(ECO_START_ODB) ECO_START_SPEF=$(ECO_START_SPEF) ECO_START_CHAINS=$(ECO_START_CHAINS) \
  ECO_PATCH_TCL=$(ECO_PATCH_TCL) ECO_CONNECTIONS=$(ECO_CONNECTIONS) ECO_NAME=$(ECO_NAME)

$(ECO_STAGE_ODB): $(ECO_STAGE_DIR)/inputs.sha
	export $(ECO_STAGE_ENV) && $(call run_layout,$(ECO_STAGE_DIR),flow/eco_patch.tcl,$(THREADS_BIG))

eco-stage: $(ECO_STAGE_ODB)

$(ECO_STAGE_DIR)/patched.def: $(ECO_STAGE_ODB) ;

# The patch's cell count and the stage's count of nets with a changed pin,
# printed before any layout: the stage stops once the patch is connected.
ECO_COUNT_DIR = $(FLOW_DIR)/$(ECO_NAME)_count

eco-count: $(ECO_PATCH_TCL) eco-start $(ECO_CONNECTIONS)
	export $(ECO_STAGE_ENV) ECO_COUNT_ONLY=1 && $(call run_layout,$(ECO_COUNT_DIR),flow/eco_patch.tcl,$(THREADS_BIG))
	cat $(ECO_COUNT_DIR)/counts.txt

# ------------------------------------------------------------------------------
# Touched endpoints in a fresh session
# ------------------------------------------------------------------------------

# The saved database and its extracted parasitics, read afresh: the touched
# endpoints' hold in every scene, repaired on the touched nets below the
# level's ECO_TOUCHED_HOLD_MARGIN. The level's routed database is this
# stage's.
ECO_HOLD_DIR      = $(FLOW_DIR)/$(ECO_NAME)_hold
ECO_HOLD_SETTINGS = $(ROUTE_SETTINGS) ECO_NAME ECO_TOUCHED_HOLD_MARGIN

$(ECO_HOLD_DIR)/inputs.sha: $(ECO_STAGE_ODB) FORCE
	@$(STAMP) $@ $(ECO_STAGE_ODB) $(ECO_STAGE_DIR)/$(ECO_NAME).spef $(ECO_STAGE_DIR)/touched_nets.txt \
	  $(ECO_STAGE_DIR)/rerouted_nets.txt $(ECO_STAGE_DIR)/new_cells.txt $(SDC_FILES) flow/eco_hold.tcl flow/eco_touched.tcl \
	  flow/handoff_load.tcl flow/eco_endpoints.tcl flow/reports.tcl flow/pin_access.tcl $(CORNER_FILES) -- $(call settings,$(ECO_HOLD_SETTINGS))

# $(1) folder read, $(2) folder of the readings: the touched endpoints in
# every mode and corner, each in a session of its own.
ECO_READ_PAIRS = $(foreach mode,$(MODES),$(mode):SS $(mode):FF)
define eco_touched_reads
rm -rf $(2) && mkdir -p $(2) \
  $(foreach pair,$(ECO_READ_PAIRS),&& export ECO_NAME=$(ECO_NAME) ECO_READ_DIR=$(1) \
    ECO_READ_MODE=$(word 1,$(subst :, ,$(pair))) ECO_READ_CORNER=$(word 2,$(subst :, ,$(pair))) \
    && $(call run_layout,$(2)/$(subst :,_,$(pair)),flow/eco_touched.tcl,$(THREADS)))
endef

$(ROUTED_ODB): $(ECO_HOLD_DIR)/inputs.sha
	$(call eco_touched_reads,$(ECO_STAGE_DIR),$(ECO_HOLD_DIR)/touched)
	export ECO_NAME=$(ECO_NAME) ECO_STAGE_DIR=$(ECO_STAGE_DIR) ECO_TOUCHED_HOLD_MARGIN=$(ECO_TOUCHED_HOLD_MARGIN) \
	  ECO_TOUCHED_READS=$(ECO_HOLD_DIR)/touched && $(call run_layout,$(ECO_HOLD_DIR),flow/eco_hold.tcl,$(THREADS_BIG))

eco-hold: $(ROUTED_ODB)

# The level's routed database read once more, one mode and corner per
# session, without repair: the touched endpoints after any repair.
ECO_HOLD_CHECK_DIR = $(FLOW_DIR)/$(ECO_NAME)_hold_check

eco-hold-check: $(ROUTED_ODB)
	$(call eco_touched_reads,$(ECO_HOLD_DIR),$(ECO_HOLD_CHECK_DIR))
	cat $(ECO_HOLD_CHECK_DIR)/*/touched.rpt

# make signoff adds these to the checks of an ECO level only: the released
# top bench's expected failures on the routed netlist, and the named paths
# before and after the ECO. A level without an ECO has no release hold, so
# the expected failures would be missing there.
LEVEL_SIGNOFF_CHECKS = eco-expected-netlist eco-timing-start eco-paths

endif

endif

# ------------------------------------------------------------------------------
# Timing before and after
# ------------------------------------------------------------------------------

# The start's timing reports, written by the same script as the ECO's, and
# the named paths of both side by side.
ECO_TIMING_START = $(HANDOFF_DIR)/timing_start

.PHONY: eco-timing-start eco-paths
eco-timing-start:
	$(MAKE) --no-print-directory timing-reports HANDOFF_ODB=$(ECO_START_ODB) TIMING_SPEF=$(ECO_START_SPEF) \
	  TIMING_REPORT_DIR=$(ECO_TIMING_START) HANDOFF_WORK=$(BUILD_DIR)/handoff_work_start

eco-paths:
	@for dir in $(ECO_TIMING_START) $(TIMING_REPORT_DIR); do \
	  ls $$dir/*.named.csv > /dev/null || { echo "FAIL eco-paths: no named paths in $$dir"; exit 1; }; done
	@printf '%-18s %-11s %-6s %10s %10s %8s\n' path mode corner before after change
	@cat $(ECO_TIMING_START)/*.named.csv | sort > $(HANDOFF_DIR)/named_start.csv
	@cat $(TIMING_REPORT_DIR)/*.named.csv | sort > $(HANDOFF_DIR)/named_eco.csv
	@join -t, -j1 <(awk -F, '{ print $$1"/"$$2"/"$$3","$$4 }' $(HANDOFF_DIR)/named_start.csv | sort) \
	  <(awk -F, '{ print $$1"/"$$2"/"$$3","$$4 }' $(HANDOFF_DIR)/named_eco.csv | sort) \
	  | awk -F, '{ split($$1, key, "/"); printf "%-18s %-11s %-6s %10.1f %10.1f %+8.1f\n", key[1], key[2], key[3], $$2, $$3, $$3 - $$2 }' \
	  | tee $(HANDOFF_DIR)/named_paths.txt
	@test $$(wc -l < $(HANDOFF_DIR)/named_paths.txt) -eq $$(wc -l < $(HANDOFF_DIR)/named_eco.csv)

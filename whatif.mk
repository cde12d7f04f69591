# ------------------------------------------------------------------------------
# whatif.mk
# Another level's layout under this level's constraints
# ------------------------------------------------------------------------------

# The 1.0 GHz routed layout by default, read with the constraints and clocks of
# the level that make is given.
WHATIF_FLOW_DIR ?= build/flow
WHATIF_DIR       = $(BUILD_DIR)/whatif
WHATIF_ODB       = $(WHATIF_FLOW_DIR)/final/final.odb
WHATIF_SPEF      = $(WHATIF_FLOW_DIR)/final/final.spef

.PHONY: whatif-timing

# Timing reports of every mode and corner, and the failing endpoints sorted
# into path classes
whatif-timing:
	@$(call need_layout,$(WHATIF_ODB))
	@$(call need_layout,$(WHATIF_SPEF))
	rm -rf $(WHATIF_DIR)/timing $(WHATIF_DIR)/endpoints $(WHATIF_DIR)/path_classes.csv $(HANDOFF_WORK)/whatif_*
	mkdir -p $(WHATIF_DIR)/endpoints
	$(MAKE) --no-print-directory timing-reports HANDOFF_ODB=$(WHATIF_ODB) TIMING_SPEF=$(WHATIF_SPEF) \
	  TIMING_REPORT_DIR=$(WHATIF_DIR)/timing
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(addprefix $(WHATIF_DIR)/endpoints/,$(addsuffix .tsv,$(HANDOFF_PAIRS)))
	python3 scripts/path_classes.py $(foreach pair,$(HANDOFF_PAIRS),--list $(pair) $(WHATIF_DIR)/endpoints/$(pair).tsv) \
	  --output $(WHATIF_DIR)/path_classes.csv

$(WHATIF_DIR)/endpoints/%.tsv:
	mkdir -p $(@D)
	export HANDOFF_DESIGN=$(WHATIF_ODB) HANDOFF_SPEF=$(WHATIF_SPEF) HANDOFF_CORNER=$(call corner_of,$*) \
	  HANDOFF_MODE=$(call mode_of,$*) ENDPOINT_LIST=$@.part \
	  && $(call run_judged,$(HANDOFF_WORK)/whatif_$*,scripts/failing_endpoints.tcl,$(THREADS),$(HANDOFF_WORK)/whatif_$*/log.rpt,whatif_$*)
	mv $@.part $@

# ------------------------------------------------------------------------------
# Cells on tight paths
# ------------------------------------------------------------------------------

# Combinational cells on the worst path of each setup endpoint under the
# margin, at the slow corner of both functional modes: the cones that a Vt
# plan would swap first. Each session then swaps them and times the mode
# again.
export CRITICAL_MARGIN_PS ?= 25
WHATIF_CRITICAL_PAIRS      = high_rate_SS low_rate_SS

.PHONY: whatif-critical
whatif-critical:
	@$(call need_layout,$(WHATIF_ODB))
	@$(call need_layout,$(WHATIF_SPEF))
	rm -rf $(WHATIF_DIR)/critical && mkdir -p $(WHATIF_DIR)/critical
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(addprefix $(WHATIF_DIR)/critical/,$(addsuffix .tsv,$(WHATIF_CRITICAL_PAIRS)))

$(WHATIF_DIR)/critical/%.tsv:
	mkdir -p $(@D)
	export HANDOFF_DESIGN=$(WHATIF_ODB) HANDOFF_SPEF=$(WHATIF_SPEF) HANDOFF_CORNER=$(call corner_of,$*) \
	  HANDOFF_MODE=$(call mode_of,$*) CRITICAL_LIST=$@.part CRITICAL_SWAP_REPORT=$(@:.tsv=_swapped.tsv) \
	  && $(call run_judged,$(HANDOFF_WORK)/critical_$*,scripts/critical_cells.tcl,$(THREADS),$(HANDOFF_WORK)/critical_$*/log.rpt,critical_$*)
	mv $@.part $@

# Every mode at both corners with the union of the swaps above
WHATIF_SWAP_LISTS = $(addprefix $(WHATIF_DIR)/critical/,$(addsuffix .tsv,$(WHATIF_CRITICAL_PAIRS)))

.PHONY: whatif-swapped
whatif-swapped:
	rm -rf $(WHATIF_DIR)/swapped && mkdir -p $(WHATIF_DIR)/swapped
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(addprefix $(WHATIF_DIR)/swapped/,$(addsuffix .tsv,$(HANDOFF_PAIRS)))

$(WHATIF_DIR)/swapped/%.tsv: $(WHATIF_SWAP_LISTS)
	mkdir -p $(@D)
	export HANDOFF_DESIGN=$(WHATIF_ODB) HANDOFF_SPEF=$(WHATIF_SPEF) HANDOFF_CORNER=$(call corner_of,$*) \
	  HANDOFF_MODE=$(call mode_of,$*) SWAP_LISTS="$(WHATIF_SWAP_LISTS)" SWAP_REPORT=$@.part \
	  && $(call run_judged,$(HANDOFF_WORK)/swapped_$*,scripts/swap_timing.tcl,$(THREADS),$(HANDOFF_WORK)/swapped_$*/log.rpt,swapped_$*)
	mv $@.part $@

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The level's power grid drawn on the other level's pin database, and spliced
# into its routed DEF in place of the supply nets, for sign-off's power and
# drop checks alone:
#   signoff run signoff/LEVEL.toml -D layout=$(WHATIF_DIR)/grid/flow --only power,ir
# The new straps are not routed around, so the DEF is for the drop only.
WHATIF_GRID = $(WHATIF_DIR)/grid

.PHONY: whatif-grid
whatif-grid:
	@$(call need_layout,$(WHATIF_FLOW_DIR)/pins/pins.odb)
	@$(call need_layout,$(WHATIF_FLOW_DIR)/final/final.def)
	rm -rf $(WHATIF_GRID) && mkdir -p $(WHATIF_GRID)/pdn $(WHATIF_GRID)/flow/final $(WHATIF_GRID)/flow/synth
	FLOW_DIR=$(WHATIF_FLOW_DIR) && $(call run_layout,$(WHATIF_GRID)/pdn,flow/pdn.tcl,$(THREADS))
	python3 scripts/splice_supplies.py --routed $(WHATIF_FLOW_DIR)/final/final.def --grid $(WHATIF_GRID)/pdn/pdn.def \
	  --output $(WHATIF_GRID)/flow/final/final.def
	cp $(WHATIF_FLOW_DIR)/final/final.gds $(WHATIF_GRID)/flow/final/final.gds
	cp $(WHATIF_FLOW_DIR)/synth/$(DESIGN).v $(WHATIF_GRID)/flow/synth/$(DESIGN).v

# ------------------------------------------------------------------------------
# Macro write paths
# ------------------------------------------------------------------------------

# The worst write path into a deskew buffer macro and its hold path, with the
# clock paths, in high_rate at SS and FF: the data for timing an earlier macro
# clock against the delay cells that it would save.
WRITE_PIN ?= gen_link[1].u_link.u_deskew_buffer.u_bank0.u_macro/wdata_in[58]
WRITE_PAIRS = high_rate_SS high_rate_FF

.PHONY: whatif-writes
whatif-writes:
	@$(call need_layout,$(WHATIF_ODB))
	@$(call need_layout,$(WHATIF_SPEF))
	rm -rf $(WHATIF_DIR)/writes && mkdir -p $(WHATIF_DIR)/writes
	$(MAKE) --no-print-directory -k -j 2 $(addprefix $(WHATIF_DIR)/writes/,$(addsuffix .rpt,$(WRITE_PAIRS)))

$(WHATIF_DIR)/writes/%.rpt:
	mkdir -p $(@D)
	export HANDOFF_DESIGN=$(WHATIF_ODB) HANDOFF_SPEF=$(WHATIF_SPEF) HANDOFF_CORNER=$(call corner_of,$*) \
	  HANDOFF_MODE=$(call mode_of,$*) WRITE_PIN='$(WRITE_PIN)' WRITE_PATH_REPORT=$@.part \
	  && $(call run_judged,$(HANDOFF_WORK)/writes_$*,scripts/write_paths.tcl,$(THREADS),$(HANDOFF_WORK)/writes_$*/log.rpt,writes_$*)
	mv $@.part $@

# ------------------------------------------------------------------------------
# Probe sessions
# ------------------------------------------------------------------------------

# A script of one's own on a stage's database, with the level's settings, for
# reading paths between runs: make probe PROBE_ODB=... PROBE_SCRIPT=...
PROBE_DIR ?= $(BUILD_DIR)/probe

.PHONY: probe
probe:
	@$(call need_layout,$(PROBE_ODB))
	export PROBE_ODB=$(PROBE_ODB) && $(call run_layout,$(PROBE_DIR),$(PROBE_SCRIPT),$(THREADS))
	@echo "log: $(PROBE_DIR)/$(basename $(notdir $(PROBE_SCRIPT))).log"

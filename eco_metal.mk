# ------------------------------------------------------------------------------
# eco_metal.mk
# Metal-only ECO stage on a released routed database
# ------------------------------------------------------------------------------

.PHONY: eco-stage eco-count eco-metal-selftest eco-touched

ifneq ($(ECO_METAL),)

# The layout of the level does not use the netlist of its patched copy, but
# the sign-off and equivalence checks compare with it.
gds: $(NETLIST)

ECO_STAGE_DIR     = $(FLOW_DIR)/$(ECO_NAME)
ECO_PATCH_NETLIST = $(ECO_PATCH_DIR)/netlist_patch.v
ECO_CONNECTIONS   = $(ECO_PATCH_DIR)/connections.txt
ECO_PATCH_TCL     = $(ECO_STAGE_DIR)/patch.tcl
ECO_STAGE_ODB     = $(ROUTED_ODB)

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

$(ECO_PATCH_TCL): $(ECO_PATCH_NETLIST) $(ECO_CONNECTIONS) scripts/eco_spare_patch.py
	mkdir -p $(@D)
	python3 scripts/eco_spare_patch.py $(ECO_PATCH_NETLIST) $(ECO_CONNECTIONS) $@

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

ECO_METAL_SETTINGS = $(CORNER_SETTINGS) MODES ECO_NAME SPARE_PATTERN ECO_ROUTE_LAYERS ECO_TAP_LENGTH \
                     ECO_HOLD_ESTIMATE_MIN
ECO_METAL_SCRIPTS  = flow/eco_metal.tcl flow/eco_metal_route.tcl flow/eco_metal_finish.tcl flow/reports.tcl $(WIRING_CHECK) \
                     scripts/eco_split.py scripts/eco_splice.py

ECO_METAL_ENV = ECO_START_ODB=$(ECO_START_ODB) ECO_START_CHAINS=$(ECO_START_CHAINS) \
  ECO_PATCH_TCL=$(ECO_PATCH_TCL) ECO_NAME=$(ECO_NAME)

$(ECO_STAGE_DIR)/inputs.sha: $(ECO_PATCH_TCL) eco-start FORCE
	@$(STAMP) $@ $(ECO_START_ODB) $(ECO_START_DEF) $(ECO_START_CHAINS) $(ECO_PATCH_TCL) \
	  $(SDC_FILES) $(ECO_METAL_SCRIPTS) $(CORNER_FILES) -- $(call settings,$(ECO_METAL_SETTINGS))

# The patch is connected and timed on estimates, the changed connections are
# routed among held wires, spliced into the patched DEF, and the database is
# read back from it with its marks and extracted.
$(ECO_STAGE_ODB): $(ECO_STAGE_DIR)/inputs.sha
	rm -f $(ECO_STAGE_DIR)/routed_view.def
	export $(ECO_METAL_ENV) && $(call run_layout,$(ECO_STAGE_DIR),flow/eco_metal.tcl,$(THREADS_BIG))
	python3 scripts/eco_split.py --patched $(ECO_STAGE_DIR)/patched.def --stage-dir $(ECO_STAGE_DIR) \
	  --route-layers $(ECO_ROUTE_LAYERS) --output $(ECO_STAGE_DIR)/patched_split.def
	export $(ECO_METAL_ENV) && $(call run_layout,$(ECO_STAGE_DIR),flow/eco_metal_route.tcl,$(THREADS_BIG))
	python3 scripts/eco_splice.py --patched $(ECO_STAGE_DIR)/patched_split.def --routed $(ECO_STAGE_DIR)/routed_view.def \
	  --start $(ECO_START_DEF) --stage-dir $(ECO_STAGE_DIR) --output $(ECO_STAGE_DIR)/$(ECO_NAME).def
	export $(ECO_METAL_ENV) && $(call run_layout,$(ECO_STAGE_DIR),flow/eco_metal_finish.tcl,$(THREADS_BIG))
	grep 'eco_metal_finish:' $(ECO_STAGE_DIR)/eco_metal_finish.log
	@grep -q 'eco_metal_finish: 0 router violations, 0 wiring faults' $(ECO_STAGE_DIR)/eco_metal_finish.log \
	  || { echo "FAIL eco-stage: router violations or wiring faults on the spliced layout"; rm -f $@; exit 1; }

eco-stage: $(ECO_STAGE_ODB)

$(ECO_STAGE_DIR)/patched.def: $(ECO_STAGE_ODB) ;

# The counts and the estimates, printed before any route
ECO_COUNT_DIR = $(FLOW_DIR)/$(ECO_NAME)_count

eco-count: $(ECO_PATCH_TCL) eco-start
	export $(ECO_METAL_ENV) ECO_COUNT_ONLY=1 && $(call run_layout,$(ECO_COUNT_DIR),flow/eco_metal.tcl,$(THREADS))
	cat $(ECO_COUNT_DIR)/counts.txt $(ECO_COUNT_DIR)/estimates.txt $(ECO_COUNT_DIR)/estimate_timing.txt

# The connection list written again from the start's final netlist, DEF and
# chain report, which must give the committed list back
ECO_CONNECTIONS_DIR = $(FLOW_DIR)/$(ECO_NAME)_connections

.PHONY: eco-connections
eco-connections: eco-start
	mkdir -p $(ECO_CONNECTIONS_DIR)
	python3 scripts/eco2_connections.py --netlist $(ECO_START_DIR)/final.v --def $(ECO_START_DEF) \
	  --chains $(ECO_START_CHAINS) --liberty $(LOGIC_LIBS) $(CLOCK_LIBS) $(PORT_LIBS) \
	  --output $(ECO_CONNECTIONS_DIR)/connections.txt
	@diff $(ECO_CONNECTIONS) $(ECO_CONNECTIONS_DIR)/connections.txt \
	  && echo "PASS eco-connections: $(ECO_CONNECTIONS) is the list written from the start" \
	  || { echo "FAIL eco-connections: $(ECO_CONNECTIONS) differs from the list written from the start"; exit 1; }

# ------------------------------------------------------------------------------
# Stops of the stage
# ------------------------------------------------------------------------------

# Each bad patch must stop the stage with its own message: an instance that
# is not a free spare of the named kind, a connection that names nothing, and
# a spare used twice.
ECO_METAL_SELFTEST = $(FLOW_DIR)/$(ECO_NAME)_selftest

# $(1) case, $(2) sed script on the patch netlist, $(3) on the connections,
# $(4) message expected
define eco_metal_plant
	mkdir -p $(ECO_METAL_SELFTEST)/$(1)
	sed -e '$(2)' $(ECO_PATCH_NETLIST) > $(ECO_METAL_SELFTEST)/$(1)/netlist_patch.v
	sed -e '$(3)' $(ECO_CONNECTIONS) > $(ECO_METAL_SELFTEST)/$(1)/connections.txt
	! cmp -s $(ECO_PATCH_NETLIST) $(ECO_METAL_SELFTEST)/$(1)/netlist_patch.v \
	  || ! cmp -s $(ECO_CONNECTIONS) $(ECO_METAL_SELFTEST)/$(1)/connections.txt
	if python3 scripts/eco_spare_patch.py $(ECO_METAL_SELFTEST)/$(1)/netlist_patch.v $(ECO_METAL_SELFTEST)/$(1)/connections.txt \
	     $(ECO_METAL_SELFTEST)/$(1)/patch.tcl > $(ECO_METAL_SELFTEST)/$(1)/patch.log; then \
	  export $(ECO_METAL_ENV) ECO_PATCH_TCL=$(ECO_METAL_SELFTEST)/$(1)/patch.tcl ECO_COUNT_ONLY=1 \
	    && ! ( $(call run_layout,$(ECO_METAL_SELFTEST)/$(1)/stage,flow/eco_metal.tcl,$(THREADS)) ) > /dev/null; \
	  else true; fi
	{ cat $(ECO_METAL_SELFTEST)/$(1)/patch.log $(ECO_METAL_SELFTEST)/$(1)/stage/eco_metal.log 2>/dev/null || true; } \
	  | grep '^FAIL eco_.*$(4)'

endef

eco-metal-selftest: eco-start
	rm -rf $(ECO_METAL_SELFTEST)
	$(call eco_metal_plant,kind,s/OA332x1_ASAP7_75t_L spare_19_OA332x1_0/OA332x1_ASAP7_75t_L spare_19_OA33x2_0 /,,not a free spare OA332x1)
	$(call eco_metal_plant,taken,s/spare_20_AO21x1_0 /_121082_ /,,is not a spare)
	$(call eco_metal_plant,nothing,,s#^\(write_flags_n  *net  *[^ /]*\)/Y#\1/Z#,names nothing)
	$(call eco_metal_plant,twice,s/spare_21_AO21x1_0 /spare_20_AO21x1_0 /,,used twice)
	@echo "PASS eco-metal-selftest"

# ------------------------------------------------------------------------------
# M1 mask
# ------------------------------------------------------------------------------

# Sign-off holds M1 by the wiring's via instances, and every new pin of a
# spare is reached through a V1 via whose M1 lies inside the pin. This check
# holds the M1 mask instead: the flattened, merged M1 of the final GDS against
# the start's, by XOR. The self-test adds a 0.1 um square of M1.
M1_CHECK_DIR = $(BUILD_DIR)/checks/m1
M1_LAYER     = 19/0

# The start's GDS, which eco-start leaves out
.PHONY: check-m1 check-m1-selftest eco-start-gds
eco-start-gds:
	env -u RTL_FILES -u ROUTED_ODB -u MAKEFLAGS -u MAKEOVERRIDES -u SPARE_USED_LIST -u TIMING_NAMED_PATHS \
	  $(MAKE) --no-print-directory LEVEL=$(ECO_START_LEVEL) gds

check-m1: $(FLOW_DIR)/final/final.gds eco-start-gds
	mkdir -p $(M1_CHECK_DIR)
	M1_START=$(ECO_START_DIR)/final.gds M1_FINAL=$< M1_LAYER=$(M1_LAYER) M1_REPORT=$(M1_CHECK_DIR)/check_m1.rpt \
	  klayout -zz -r scripts/check_m1_xor.py

check-m1-selftest: $(FLOW_DIR)/final/final.gds eco-start-gds
	mkdir -p $(M1_CHECK_DIR)/selftest
	! M1_START=$(ECO_START_DIR)/final.gds M1_FINAL=$< M1_LAYER=$(M1_LAYER) M1_PLANT="100 60" \
	  M1_REPORT=$(M1_CHECK_DIR)/selftest/check_m1.rpt klayout -zz -r scripts/check_m1_xor.py > /dev/null
	grep '^FAIL check-m1: 1 areas of M1 differ' $(M1_CHECK_DIR)/selftest/check_m1.rpt
	@echo "PASS check-m1-selftest"

# ------------------------------------------------------------------------------
# Touched endpoints and leaves, before and after
# ------------------------------------------------------------------------------

# Each mode and corner is read in a session of its own, on the ECO's database
# and on the start, which take the same endpoint list.
ECO_TOUCHED_DIR = $(FLOW_DIR)/$(ECO_NAME)_touched
ECO_READ_PAIRS  = $(foreach mode,$(MODES),$(mode):SS $(mode):FF)

# $(1) kind (eco or start), $(2) database, $(3) parasitics
define eco_metal_reads
$(foreach pair,$(ECO_READ_PAIRS),export ECO_STAGE_DIR=$(ECO_STAGE_DIR) ECO_READ_KIND=$(1) ECO_READ_ODB=$(2) ECO_READ_SPEF=$(3) \
    ECO_READ_MODE=$(word 1,$(subst :, ,$(pair))) ECO_READ_CORNER=$(word 2,$(subst :, ,$(pair))) \
    ECO_ENDPOINTS=$(ECO_TOUCHED_DIR)/eco_$(subst :,_,$(pair))/endpoints.txt \
    && $(call run_layout,$(ECO_TOUCHED_DIR)/$(1)_$(subst :,_,$(pair)),flow/eco_metal_touched.tcl,$(THREADS)) && ) true
endef

eco-touched: $(ECO_STAGE_ODB)
	rm -rf $(ECO_TOUCHED_DIR) && mkdir -p $(ECO_TOUCHED_DIR)
	$(call eco_metal_reads,eco,$(ECO_STAGE_ODB),$(ECO_STAGE_DIR)/$(ECO_NAME).spef)
	$(call eco_metal_reads,start,$(ECO_START_ODB),$(ECO_START_SPEF))
	python3 scripts/eco_touched_table.py --folder $(ECO_TOUCHED_DIR) --margin $(ROUTE_HOLD_MARGIN) \
	  --output $(ECO_TOUCHED_DIR)/touched.txt

# make signoff adds the ECO's own checks: the released bench's expected
# failures on the routed netlist, the named paths before and after, the
# spare check on the final layout, the touched endpoints and the connection
# list against the start.
LEVEL_SIGNOFF_CHECKS = eco-expected-netlist eco-timing-start eco-paths check-spares-final eco-touched check-m1 \
                       eco-metal-selftest check-m1-selftest check-spares-selftest-final eco-connections

.PHONY: check-spares-final check-spares-selftest-final
check-spares-final:
	$(MAKE) --no-print-directory check-spares CHECK_STAGE=final

check-spares-selftest-final:
	$(MAKE) --no-print-directory check-spares-selftest CHECK_STAGE=final

endif

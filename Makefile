# ------------------------------------------------------------------------------
# Makefile
# Build of the Mangerton-FEC block
# ------------------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# The 1.0 GHz block by default. LEVEL=mangerton_fec_1g25 builds the 1.25 GHz
# grade, LEVEL=mangerton_fec_eco1 the 1.0 GHz block after ECO 1, and
# LEVEL=mangerton_fec_1g25_eco1 the grade after ECO 1, and
# LEVEL=mangerton_fec_wide the wide derivative, each in a folder and with
# settings of its own.
LEVEL ?= mangerton_fec
LEVEL_SETTINGS_mangerton_fec      = flow/settings.mk
LEVEL_SETTINGS_mangerton_fec_1g25 = flow/settings_1g25.mk
LEVEL_SETTINGS_mangerton_fec_eco1 = flow/settings_eco1.mk
LEVEL_SETTINGS_mangerton_fec_1g25_eco1 = flow/settings_1g25_eco1.mk
LEVEL_SETTINGS_mangerton_fec_wide = flow/settings_wide.mk
LEVEL_SETTINGS_mangerton_fec_wide_eco2 = flow/settings_wide_eco2.mk
ifeq ($(LEVEL_SETTINGS_$(LEVEL)),)
$(error unknown LEVEL '$(LEVEL)')
endif
include $(LEVEL_SETTINGS_$(LEVEL))
include tools/tools.mk

STAMP = python3 scripts/stamp.py

SYNTH_DIR     = $(FLOW_DIR)/synth
FLOORPLAN_DIR = $(FLOW_DIR)/floorplan
MACRO_DIR     = $(FLOW_DIR)/macros
PIN_DIR       = $(FLOW_DIR)/pins
POWER_DIR     = $(FLOW_DIR)/pdn
PLACE_DIR     = $(FLOW_DIR)/place
TIMING_DIR    = $(FLOW_DIR)/timing
CHECK_DIR     = $(FLOW_DIR)/checks

export NETLIST = $(SYNTH_DIR)/$(DESIGN).v
export PLAN    ?= $(FLOORPLAN_DIR)/plan.tcl

# Each stage keeps a stamp of its inputs' content: files, and the values of the
# settings that it reads. A stamp is rewritten only when that content changes,
# so a stage is redone only then.
LOAD_FILES = flow/load.tcl
settings   = '$(foreach name,$(1),$(name)=$($(name)))'

VIEW_SETTINGS      = DESIGN PLATFORM_DIR LOGIC_LIBS CLOCK_LIBS PORT_LIBS MACRO_LIBS \
                     TECH_LEF CELL_LEFS MACRO_LEFS
SYNTH_SETTINGS     = $(VIEW_SETTINGS) DONT_USE SDC_HELPER_DIR RTL_FILES FLOW_SDC
FLOORPLAN_SETTINGS = $(VIEW_SETTINGS) CORE_UTILIZATION DIE_WIDTH DIE_HEIGHT ASPECT_RATIO CORE_MARGIN PLACE_SITE \
                     KEEPOUT_SIZE LINKS LINK_PATTERN CLOCK_ROOT_PATTERN CORE_COLUMN_MIN \
                     OUTLINE_RULE SLOT_UTILIZATION_MAX SPARE_AREA BAND_EDGES
MACRO_SETTINGS     = $(VIEW_SETTINGS) MACRO_MASTER MACRO_ARRANGEMENT LINKS LINK_PATTERN DELAY_LINE_PATTERN \
                     DESKEW_PATTERN WEST_UNITS HOLD_CELL HOLD_CELLS_PER_INPUT HOLD_ROOM_DENSITY \
                     MACRO_CLOCK_PINS ROW_MIN_WIDTH ROW_HALO TAP_CELL TAP_DISTANCE LINK_ROOT_PATTERN
PIN_SETTINGS       = $(VIEW_SETTINGS) LINKS PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_MAP
POWER_SETTINGS     = $(VIEW_SETTINGS) SUPPLY_TOP_LAYER CORE_M6_PITCH CORE_M7_PITCH MACRO_PDN_HALO
PLACE_SETTINGS     = $(VIEW_SETTINGS) FLOW_SDC PLACE_DENSITY SCAN_CHAINS SCAN_FLOPS SCAN_EXCLUDE \
                     SCAN_DOMAINS SYNC_FIRST_PATTERN MIN_ROUTING_LAYER MAX_ROUTING_LAYER THREADS_BIG \
                     SPARE_PATTERN SPARE_CLUSTER SPARE_GRID SPARE_CORE_CLUSTERS BAND_REGIONS LINK_PATTERN \
                     LINK_ROOT_PATTERN ROW_HALO
TIMING_SETTINGS    = $(VIEW_SETTINGS) FLOW_SDC FLOW_MODE

.PHONY: all synth floorplan macros pins pdn place timing flow-checks check-floorplan \
        check-floorplan-selftest equivalence equivalence-placed equivalence-final ci-flow clean-flow FORCE
FORCE:

all: ci-flow

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(SYNTH_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILES) $(FLOW_SDC) tools/synthesis.tcl -- $(call settings,$(SYNTH_SETTINGS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$@,$(SYNTH_DIR))

synth: $(NETLIST)

# ------------------------------------------------------------------------------
# Floorplan, macros, pins and power grid
# ------------------------------------------------------------------------------

$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST) flow/floorplan.tcl $(LOAD_FILES) -- $(call settings,$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha
	$(call run_layout,$(FLOORPLAN_DIR),flow/floorplan.tcl,$(THREADS))

$(MACRO_DIR)/inputs.sha: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(PLAN) flow/macros.tcl $(LOAD_FILES) -- $(call settings,$(MACRO_SETTINGS))

$(MACRO_DIR)/macros.odb: $(MACRO_DIR)/inputs.sha
	$(call run_layout,$(MACRO_DIR),flow/macros.tcl,$(THREADS))

$(PIN_DIR)/inputs.sha: $(MACRO_DIR)/macros.odb FORCE
	@$(STAMP) $@ $< $(PLAN) flow/pins.tcl $(PIN_MAP) $(LOAD_FILES) -- $(call settings,$(PIN_SETTINGS))

$(PIN_DIR)/pins.odb: $(PIN_DIR)/inputs.sha
	$(call run_layout,$(PIN_DIR),flow/pins.tcl,$(THREADS))

$(POWER_DIR)/inputs.sha: $(PIN_DIR)/pins.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl $(LOAD_FILES) -- $(call settings,$(POWER_SETTINGS))

$(POWER_DIR)/pdn.odb: $(POWER_DIR)/inputs.sha
	$(call run_layout,$(POWER_DIR),flow/pdn.tcl,$(THREADS))

floorplan: $(FLOORPLAN_DIR)/floorplan.odb
macros: $(MACRO_DIR)/macros.odb
pins: $(PIN_DIR)/pins.odb
pdn: $(POWER_DIR)/pdn.odb

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

$(PLACE_DIR)/inputs.sha: $(POWER_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $< $(PLAN) $(FLOW_SDC) $(SDC_FILES) flow/place.tcl flow/scan_swap.tcl \
	  flow/scan_stitch.tcl flow/regions.tcl flow/spares.tcl $(LOAD_FILES) -- $(call settings,$(PLACE_SETTINGS))

$(PLACE_DIR)/placed.odb: $(PLACE_DIR)/inputs.sha
	$(call run_layout,$(PLACE_DIR),flow/place.tcl,$(THREADS_BIG))

place: $(PLACE_DIR)/placed.odb

# ------------------------------------------------------------------------------
# Timing and checks at placement
# ------------------------------------------------------------------------------

$(TIMING_DIR)/inputs.sha: $(PLACE_DIR)/placed.odb FORCE
	@$(STAMP) $@ $< $(FLOW_SDC) $(SDC_FILES) flow/timing.tcl $(LOAD_FILES) -- $(call settings,$(TIMING_SETTINGS))

$(TIMING_DIR)/$(FLOW_MODE).rpt: $(TIMING_DIR)/inputs.sha
	$(call run_layout,$(TIMING_DIR),flow/timing.tcl,$(THREADS))

timing: $(TIMING_DIR)/$(FLOW_MODE).rpt

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supply pins fail the flow.
$(CHECK_DIR)/inputs.sha: $(PLACE_DIR)/placed.odb FORCE
	@$(STAMP) $@ $< $(FLOW_SDC) $(SDC_FILES) flow/checks.tcl $(LOAD_FILES) -- $(call settings,$(TIMING_SETTINGS))

$(CHECK_DIR)/checks.pass: $(CHECK_DIR)/inputs.sha
	$(call run_layout,$(CHECK_DIR),flow/checks.tcl,$(THREADS))

flow-checks: $(CHECK_DIR)/checks.pass

# The floorplan and scan targets, from the placed DEF and these settings.
$(PLACE_DIR)/placed.def: $(PLACE_DIR)/placed.odb ;

check-floorplan: export PLACED_DEF = $(PLACE_DIR)/placed.def
check-floorplan: $(PLACE_DIR)/placed.odb
	$(call run_layout,$(CHECK_DIR),scripts/check_floorplan.tcl,$(THREADS))
	tail -1 $(CHECK_DIR)/check_floorplan.log

# The same check must fail on a macro turned upside down and on a routing
# layer above M7, and the floorplan stage on an outline other than the one
# that the netlist gives (at a level in a slot, on a fill over the slot's
# limit). At a level with spares, the check must fail without the spares'
# area, and the stage without it (or, in a slot, on 30 times that area, which
# overfills the slot), and the check must fail on a spare
# left on a chain and on a function flop left off the chains. Where no spare
# is placed yet, the flop left off is one whose scan input is cut.
SELFTEST_DIR = $(CHECK_DIR)/selftest

check-floorplan-selftest: $(PLACE_DIR)/placed.odb
	mkdir -p $(SELFTEST_DIR)
	sed '0,/\( $(MACRO_MASTER) + [A-Z]* ( [0-9-]* [0-9-]* )\) N /s//\1 S /' $(PLACE_DIR)/placed.def > $(SELFTEST_DIR)/turned.def
	! cmp -s $(PLACE_DIR)/placed.def $(SELFTEST_DIR)/turned.def
	export PLACED_DEF=$(SELFTEST_DIR)/turned.def; \
	  ! ( $(call run_layout,$(SELFTEST_DIR)/turned,scripts/check_floorplan.tcl,$(THREADS)) ) >/dev/null
	grep '^FAIL macro orientation' $(SELFTEST_DIR)/turned/check_floorplan.log
	export PLACED_DEF=$(PLACE_DIR)/placed.def MAX_ROUTING_LAYER=M8; \
	  ! ( $(call run_layout,$(SELFTEST_DIR)/layers,scripts/check_floorplan.tcl,$(THREADS)) ) >/dev/null
	grep '^FAIL routing layers' $(SELFTEST_DIR)/layers/check_floorplan.log
ifeq ($(OUTLINE_RULE),slot)
	export SLOT_UTILIZATION_MAX=50; \
	  ! ( $(call run_layout,$(SELFTEST_DIR)/outline,flow/floorplan.tcl,$(THREADS)) ) >/dev/null
	grep -m1 'the netlist fills .* of the slot, over 50%' $(SELFTEST_DIR)/outline/floorplan.log
else
	export DIE_WIDTH=$$(awk 'BEGIN { printf "%.3f", $(DIE_WIDTH) + 0.216 }'); \
	  ! ( $(call run_layout,$(SELFTEST_DIR)/outline,flow/floorplan.tcl,$(THREADS)) ) >/dev/null
	grep -m1 'the netlist needs a $(DIE_WIDTH) x $(DIE_HEIGHT) um outline' $(SELFTEST_DIR)/outline/floorplan.log
endif
ifneq ($(SPARE_AREA),0)
	export PLACED_DEF=$(PLACE_DIR)/placed.def SPARE_AREA=0; \
	  ! ( $(call run_layout,$(SELFTEST_DIR)/spare_area,scripts/check_floorplan.tcl,$(THREADS)) ) >/dev/null
ifeq ($(OUTLINE_RULE),slot)
	grep -E '^  [0-9]+ spare cells take [0-9.]+ um2, SPARE_AREA gives 0 um2$$' $(SELFTEST_DIR)/spare_area/check_floorplan.rpt
else
	grep -E '^  [0-9.]+% against [0-9.]+%$$' $(SELFTEST_DIR)/spare_area/check_floorplan.rpt
endif
	grep '^FAIL utilization' $(SELFTEST_DIR)/spare_area/check_floorplan.log
ifeq ($(OUTLINE_RULE),slot)
	export SPARE_AREA=$$(awk 'BEGIN { printf "%.3f", 30 * $(SPARE_AREA) }'); \
	  ! ( $(call run_layout,$(SELFTEST_DIR)/spare_outline,flow/floorplan.tcl,$(THREADS)) ) >/dev/null
	grep -m1 'the netlist fills .* of the slot, over $(SLOT_UTILIZATION_MAX)%' $(SELFTEST_DIR)/spare_outline/floorplan.log
else
	export SPARE_AREA=0; \
	  ! ( $(call run_layout,$(SELFTEST_DIR)/spare_outline,flow/floorplan.tcl,$(THREADS)) ) >/dev/null
	grep -m1 'um outline, not the frozen $(DIE_WIDTH) x $(DIE_HEIGHT) um' $(SELFTEST_DIR)/spare_outline/floorplan.log
endif
endif
ifneq ($(SPARE_PATTERN),)
	flop=$$(awk '$$1 == "-" && $$3 ~ /^SDF/ && $$2 !~ ENVIRON["SPARE_PATTERN"] { print $$2; exit }' $(PLACE_DIR)/placed.def); \
	  test -n "$$flop"; \
	  OLD="$$flop" NEW=$(patsubst ^%,%,$(SPARE_PATTERN))selftest \
	  awk 'index($$0, ENVIRON["OLD"]) { for (i = 1; i <= NF; i++) if ($$i == ENVIRON["OLD"]) $$i = ENVIRON["NEW"] } 1' \
	  $(PLACE_DIR)/placed.def > $(SELFTEST_DIR)/spare_chained.def
	export PLACED_DEF=$(SELFTEST_DIR)/spare_chained.def; \
	  ! ( $(call run_layout,$(SELFTEST_DIR)/spare_chained,scripts/check_floorplan.tcl,$(THREADS)) ) >/dev/null
	grep '^  $(patsubst ^%,%,$(SPARE_PATTERN))selftest is a spare on chain ' $(SELFTEST_DIR)/spare_chained/check_floorplan.rpt
	grep '^FAIL scan chains' $(SELFTEST_DIR)/spare_chained/check_floorplan.log
	spare=$$(awk '$$1 == "-" && $$3 ~ /^SDF/ && $$2 ~ ENVIRON["SPARE_PATTERN"] { print $$2; exit }' $(PLACE_DIR)/placed.def); \
	  if [ -n "$$spare" ]; then \
	    OLD="$$spare" NEW=selftest_flop \
	    awk 'index($$0, ENVIRON["OLD"]) { for (i = 1; i <= NF; i++) if ($$i == ENVIRON["OLD"]) $$i = ENVIRON["NEW"] } 1' \
	    $(PLACE_DIR)/placed.def; \
	  else \
	    flop=$$(awk '$$1 == "-" && $$3 ~ /^SDF/ && $$2 !~ ENVIRON["SPARE_PATTERN"] { print $$2; exit }' $(PLACE_DIR)/placed.def); \
	    test -n "$$flop"; \
	    PIN="( $$flop SI )" \
	    awk '{ while ((at = index($$0, ENVIRON["PIN"])) > 0) $$0 = substr($$0, 1, at - 1) substr($$0, at + length(ENVIRON["PIN"])) } 1' \
	    $(PLACE_DIR)/placed.def; \
	  fi > $(SELFTEST_DIR)/flop_unchained.def
	! cmp -s $(PLACE_DIR)/placed.def $(SELFTEST_DIR)/flop_unchained.def
	export PLACED_DEF=$(SELFTEST_DIR)/flop_unchained.def; \
	  ! ( $(call run_layout,$(SELFTEST_DIR)/flop_unchained,scripts/check_floorplan.tcl,$(THREADS)) ) >/dev/null
	grep -m1 -E '^  .+ is on no chain$$' $(SELFTEST_DIR)/flop_unchained/check_floorplan.rpt
	grep '^FAIL scan chains' $(SELFTEST_DIR)/flop_unchained/check_floorplan.log
endif

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIVALENCE_CLOCKS = clk_core clk_fab_hi clk_fab_lo scan_clk

equivalence: $(NETLIST)
	$(call run_equivalence,$(FLOW_DIR)/equivalence/synth,$(NETLIST),$(SYNTH_DIR)/stages,,)

equivalence-placed: $(PLACE_DIR)/placed.odb
	$(call run_equivalence,$(FLOW_DIR)/equivalence/placed,$(PLACE_DIR)/$(DESIGN).v,$(SYNTH_DIR)/stages,scan_out,scan_en=0)

# The routed netlist, scan held off, as make signoff checks it
equivalence-final: $(FLOW_DIR)/final/final.odb
	$(call run_equivalence,$(FLOW_DIR)/equivalence/final,$(FLOW_DIR)/final/final.v,$(SYNTH_DIR)/stages,scan_out,scan_en=0,$(EQUIVALENCE_FINAL_NAMES))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Every check runs, and any that fails fails the target.
ci-flow:
	$(MAKE) place
	$(MAKE) -k timing flow-checks check-floorplan equivalence-placed

clean-flow:
	rm -rf $(FLOW_DIR)

include verify.mk

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

CTS_DIR      = $(FLOW_DIR)/cts
CORNER_FILES = flow/corners.tcl

CORNER_SETTINGS = $(VIEW_SETTINGS) FAST_LIBS SDC_DIR CLOCK_WIRE_LAYER
MACRO_HOLD_SETTINGS = MACRO_MASTER MACRO_CLOCK_PINS MACRO_HOLD_MARGIN CLOCK_HOLD_UNCERTAINTY
CTS_SETTINGS    = $(CORNER_SETTINGS) FLOW_MODE SCAN_DOMAINS LINKS MACRO_CLOCK_PINS CLOCK_CELLS \
                  CTS_ROOT_BUFFER CLOCK_PORTS CLOCK_PORT_BUFFER CLOCK_REPEAT_SPACING TRUNK_BUFFER \
                  TRUNK_SPACING TRUNK_LAYERS MACRO_CLOCK_BUFFER TREE_OPTIONS NET_LAYERS MACRO_PIN_LAYER \
                  SCAN_CLOCK_PIN SCAN_BALANCE_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER THREADS_BIG

.PHONY: cts
$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/placed.odb FORCE
	@$(STAMP) $@ $< $(PLAN) $(SDC_FILES) flow/cts.tcl flow/reports.tcl $(CORNER_FILES) -- $(call settings,$(CTS_SETTINGS))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha
	$(call run_layout,$(CTS_DIR),flow/cts.tcl,$(THREADS_BIG))

cts: $(CTS_DIR)/cts.odb

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

REPAIR_DIR      = $(FLOW_DIR)/repair
REPAIR_SETTINGS = $(CORNER_SETTINGS) MODES SCAN_DOMAINS SETUP_MARGIN HOLD_MARGIN HOLD_CELLS $(MACRO_HOLD_SETTINGS) \
                  SLVT_SHARE_MAX SCAN_ENABLE_FANOUT REPAIR_OPTIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER THREADS_BIG

.PHONY: repair
$(REPAIR_DIR)/inputs.sha: $(CTS_DIR)/cts.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/repair.tcl flow/reports.tcl $(CORNER_FILES) -- $(call settings,$(REPAIR_SETTINGS))

$(REPAIR_DIR)/repaired.odb: $(REPAIR_DIR)/inputs.sha
	$(call run_layout,$(REPAIR_DIR),flow/repair.tcl,$(THREADS_BIG))

repair: $(REPAIR_DIR)/repaired.odb

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

ROUTE_DIR      = $(FLOW_DIR)/route
ROUTE_SETTINGS = $(CORNER_SETTINGS) MODES SCAN_DOMAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER $(MACRO_HOLD_SETTINGS) \
                 MIN_CLOCK_LAYER ROUTING_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN HOLD_CELLS \
                 FILL_CELLS MACRO_GUARD_LAYER MACRO_M5_EDGE THREADS_BIG

.PHONY: route
$(ROUTE_DIR)/inputs.sha: $(REPAIR_DIR)/repaired.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/route.tcl flow/reports.tcl flow/pin_access.tcl $(CORNER_FILES) -- $(call settings,$(ROUTE_SETTINGS))

$(ROUTE_DIR)/routed.odb: $(ROUTE_DIR)/inputs.sha
	$(call run_layout,$(ROUTE_DIR),flow/route.tcl,$(THREADS_BIG))

route: $(ROUTE_DIR)/routed.odb

# ------------------------------------------------------------------------------
# ECO on extracted wires
# ------------------------------------------------------------------------------

# The stage copies the routed database unchanged where timing is met.
ECO_DIR      = $(FLOW_DIR)/eco
ECO_SETTINGS = $(ROUTE_SETTINGS) ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_HOLD_CELLS

.PHONY: eco
$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/routed.odb FORCE
	@$(STAMP) $@ $< $(ROUTE_DIR)/routed.spef $(SDC_FILES) flow/eco.tcl flow/reports.tcl flow/pin_access.tcl $(CORNER_FILES) \
	  -- $(call settings,$(ECO_SETTINGS))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.sha
	$(call run_layout,$(ECO_DIR),flow/eco.tcl,$(THREADS_BIG))

eco: $(ECO_DIR)/eco.odb

# ------------------------------------------------------------------------------
# Final views, GDS and picture
# ------------------------------------------------------------------------------

FINAL_DIR      = $(FLOW_DIR)/final
export ROUTED_ODB ?= $(ECO_DIR)/eco.odb
FINAL_SETTINGS = $(CORNER_SETTINGS) MODES SCAN_DOMAINS PHYSICAL_CELLS ROUTED_ODB MACRO_MASTER MACRO_CLOCK_PINS
GDS_SETTINGS   = GDS_TECH GDS_CELLS GDS_ALLOW_EMPTY TECH_LEF CELL_LEFS MACRO_LEFS

.PHONY: final gds picture
$(FINAL_DIR)/inputs.sha: $(ROUTED_ODB) FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/finish.tcl flow/reports.tcl $(CORNER_FILES) -- $(call settings,$(FINAL_SETTINGS))

$(FINAL_DIR)/final.odb: $(FINAL_DIR)/inputs.sha
	$(call run_layout,$(FINAL_DIR),flow/finish.tcl,$(THREADS))

$(FINAL_DIR)/final.def: $(FINAL_DIR)/final.odb ;

$(FINAL_DIR)/gds.sha: $(FINAL_DIR)/final.def FORCE
	@$(STAMP) $@ $< flow/stream_gds.py -- $(call settings,$(GDS_SETTINGS))

$(FINAL_DIR)/final.gds: $(FINAL_DIR)/gds.sha
	STREAM_DEF=$(FINAL_DIR)/final.def STREAM_GDS=$@ STREAM_TECH=$(GDS_TECH) \
	  STREAM_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" STREAM_CELLS="$(GDS_CELLS)" \
	  klayout -zz -r flow/stream_gds.py > $(FINAL_DIR)/stream_gds.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/stream_gds.log; rm -f $@; exit 1; }
	tail -1 $(FINAL_DIR)/stream_gds.log

$(FINAL_DIR)/layout.png: $(FINAL_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# Cells coloured by link, macros, keep-out, planned bands and the link trunk
$(FINAL_DIR)/floorplan.png: $(FINAL_DIR)/final.def $(PLAN) flow/draw_floorplan.py
	PICTURE_DEF=$< PICTURE_PLAN=$(PLAN) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=400 PICTURE_HIGHLIGHT='$(PICTURE_HIGHLIGHT)' \
	  PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  klayout -zz -r flow/draw_floorplan.py > $(FINAL_DIR)/floorplan_picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/floorplan_picture.log; exit 1; }
	tail -1 $(FINAL_DIR)/floorplan_picture.log

final: $(FINAL_DIR)/final.odb
gds: $(FINAL_DIR)/final.gds
# The README shows the floorplan view, and the routed view stands beside it.
picture: $(FINAL_DIR)/layout.png $(FINAL_DIR)/floorplan.png
	mkdir -p $(DOC_PICTURE_DIR)
	cp $(FINAL_DIR)/floorplan.png $(DOC_PICTURE_DIR)/floorplan.png
	cp $(FINAL_DIR)/layout.png $(DOC_PICTURE_DIR)/layout_routed.png

include checks.mk
include handoff.mk
include whatif.mk
include slot.mk
include spares.mk
include source.mk
include eco.mk
include eco_metal.mk
include eco_tests.mk

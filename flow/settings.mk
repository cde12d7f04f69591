# ------------------------------------------------------------------------------
# settings.mk
# Physical flow settings, by stage
# ------------------------------------------------------------------------------

export DESIGN               = mangerton_fec
export PLATFORM_DIR         = $(FLOW_HOME)/platforms/asap7
BUILD_DIR                   = build
LEVEL_SUFFIX                =
export FLOW_DIR             = $(BUILD_DIR)/flow
DOC_PICTURE_DIR             = doc
POWER_CONFIG                = signoff/layout.toml
EARLY_LAYOUT                = $(FLOW_DIR)/place/placed.def

# One big run at a time gets eight threads, every other run four.
export THREADS              = 4
THREADS_BIG                 = 8

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The design's file list, in its order, as sign-off reads it. Macro models
# stand outside it and are never built.
export RTL_FILES           ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Placement and its timing use the main mode.
export FLOW_MODE            = high_rate
# The level's folder holds its periods and the entry file of each mode, which
# read the bodies in constraints/block.
SDC_DIR                     = constraints
export FLOW_SDC            ?= $(SDC_DIR)/$(FLOW_MODE).sdc
SDC_FILES                  ?= $(sort $(wildcard $(SDC_DIR)/*.sdc constraints/block/*.sdc))
export SDC_HELPER_DIR       = /opt/signoff

# The benches of the own checks run at their default periods, those of this
# level, and the power workload is the bench's workload run.
BENCH_PERIODS               =
POWER_WORKLOAD              = test=workload

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------

LIB_DIR                     = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR                     = $(PLATFORM_DIR)/lef

# Logic is LVT. The clock wrappers place SLVT cells, and the port budgets name
# an RVT buffer as the outside driver, so both libraries are read and barred.
export LOGIC_LIBS           = $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                              $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
export CLOCK_LIBS           = $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
                              $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
                              $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
export PORT_LIBS            = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export MACRO_LIBS           = $(LIB_DIR)/fakeregfile_128x64.lib

export TECH_LEF             = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS            = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                              $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                              $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
export MACRO_LEFS           = $(LEF_DIR)/fakeregfile_128x64.lef
export MACRO_MASTER         = fakeregfile_128x64

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin. The small x1p and xp cells are barred as the
# platform does, to ease routing, and scan flops and clock gates come only from
# the scan swap and the wrappers.
export DONT_USE             = *_ASAP7_75t_SL *_ASAP7_75t_R DFFHQx4_ASAP7_75t_* \
                              *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Utilization is standard-cell area over the core less macros and keep-out.
export CORE_UTILIZATION     = 54

# Outline frozen with the netlist (um), which 54% gives it after rounding to
# whole sites and rows. Its derivation is in the specification, section 9.
export DIE_WIDTH            = 123.876
export DIE_HEIGHT           = 185.760
export ASPECT_RATIO         = 1.5
export CORE_MARGIN          = 1.08
export PLACE_SITE           = asap7sc7p5t
export KEEPOUT_SIZE         = 30

# The outline is the released block's slot, so a later netlist takes it as
# frozen here ("slot"), and its cells must fill at most SLOT_UTILIZATION_MAX
# percent of the free area. "netlist" would make the netlist round to the
# frozen outline at CORE_UTILIZATION instead.
export OUTLINE_RULE         = slot
export SLOT_UTILIZATION_MAX = 55
export LINKS                = 4

# Area of the spare cells (um2), which are created after global placement,
# added to the netlist's area in the outline and utilization. None here.
export SPARE_AREA           = 0

# Inner band edges (um), south to north. Empty: band 0 is taller than the
# others by the keep-out's area over the die width.
export BAND_EDGES           =

# Instance names of the flat netlist that place a cell in a link, or in the
# clock and reset roots. Everything else belongs to the core column.
export LINK_PATTERN         = gen_link\\?\[(\d+)\\?\]\.u_link\.
export CLOCK_ROOT_PATTERN   = ^(u_link_clock|u_core_clock|u_link_reset|u_core_reset)\.
export LINK_ROOT_PATTERN    = ^u_link_clock\.
export CORE_COLUMN_MIN      = 15

# Rows under 14 um beside a macro get no tap, so none is left.
export TAP_CELL             = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE         = 25
export ROW_HALO             = 2
export ROW_MIN_WIDTH        = 14

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Pairs of band k stand against the edge shared with band k+1 or k-1, so
# that two bands' pairs abut into columns of two macros.
export MACRO_ARRANGEMENT    = bands
export DELAY_LINE_PATTERN   = u_delay_line
export DESKEW_PATTERN       = u_deskew
export MACRO_CLOCK_PINS     = rclk wclk

# Units of a link that lie west of its delay line, in data order.
export WEST_UNITS           = u_marker_lock u_syndrome u_solver

# Room at each pin edge for the macros' hold time of 50 ps at every corner.
export HOLD_CELL            = BUFx2_ASAP7_75t_L
export HOLD_CELLS_PER_INPUT = 5
export HOLD_ROOM_DENSITY    = 0.5

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL   = M5

# Every signal pin where the released slot has it, since the chip's top is
# wired to those pins.
export PIN_MAP              = flow/slot.txt

# The slot that make signoff holds the level's abstract to: the released
# block's, whatever the grade.
SLOT_FILE                   = flow/slot.txt

# Plan that the slot is expanded from (make slot-plan). None here: the
# released slot is written from the 1.0 abstract by make slot-write.
SLOT_PLAN                   =

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export SUPPLY_TOP_LAYER     = M7

# Pitch of the core grid's M6 straps, which cross the macros, and of its M7
# straps, which carry the supply pins, in um
export CORE_M6_PITCH        = 5.400
export CORE_M7_PITCH        = 5.400

# Distance from each macro's edge at which the core grid's straps stop, in um.
# At 2.0 um the rail next to the halo above or below each macro column keeps
# no via stack across the column, and is fed along its M2 alone.
export MACRO_PDN_HALO       = 2.0

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

# Scan flops and port buffers add about 8% to the synthesized cell area, which
# leaves a least feasible density of 0.67 in the free rows.
export PLACE_DENSITY        = 0.70

export SCAN_CHAINS          = 16
export SCAN_FLOPS           = DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L \
                              DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
                              DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L
export SCAN_EXCLUDE         = ^(u_link_clock|u_link_reset|u_core_reset)\.
export SCAN_DOMAINS         = link:u_link_clock.u_scan_mux.u_cell core:u_core_clock.u_cell

# Spare cells, none at this level. A level with spares names their pattern,
# one cluster's cells (MASTER:COUNT), the clusters' grid over the link bands
# (columns rows) and their number in the core column, and the distance (um)
# within which every register must have a cluster.
export SPARE_PATTERN        =
export SPARE_CLUSTER        =
export SPARE_GRID           =
export SPARE_CORE_CLUSTERS  = 0
export SPARE_DISTANCE_MAX   =

# 1 holds each link's cells in its band and the core's in the core column by
# placement regions.
export BAND_REGIONS         = 0

# Least share of each link's cells inside its band; empty reports the shares
# without a bound.
export BAND_SHARE_MIN       =

# Every synchronizer sits behind the sync_cell wrapper, whose first register
# is first_stage. A flop fed straight from another domain counts as one too.
export SYNC_FIRST_PATTERN   = \.first_stage(\\?\[|\$$)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# M1 holds the cell pins and rails and is reached for pin access only.
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ------------------------------------------------------------------------------
# Corners and modes
# ------------------------------------------------------------------------------

# Hold is repaired and judged at FF as well. The macros' typical view serves
# both corners.
export FAST_LIBS            = $(subst _SS_,_FF_,$(LOGIC_LIBS) $(CLOCK_LIBS) $(PORT_LIBS))
export MODES                = high_rate low_rate scan_shift
export SDC_DIR

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Clock cells are SLVT buffers, freed for the tree alone.
export CLOCK_CELLS          = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                              BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER      = BUFx16f_ASAP7_75t_SL
export CLOCK_PORTS          = clk_core clk_fab_hi clk_fab_lo scan_clk
export CLOCK_PORT_BUFFER    = BUFx12f_ASAP7_75t_SL
export CLOCK_REPEAT_SPACING = 60
export CLOCK_WIRE_LAYER     = M5

# The link trunk runs from beside the keep-out to the middle of the bands.
export TRUNK_BUFFER         = BUFx16f_ASAP7_75t_SL
export TRUNK_SPACING        = 120
export TRUNK_LAYERS         = M6-M7

# Each macro clock pin (25 fF) gets a buffer of its own on the register tree.
export MACRO_CLOCK_BUFFER   = BUFx6f_ASAP7_75t_SL

# Times in ps. The skew limit leaves most of the specification's 80 ps for
# routing and for the macros, which hang on the tree afterwards.
export CTS_MAX_SKEW         = 30
export CTS_MAX_SLEW         = 45

# scan_clk's branch to the core mux is delayed to match the link branch.
export SCAN_CLOCK_PIN       = A1
export SCAN_BALANCE_CELL    = HB4xp67_ASAP7_75t_L

# Layer of the macros' signal pins, which must sit on its tracks.
export MACRO_PIN_LAYER      = M4

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Margins in ps, for what routing adds over placement estimates.
export SETUP_MARGIN         = 10
export HOLD_MARGIN          = 5
export HOLD_CELLS           = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export SLVT_SHARE_MAX       = 35
export SCAN_ENABLE_FANOUT   = 100

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

export MIN_CLOCK_LAYER      = M5
export ROUTING_ADJUSTMENT   = 0.25
export ROUTE_SETUP_MARGIN   = 5
export ROUTE_HOLD_MARGIN    = 5

# M5 is kept off the macros but for a strip this wide (um) at each side, so
# that their M4 pins are reached along M4.
export MACRO_GUARD_LAYER    = M5
export MACRO_M5_EDGE        = 0.060

# Decap cells first, then plain fill for the gaps that remain. Gaps beside
# the SLVT clock cells take SLVT fill, since the implant must not change
# within a gap.
FILL_NAMES                  = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS           = $(foreach name,$(FILL_NAMES),$(name)_ASAP7_75t_L $(name)_ASAP7_75t_SL)

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

export PHYSICAL_CELLS       = $(TAP_CELL) $(FILL_CELLS)
export GDS_TECH             = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_CELLS            = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                              $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                              $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# The register-file macro has no layout in the kit and stays a black box.
export GDS_ALLOW_EMPTY      = fakeregfile_.*

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Hold slack (ps) that the ECO keeps in hand on extracted wires.
export ECO_HOLD_MARGIN      = 3

# Slew margin (%) of a repair of the routed wires' slews in the same stage,
# where a level sets one; empty leaves slew to the earlier stages.
export ECO_SLEW_MARGIN      =

# Hold cells that the stage's hold repair may insert
export ECO_HOLD_CELLS       = $(HOLD_CELLS)

# Hold (ps) kept at every macro input over what sign-off asks, for the macro
# view's missing corners (specification, section 8). Repair, routing and the
# ECO see it as a larger hold uncertainty at the macro clock pins, on top of
# the one that the constraints give every clock.
export MACRO_HOLD_MARGIN      = 20
export CLOCK_HOLD_UNCERTAINTY = 8

# ------------------------------------------------------------------------------
# settings_1g25_eco1.mk
# Settings of the 1.25 GHz grade after ECO 1
# ------------------------------------------------------------------------------
# The level is release 1.1's routed grade with ECO 1 applied to its final
# database. It keeps the grade's settings (clocks, constraints, grid, own
# checks' figures), and builds from a patched copy of the RTL and benches in a
# folder of its own. The ECO stage and its patches are those of ECO 1.

include flow/settings_1g25.mk

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------

BUILD_DIR                   = build/1g25_eco1
LEVEL_SUFFIX                = _1g25_eco1
DOC_PICTURE_DIR             = doc/1g25_eco1
ECO_NAME                    = eco1
ECO_PATCH_DIR               = eco/$(ECO_NAME)
SOURCE_PATCH_DIR            = $(ECO_PATCH_DIR)
PATCHED_SOURCE_DIR          = $(BUILD_DIR)/source

# The design's file list, patched copies in place of the released RTL
export RTL_FILES           := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mangerton_fec_1g25_eco1.json"))["files"]))')

# The early check reads the ECO's database after placement and global route,
# as ECO 1's does: the synthesized netlist has no scan chains.
EARLY_LAYOUT                = $(BUILD_DIR)/flow/eco1/patched.def

# ------------------------------------------------------------------------------
# Start and ECO stage
# ------------------------------------------------------------------------------

# Release 1.1's final database of the grade, rebuilt by make from the frozen
# scripts in the grade's folder, and the grade's chain report
ECO_START_LEVEL             = mangerton_fec_1g25
ECO_START_DIR               = build/1g25/flow/final
ECO_START_CHAINS            = build/1g25/flow/place/scan_chains.rpt
export ROUTED_ODB           = $(BUILD_DIR)/flow/eco1_hold/eco1.odb

# Each clean_windows flop is clocked no earlier than its link's health flop,
# whose late compare it reads, and the gates on the old cones' late ends sit
# beside the changed registers. The patch reads the start registers' outputs
# through buffers beside them, and no leaf is taken whose sinks launch a path
# with less than 25 ps of setup slack. The touched endpoints are timed again in a
# fresh session from the saved database and its parasitics, and repaired
# there to at least the flow's own routed hold margin.
export ECO_LEAF_AFTER_RULE  = enforce
export ECO_ANCHOR_LATE      = 1
export ECO_TAP_BUFFER       = BUFx2_ASAP7_75t_L
export ECO_LEAF_ROOMS_AT_START = 1
export ECO_LEAF_SETUP_ROOM  = 25
export ECO_TOUCHED_HOLD_MARGIN = $(ROUTE_HOLD_MARGIN)

# The mapped patch must leave one gate between the health compare and every
# endpoint that it reaches.
ECO_PATCH_LATE              = --late health_next

# The grade's design file, whose bench runs show the expected failures at
# the grade's clocks
RELEASED_DESIGN             = designs/mangerton_fec_1g25.json

# The grade was synthesized anew, so its connections are written from its own
# database by register name and pin (make eco-connections), from ECO 1's list.
# The patch logic is mapped at the grade's 0.8 ns core period, with the health
# compare arriving late. Mapped from ECO 1's description with that input late,
# it left two or three gates between the compare and the clean_windows flops,
# so the grade takes the restructured description, which leaves one.
ECO_CONNECTIONS             = $(BUILD_DIR)/flow/connections.txt
ECO_PATCH_LOGIC             = $(ECO_PATCH_DIR)/netlist_patch_late.sv
ECO_PATCH_SDC               = $(ECO_PATCH_DIR)/netlist_patch_1g25.sdc

# The scan chains after the ECO, as the stage writes them
CHECK_CHAINS                = $(BUILD_DIR)/flow/eco1/scan_chains.rpt

# The floorplan picture draws the start's planned bands.
PLAN                        = build/1g25/flow/floorplan/plan.tcl

# The timing reports follow the grade's tightest paths.
export TIMING_NAMED_PATHS   = flow/1g25_eco1_paths.txt

# The picture draws the ECO's cells in black.
PICTURE_HIGHLIGHT           = ^($(ECO_NAME)_|u_config\.release_hold|u_health\.clean_windows)

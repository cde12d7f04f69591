# ------------------------------------------------------------------------------
# settings_eco1.mk
# Settings of the level after ECO 1
# ------------------------------------------------------------------------------
# The level is release 1.0.1's routed block with ECO 1 applied to its final
# database. It keeps the 1.0 GHz settings, and builds from a patched copy of
# the RTL and benches in a folder of its own.

include flow/settings.mk

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------

BUILD_DIR                   = build/eco1
LEVEL_SUFFIX                = _eco1
DOC_PICTURE_DIR             = doc/eco1
ECO_NAME                    = eco1
ECO_PATCH_DIR               = eco/$(ECO_NAME)
SOURCE_PATCH_DIR            = $(ECO_PATCH_DIR)
PATCHED_SOURCE_DIR          = $(BUILD_DIR)/source

# The design's file list, patched copies in place of the released RTL
export RTL_FILES           := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mangerton_fec_eco1.json"))["files"]))')

# The early check reads the ECO's database after placement and global route.
# The synthesized netlist has no scan chains yet, so the scan ports'
# exceptions would match no path there.
EARLY_LAYOUT                = $(BUILD_DIR)/flow/eco1/patched.def

# ------------------------------------------------------------------------------
# Start and ECO stage
# ------------------------------------------------------------------------------

# Release 1.0.1's final database, rebuilt by make from the frozen scripts in
# the 1.0 GHz level's folder, and that level's chain report
ECO_START_LEVEL             = mangerton_fec
ECO_START_DIR               = build/flow/final
ECO_START_CHAINS            = build/flow/place/scan_chains.rpt

# The released design file, whose bench runs show the expected failures at
# release 1.0.1's clocks
RELEASED_DESIGN             = design.json

# The patch's connections, written by hand against release 1.0.1's register
# names and pins, and its logic mapped at the 1.0 ns core period
ECO_CONNECTIONS             = $(ECO_PATCH_DIR)/connections.txt
ECO_PATCH_LOGIC             = $(ECO_PATCH_DIR)/netlist_patch.sv
ECO_PATCH_SDC               = $(ECO_PATCH_DIR)/netlist_patch.sdc
export ROUTED_ODB           = $(BUILD_DIR)/flow/eco1_hold/eco1.odb

# Release 1.2's choices stand: the clean_windows flops' leaves were chosen for
# hold room alone, and are only reported against the health flops' leaves,
# every new cell was placed among its neighbours, and the patch read the start
# registers' outputs directly. The touched endpoints are read one mode and
# corner per session and held to the flow's routed hold margin, as on the
# grade; they read 9.7 ps or more, so the released layout rebuilds unchanged.
export ECO_LEAF_AFTER_RULE  = report
export ECO_ANCHOR_LATE      = 0
export ECO_TAP_BUFFER       =
export ECO_LEAF_ROOMS_AT_START = 0
export ECO_LEAF_SETUP_ROOM  =
export ECO_TOUCHED_HOLD_MARGIN = $(ROUTE_HOLD_MARGIN)

# The scan chains after the ECO, as the stage writes them
CHECK_CHAINS                = $(BUILD_DIR)/flow/eco1/scan_chains.rpt

# The floorplan picture draws the start's planned bands.
PLAN                        = build/flow/floorplan/plan.tcl

# The timing reports follow release 1.0.1's two tightest paths.
export TIMING_NAMED_PATHS   = flow/eco1_paths.txt

# The picture draws the ECO's cells in black.
PICTURE_HIGHLIGHT           = ^($(ECO_NAME)_|u_config\.release_hold|u_health\.clean_windows)

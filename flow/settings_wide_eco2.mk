# ------------------------------------------------------------------------------
# settings_wide_eco2.mk
# Settings of the wide derivative after ECO 2
# ------------------------------------------------------------------------------
# The level is release 1.4's routed derivative with ECO 2 made on its final
# database from spare cells, with wires and vias alone. It keeps the
# derivative's settings, and builds from a copy of the RTL and benches patched
# by ECO 1 and then ECO 2, in a folder of its own.

include flow/settings_wide.mk

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------

BUILD_DIR                   = build/wide_eco2
LEVEL_SUFFIX                = _wide_eco2
DOC_PICTURE_DIR             = doc/wide_eco2
ECO_NAME                    = eco2
ECO_PATCH_DIR               = eco/$(ECO_NAME)
PATCHED_SOURCE_DIR          = $(BUILD_DIR)/source

# ECO 1's patches, then ECO 2's, on one copy
SOURCE_PATCH_DIR            = eco/eco1 eco/eco2

# The design's file list, patched copies in place of the released RTL
export RTL_FILES           := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mangerton_fec_wide_eco2.json"))["files"]))')

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# Release 1.4's final database of the derivative, rebuilt by make from the
# frozen scripts in the derivative's folder, and its chain report
ECO_START_LEVEL             = mangerton_fec_wide
ECO_START_DIR               = build/wide/flow/final
ECO_START_CHAINS            = build/wide/flow/place/scan_chains.rpt

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------

# The change is made with wires and vias alone, from the derivative's spares.
ECO_METAL                   = 1

# The patch netlist of named spares, written by hand, and its connections,
# written by scripts/eco2_connections.py from the derivative's final database
ECO_CONNECTIONS             = $(ECO_PATCH_DIR)/connections.txt

# Layers on which the changed connections are routed: the occupancy over
# clusters 19 to 21 is 1 to 5% on M2, 28 to 43% on M3 and 12 to 20% on M4, and
# every tapped net has wire on M2 to M4 near its new pins, so M5 and above and
# M1 keep their shapes.
export ECO_ROUTE_LAYERS     = M2-M4

# Least length (um) of the wire from which a branch of a tapped net starts.
# A branch from a piece of 0.14 um met the vias at its end (a cut short on V2
# of the write decode, run r54), so shorter pieces are passed over.
export ECO_TAP_LENGTH       = 0.15

# The stage stops when the hold estimated before the route at a new data or
# scan input, or at a pin that the patch drives, is under this many ps.
export ECO_HOLD_ESTIMATE_MIN = $(ROUTE_HOLD_MARGIN)

# The floorplan picture draws the start's planned bands; the start's make
# reads the same file.
PLAN                        = build/wide/flow/floorplan/plan.tcl

# The early check reads the patched database before the route: the
# synthesized netlist has no scan chains, so the scan ports' exceptions would
# match no path there.
EARLY_LAYOUT                = $(BUILD_DIR)/flow/eco2/patched.def

# The level's routed database and its chains after the ECO
export ROUTED_ODB           = $(BUILD_DIR)/flow/eco2/eco2.odb
CHECK_CHAINS                = $(BUILD_DIR)/flow/eco2/scan_chains.rpt

# The spare check takes the patch's list of used spares.
export SPARE_USED_LIST      = $(BUILD_DIR)/flow/eco2/spares_used.txt

# The timing reports follow the derivative's tightest paths.
export TIMING_NAMED_PATHS   = flow/wide_eco2_paths.txt

# The spare flops that hold the flags carry the spares' names, so the
# equivalence job of the routed netlist pairs them with the synthesized
# netlist's registers by this map.
EQUIVALENCE_FINAL_NAMES     = eco/eco2/register_names.txt

# The spare map after the ECO marks each spare used or free.
SPARE_MAP_OPTIONS           = --used

# The picture draws the used spares in black.
PICTURE_HIGHLIGHT           = ^spare_(19|20|21)_

# ------------------------------------------------------------------------------
# Tests and checks
# ------------------------------------------------------------------------------

# The released benches are the derivative's own, taken from a second copy
# patched by ECO 1 alone, and run at the derivative's clocks and plusargs.
RELEASED_PATCH_DIR          = eco/eco1
RELEASED_SOURCE_DIR         = $(BUILD_DIR)/source_eco1
RELEASED_DESIGN             = designs/mangerton_fec_wide.json
TOP_BENCH                   = $(RELEASED_SOURCE_DIR)/tb/fec_tb_pkg.sv $(RELEASED_SOURCE_DIR)/tb/mangerton_fec_tb.sv
UNIT_BENCH                  = $(RELEASED_SOURCE_DIR)/tb/unit/config_regs_tb.sv
ECO_TITLE                   = ECO 2

# ECO 2 adds no port, so the released unit bench needs no port patch, and the
# ECO's unit bench runs on the derivative's RTL as it is.
UNIT_PORTS                  =
RELEASED_RTL_DIR            = build/wide/source/rtl

# The released benches fail exactly their reads of DESKEW_FLAGS that follow a
# health mask since the last clear of its bit, which now read health_masked
# in bits 15:12.
TOP_EXPECTED                = --expect 'DESKEW_FLAGS after overflow (0000000c) reads 0000d0f0, expected 000000f0 under mask ffffffff' \
                              --expect 'DESKEW_FLAGS after overflow and lock loss (0000000c) reads 0000d8f0, expected 000008f0 under mask ffffffff' \
                              --expect 'DESKEW_FLAGS after writing 0 (0000000c) reads 0000d8f0, expected 000008f0 under mask ffffffff' \
                              --expect 'DESKEW_FLAGS after clearing overflow (0000000c) reads 0000d800, expected 00000800 under mask ffffffff'
UNIT_EXPECTED               = --expect 'read 000c: status 0 value 00004222, expected 00000222'

# The self-test resets health_flags to 1, which the first read of
# DESKEW_FLAGS after a reset shows.
PLANTED_REGISTER            = health_flags
PLANTED_RESET               = s/health_flags   <= '0;/health_flags   <= 4'h1;/
PLANTED_TOP_FAILURE         = DESKEW_FLAGS (0000000c) reads 00001000
PLANTED_UNIT_FAILURE        = read 000c: status 0 value 00001000

# ------------------------------------------------------------------------------
# settings_wide.mk
# Settings of the wide derivative
# ------------------------------------------------------------------------------
# The derivative is ECO 1's function synthesized afresh at 1.0 GHz with the
# block's synthesis settings, laid out in the second chip's slot: 1 tall to
# 1.5 wide, with spare cells for a later metal-only change. It keeps the
# 1.0 GHz settings but for the outline, the bands, the macros, the pins, the
# spares and the slot.

include flow/settings.mk

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------

BUILD_DIR                   = build/wide
LEVEL_SUFFIX                = _wide
DOC_PICTURE_DIR             = doc/wide
POWER_CONFIG                = signoff/layout_wide.toml

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# ECO 1's patches applied to a copy of the released RTL and benches, in the
# level's own folder. The level has no ECO name and no ECO stage.
SOURCE_PATCH_DIR            = eco/eco1
PATCHED_SOURCE_DIR          = $(BUILD_DIR)/source

# The design's file list, patched copies in place of the released RTL
export RTL_FILES           := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mangerton_fec_wide.json"))["files"]))')

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# 1 tall to 1.5 wide at 54% of the netlist's area and the spares' (section 13
# of the specification). Height over width:
export ASPECT_RATIO         = 0.666667
export DIE_WIDTH            = 186.624
export DIE_HEIGHT           = 124.470

# ------------------------------------------------------------------------------
# Bands and macros
# ------------------------------------------------------------------------------

# Band 0 reaches above the keep-out far enough for link 0's PHY pins, and the
# other three share the rest equally (um, on whole rows).
export BAND_EDGES           = 38.07 66.42 95.04

# Links 0 and 1 stack their macro pairs from the south edge, links 2 and 3
# from the north edge, and the north pairs stand one pair and two hold rooms
# west of the south pairs, where the two stacks overlap.
export MACRO_ARRANGEMENT    = staggered

# The link reset's synchronizer serves all four bands, so it stands with the
# link clock's root cells beside the keep-out, where rst_link_n enters. Held
# by no region, the first layouts (run r24) placed it in the core column.
export LINK_ROOT_PATTERN    = ^(u_link_clock|u_link_reset)\.

# The first placement (run r23) kept 17% of link 1's cells and 19% of the
# core's in place, so each link is held in its band and the core in its
# column during global placement. Held so, each link kept 98.9% or more.
export BAND_REGIONS         = 1
export BAND_SHARE_MIN       = 97

# ------------------------------------------------------------------------------
# Pins and slot
# ------------------------------------------------------------------------------

# The second chip's slot, written from the specification's pin plan before the
# first layout (flow/slot_wide.plan). The pins stage places every signal pin
# from it, and make signoff holds the abstract to it.
export PIN_MAP              = flow/slot_wide.txt
SLOT_FILE                   = flow/slot_wide.txt
SLOT_PLAN                   = flow/slot_wide.plan

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# M7 supply straps at half the 1.0 GHz pitch. The second chip's M8 straps
# cross the die in three rows only, the top one 34.5 um below the north edge,
# and at 5.4 um the drop under link 3's macros there reached 2.93%. At 2.7 um
# it fell to 2.05%, where halving the M6 pitch instead gave 2.90% (run r24).
export CORE_M7_PITCH        = 2.700

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Every cluster holds one of each kind of ECO 1's mapped patch, with its
# scan flop, two inverters, two buffers and a tie cell of each polarity. The
# spare count, kinds and distance bound are derived in the specification,
# section 13.
export SPARE_PATTERN        = ^spare_
export SPARE_CLUSTER        = SDFHx1_ASAP7_75t_L:3 \
                              AND2x2_ASAP7_75t_L:1 AND3x1_ASAP7_75t_L:1 AND4x1_ASAP7_75t_L:1 \
                              AND5x1_ASAP7_75t_L:1 AO21x1_ASAP7_75t_L:1 AO221x1_ASAP7_75t_L:1 \
                              AO32x1_ASAP7_75t_L:1 AO331x1_ASAP7_75t_L:1 AO33x2_ASAP7_75t_L:1 \
                              AOI21x1_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:1 OA211x2_ASAP7_75t_L:1 \
                              OA222x2_ASAP7_75t_L:1 OA331x1_ASAP7_75t_L:1 OA332x1_ASAP7_75t_L:1 \
                              OA33x2_ASAP7_75t_L:1 OAI21x1_ASAP7_75t_L:1 OAI22x1_ASAP7_75t_L:1 \
                              OR2x2_ASAP7_75t_L:1 OR3x1_ASAP7_75t_L:1 OR4x1_ASAP7_75t_L:1 \
                              INVx1_ASAP7_75t_L:2 BUFx2_ASAP7_75t_L:2 TIEHIx1_ASAP7_75t_L:1 \
                              TIELOx1_ASAP7_75t_L:1

# Clusters on a grid of columns by rows over the link bands, and a column of
# clusters in the core column.
export SPARE_GRID           = 6 3
export SPARE_CORE_CLUSTERS  = 6

# 24 clusters of 3.9366 um2 each (the cells' LEF area)
export SPARE_AREA           = 94.478

# Every register lies within this Manhattan distance (um) of a cluster.
export SPARE_DISTANCE_MAX   = 40

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The routed wires' slews are repaired with a 15% margin. A hold buffer's
# detour over M7 to two delay-line macros gave 365 ps at SS in sign-off,
# against the 320 ps limit, where the flow's own extraction saw it pass.
export ECO_SLEW_MARGIN      = 15

# The stage's hold repair put the weakest hold cell (HB1xp67) on a delay-line
# macro input over a 45 um detour, 370 ps of slew at SS after extraction, so
# it takes the stronger hold cells alone.
export ECO_HOLD_CELLS       = HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Tests and checks
# ------------------------------------------------------------------------------

# The released design file, whose top bench must fail exactly its CONTROL
# readbacks on the derivative's RTL and routed netlist
RELEASED_DESIGN             = design.json

# make signoff adds the released bench's expected failures on the routed
# netlist, the spare count after the tree and repair and on the final layout,
# and the floorplan and scan check.
LEVEL_SIGNOFF_CHECKS        = eco-expected-netlist check-spares-stages check-floorplan

# The picture draws the spares in black.
PICTURE_HIGHLIGHT           = ^spare_

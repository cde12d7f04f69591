# ------------------------------------------------------------------------------
# settings_1g25.mk
# Settings of the 1.25 GHz speed grade
# ------------------------------------------------------------------------------
# The grade is the same RTL in the same outline, pin map and grid plan. It
# starts from the 1.0 GHz settings and changes only what follows the clocks.

include flow/settings.mk

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------

BUILD_DIR                   = build/1g25
LEVEL_SUFFIX                = _1g25
SDC_DIR                     = constraints/1g25
DOC_PICTURE_DIR             = doc/1g25
POWER_CONFIG                = signoff/layout_1g25.toml

# Until the grade is placed, its constraints are checked early on the 1.0 GHz
# placement, which has the same netlist and scan ports.
EARLY_LAYOUT                = build/flow/place/placed.def

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The grade takes the 1.0 GHz outline as frozen. Its netlist, synthesized for
# 0.8 ns, is larger than the 1.0 GHz one and must fill at most 60% of the free
# area, which leaves room below the placement density for scan, buffers and
# the hold cells.
export OUTLINE_RULE         = slot
export SLOT_UTILIZATION_MAX = 60

# Every signal pin where the release has it
export PIN_MAP              = flow/slot.txt

# ------------------------------------------------------------------------------
# Clocks of the benches
# ------------------------------------------------------------------------------

# Every simulation of the own checks runs at the grade's periods, in ns.
BENCH_PERIODS               = +period_ns=0.8 +fab_hi_period_ns=0.8 +fab_lo_period_ns=1.6
POWER_WORKLOAD              = test=workload,fab_hi_period_ns=0.8,fab_lo_period_ns=1.6

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# Skew is 8% of the 0.8 ns period, and the shortest link-clock phase 90% of
# its half period. Insertion limits follow the chip's distribution, which
# does not change.
CLOCK_SKEW_LIMIT            = 64
PULSE_LIMIT                 = 360

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# M6 straps at half the 1.0 GHz pitch, since the macros draw a quarter more
# current at 1.25 GHz. The M7 pin straps and the chip's feed points are those
# of the 1.0 GHz block.
export CORE_M6_PITCH        = 2.700

# At a 2.0 um halo four rails, one at each edge of the macro columns, had no
# via stack for 20 um or more, and sign-off's drop on the rail under link 0's
# delay-line macros reached 5.05% on VSS. At 1.9 um every rail has its stacks.
export MACRO_PDN_HALO       = 1.9


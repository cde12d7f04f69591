# ------------------------------------------------------------------------------
# mangerton_fec_1g25.toml
# Sign-off configuration of the 1.25 GHz speed grade
# ------------------------------------------------------------------------------

include = ["signoff/mangerton_fec_1g25.limits.toml", "signoff/block.toml", "signoff/timing.toml",
           "signoff/layout_1g25.toml"]
design  = "designs/mangerton_fec_1g25.json"
patience = 3

# The grade's own layout by default. '-D layout=build/flow' reads the 1.0 GHz
# layout with the grade's constraints and clocks.
[vars]
layout = "build/1g25/flow"

[files]
synth = "$layout/synth/mangerton_fec.v"
def   = "$layout/final/final.def"
gds   = "$layout/final/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "high_rate"
sdc  = ["constraints/1g25/high_rate.sdc"]

[[mode]]
name = "low_rate"
sdc  = ["constraints/1g25/low_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/1g25/scan_shift.sdc"]

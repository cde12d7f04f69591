# ------------------------------------------------------------------------------
# mangerton_fec.toml
# Sign-off configuration of the 1.0 GHz block
# ------------------------------------------------------------------------------

include = ["signoff/mangerton_fec.limits.toml", "signoff/block.toml", "signoff/timing.toml",
           "signoff/layout.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/mangerton_fec.v"
def   = "build/flow/final/final.def"
gds   = "build/flow/final/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "high_rate"
sdc  = ["constraints/high_rate.sdc"]

[[mode]]
name = "low_rate"
sdc  = ["constraints/low_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

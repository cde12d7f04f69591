# ------------------------------------------------------------------------------
# mangerton_fec_wide.toml
# Sign-off configuration of the wide derivative
# ------------------------------------------------------------------------------

include = ["signoff/mangerton_fec_wide.limits.toml", "signoff/block.toml", "signoff/timing.toml",
           "signoff/layout_wide.toml"]
design  = "designs/mangerton_fec_wide.json"
patience = 3

[files]
synth = "build/wide/flow/synth/mangerton_fec.v"
def   = "build/wide/flow/final/final.def"
gds   = "build/wide/flow/final/final.gds"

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

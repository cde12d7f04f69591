# ------------------------------------------------------------------------------
# mangerton_fec.toml
# Sign-off configuration of the flat block
# ------------------------------------------------------------------------------

include = ["signoff/mangerton_fec.limits.toml", "signoff/timing.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/mangerton_fec.v"
def   = "build/flow/final/final.def"
gds   = "build/flow/final/final.gds"

# ------------------------------------------------------------------------------
# Macro
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

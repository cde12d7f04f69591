# ------------------------------------------------------------------------------
# mangerton_fec_wide_eco2.toml
# Sign-off configuration of the wide derivative after ECO 2
# ------------------------------------------------------------------------------

include = ["signoff/mangerton_fec_wide_eco2.limits.toml", "signoff/block.toml", "signoff/timing.toml",
           "signoff/layout_wide.toml"]
design  = "designs/mangerton_fec_wide_eco2.json"
patience = 3

[files]
synth = "build/wide_eco2/flow/synth/mangerton_fec.v"
def   = "build/wide_eco2/flow/final/final.def"
gds   = "build/wide_eco2/flow/final/final.gds"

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

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The start is release 1.4's final layout of the derivative, rebuilt by the
# frozen scripts. The change is routed on M2 to M4 alone, so M1 and every
# layer from V4 up keep their shapes, the grid straps and the link clock's
# trunk on M6 and M7 among them.
[frozen]
start  = "build/wide/flow/final/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_19_SDFHx1_0", "spare_19_SDFHx1_1", "spare_20_SDFHx1_0", "spare_20_SDFHx1_1"]
reason = "ECO 2's four flag flops are spare scan flops that become sinks of two clk_core leaves; no cell is added, moved or resized"

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

# From the stage's counts before the first layout: 19 spares used, no cell
# added, removed, moved or resized, and 52 nets with a changed pin (19 new,
# 10 that lost a pin, 23 that gained one). At most twice those are rerouted.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 104

# ------------------------------------------------------------------------------
# mangerton_fec_eco1.toml
# Sign-off configuration of the block after ECO 1
# ------------------------------------------------------------------------------

include = ["signoff/mangerton_fec_eco1.limits.toml", "signoff/block.toml", "signoff/timing.toml",
           "signoff/layout.toml"]
design  = "designs/mangerton_fec_eco1.json"
patience = 3

[files]
synth = "build/eco1/flow/synth/mangerton_fec.v"
def   = "build/eco1/flow/final/final.def"
gds   = "build/eco1/flow/final/final.gds"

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

# The start is release 1.0.1's final layout, rebuilt by the frozen scripts.
[frozen]
start  = "build/flow/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.release_hold*", "u_health.clean_windows*"]
reason = "ECO 1 adds the 20 flops of release_hold and clean_windows as sinks of core clock-tree leaves; it moves no start cell and removes no gate"

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

# From the patch's count of 168 cells (20 flops, 148 gates), before the first
# layout: no start cell moved, removed or resized, and at most twice the cells
# added. The bound on rerouted nets is twice the 243 nets with a changed pin
# that the first layout counted.
[[goal]]
figure = "cells_added"
max    = 336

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
max    = 486

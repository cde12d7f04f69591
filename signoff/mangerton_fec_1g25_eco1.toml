# ------------------------------------------------------------------------------
# mangerton_fec_1g25_eco1.toml
# Sign-off configuration of the 1.25 GHz grade after ECO 1
# ------------------------------------------------------------------------------

include = ["signoff/mangerton_fec_1g25_eco1.limits.toml", "signoff/block.toml", "signoff/timing.toml",
           "signoff/layout_1g25.toml"]
design  = "designs/mangerton_fec_1g25_eco1.json"
patience = 3

[files]
synth = "build/1g25_eco1/flow/synth/mangerton_fec.v"
def   = "build/1g25_eco1/flow/final/final.def"
gds   = "build/1g25_eco1/flow/final/final.gds"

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

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# The start is release 1.1's final layout of the grade, rebuilt by the frozen
# scripts.
[frozen]
start  = "build/1g25/flow/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.release_hold*", "u_health.clean_windows*"]
reason = "ECO 1 adds the 20 flops of release_hold and clean_windows as sinks of core clock-tree leaves; it moves no start cell and removes no gate"

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

# Set before the first layout from the counts that make eco-count printed:
# the patch's 187 cells (20 flops, 167 gates) and the stage's 262 nets with a
# changed pin. No start cell moved or removed, at most twice the cells added
# and twice the nets rerouted. The repair of touched nets holds every start
# cell and may only add cells on those nets, so no start cell is resized
# (specification, section 12.2).
[[goal]]
figure = "cells_added"
max    = 374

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
max    = 524

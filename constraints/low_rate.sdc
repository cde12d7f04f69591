# ------------------------------------------------------------------------------
# low_rate.sdc
# Link tree on clk_fab_lo, 1.0 GHz level
# ------------------------------------------------------------------------------

source constraints/periods.sdc
source constraints/block/low_rate.sdc

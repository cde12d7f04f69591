# ------------------------------------------------------------------------------
# high_rate.sdc
# Link tree on clk_fab_hi, 1.0 GHz level
# ------------------------------------------------------------------------------

source constraints/periods.sdc
source constraints/block/high_rate.sdc

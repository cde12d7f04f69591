# ------------------------------------------------------------------------------
# low_rate.sdc
# Link tree on clk_fab_lo, 1.25 GHz grade
# ------------------------------------------------------------------------------

source constraints/1g25/periods.sdc
source constraints/block/low_rate.sdc

# ------------------------------------------------------------------------------
# high_rate.sdc
# Link tree on clk_fab_hi, 1.25 GHz grade
# ------------------------------------------------------------------------------

source constraints/1g25/periods.sdc
source constraints/block/high_rate.sdc

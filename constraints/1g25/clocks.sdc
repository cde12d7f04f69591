# ------------------------------------------------------------------------------
# clocks.sdc
# Source clocks alone, 1.25 GHz grade
# ------------------------------------------------------------------------------

source constraints/1g25/periods.sdc
source constraints/block/clocks.sdc

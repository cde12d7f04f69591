# ------------------------------------------------------------------------------
# clocks.sdc
# Source clocks alone, 1.0 GHz level
# ------------------------------------------------------------------------------

source constraints/periods.sdc
source constraints/block/clocks.sdc

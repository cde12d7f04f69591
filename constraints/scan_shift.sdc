# ------------------------------------------------------------------------------
# scan_shift.sdc
# Both trees on scan_clk, 1.0 GHz level
# ------------------------------------------------------------------------------

source constraints/periods.sdc
source constraints/block/scan_shift.sdc

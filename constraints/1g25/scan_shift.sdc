# ------------------------------------------------------------------------------
# scan_shift.sdc
# Both trees on scan_clk, 1.25 GHz grade
# ------------------------------------------------------------------------------

source constraints/1g25/periods.sdc
source constraints/block/scan_shift.sdc

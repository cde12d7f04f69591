# ------------------------------------------------------------------------------
# periods.sdc
# Periods and period-bound exceptions at 1.0 GHz
# ------------------------------------------------------------------------------
# Times in ps.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# Setup uncertainty is 3% of each period.
set core_period                   1000
set core_setup_uncertainty        30
set fabric_high_period            1000
set fabric_high_setup_uncertainty 30
set fabric_low_period             2000
set fabric_low_setup_uncertainty  60

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# PHY words take 40% of the link period from phy_word_clk.
set phy_high_input 400
set phy_low_input  800
set bundle_budget  550
set config_budget  500
set mask_budget    550

# ------------------------------------------------------------------------------
# Link to core
# ------------------------------------------------------------------------------
# Gray pointers: one link period (1000) less the skew limit of both trees
# (2 x 80), rounded down to 800.
set gray_bound 800

# Flags and held data: one core period.
set flag_bound 1000
set held_bound 1000

# ------------------------------------------------------------------------------
# Select synchronizers
# ------------------------------------------------------------------------------
# Half the fast fabric period.
set select_bound 500

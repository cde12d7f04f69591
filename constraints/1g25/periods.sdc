# ------------------------------------------------------------------------------
# periods.sdc
# Periods and period-bound exceptions at 1.25 GHz
# ------------------------------------------------------------------------------
# Times in ps. Every period-bound value is derived again at 0.8 ns. Bounds on
# static and test pins are not here: rate_sel, the resets, scan_en into the
# fabric gates and the scan ports in the functional modes keep 1000 ps, since
# the scan clock and those pins do not change.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# Setup uncertainty is 3% of each period.
set core_period                   800
set core_setup_uncertainty        24
set fabric_high_period            800
set fabric_high_setup_uncertainty 24
set fabric_low_period             1600
set fabric_low_setup_uncertainty  48

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# PHY words take 40% of the link period from phy_word_clk. The core ports keep
# the 1.0 GHz budgets' share of the period: 55% (550 of 1000) and 50% (500 of
# 1000).
set phy_high_input 320
set phy_low_input  640
set bundle_budget  440
set config_budget  400
set mask_budget    440

# ------------------------------------------------------------------------------
# Link to core
# ------------------------------------------------------------------------------
# Gray pointers: one link period (800) less the skew limit of both trees
# (2 x 64, 8% of the period each), 672, rounded down to 640.
set gray_bound 640

# Flags and held data: one core period.
set flag_bound 800
set held_bound 800

# ------------------------------------------------------------------------------
# Select synchronizers
# ------------------------------------------------------------------------------
# Half the fast fabric period.
set select_bound 400

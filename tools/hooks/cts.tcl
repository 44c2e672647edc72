# laypnr: timing and repairs aim at the sign-off reading from the tree on
set_signoff_aim
# Port budgets are fixed times, not shares of the period.
set_signoff_parts -port_growth 0
set_opt_config -area_per_period 20 -close_reachable 1

# laypnr: repair spends area on slack and closes the ends within reach when the worst is out of it
set_opt_config -area_per_period 20 -close_reachable 1

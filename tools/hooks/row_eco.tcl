# laypnr: the row top's settings of its route stage
set_signoff_aim -off
set_opt_config -wide_late_nets 1
set_signoff_parts -noise_cures 0 -block_copies 0

# laypnr: the row top's reset register may be copied near its far loads
set_opt_config -copy_registers reset
set_opt_config -wide_late_nets 1

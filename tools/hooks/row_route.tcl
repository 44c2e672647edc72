# laypnr: late long wires keep their room
set_opt_config -wide_late_nets 1

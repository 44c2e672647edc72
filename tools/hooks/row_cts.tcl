# laypnr: the row top's reset register may be copied near its far loads, late long wires
# get room, and timing stays plain as in placement
set_signoff_aim -off
set_opt_config -copy_registers reset
set_opt_config -wide_late_nets 1

# laypnr: late long wires keep their room, and timing stays plain as in placement
set_signoff_aim -off
set_opt_config -wide_late_nets 1

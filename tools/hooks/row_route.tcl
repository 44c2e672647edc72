# laypnr: late long wires keep their room, and timing stays plain as in placement
set_signoff_aim -off
set_opt_config -wide_late_nets 1
# No buffering against crosstalk or for sharper edges among the tiles, which no limit asks
# for: after global routing it took 105,000 to 117,000 buffers and overflowed the west end.
set_signoff_parts -noise_cures 0 -block_copies 0
# laypnr: hold repair at global route pads only the ends that miss its margin, and keeps
# nothing in hand at those that meet it (the row's route_hold_margin)
set route_hold_repair_args {-hold_missed_only}

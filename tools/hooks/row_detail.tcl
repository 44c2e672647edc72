# laypnr: the row top's long wires are repaired as sign-off reads them, crosstalk included,
# from the first repair on, and late long wires get room
set_signoff_aim
set_signoff_parts -port_growth 0
set_opt_config -wide_late_nets 1
# No buffering against crosstalk, which no limit asks for: after global routing it took
# 105,000 buffers among the tiles.
set_signoff_parts -noise_cures 0 -block_copies 0

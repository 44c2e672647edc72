# laypnr: late long wires keep their room
set_opt_config -wide_late_nets 1
# No buffering against crosstalk, which no limit asks for: after global routing it took
# 105,000 buffers among the tiles.
set_signoff_parts -noise_cures 0 -block_copies 0

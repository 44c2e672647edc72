# xbar_row ECO on the routed row: the layout's constraints with hold margins at the test-mode
# input budgets, times in ps

source [file join [file dirname [info script]] xbar_row_layout.sdc]

# The layout reads both corners in one session, so its reference register for the port budgets
# on scan_clk0 is not the one that sign-off, a corner a session, picks at FF. On the seventh
# pass sign-off read shift and capture hold up to 2.4 ps short at the APB inputs and 1.3 ps at
# two channel inputs, where the layout read its 10 ps margin in hand. The ECO lets the APB
# inputs, whose paths have nanoseconds of setup, change 15 ps before the edge, and the channel
# and link inputs, whose setup at SS is tight, 3 ps. The earlier stages keep the layout's
# budgets, so that these margins pad only the ends that need it.
set outside [at_mean_arrival scan_clk0]
set_input_delay {*}$outside -min -15 -add_delay [get_ports {apb_p* presetn} -filter "direction == input"]
set_input_delay {*}$outside -min -3 -add_delay [get_ports {chan_rx*_flit* chan_tx*_credit* link_rx*_flit* link_tx*_credit*}]

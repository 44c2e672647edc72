# xbar_tile environment and functional port budgets, shared by all modes

# uncertainty and derates
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
#
# Each budget is the time that a port's path spends outside the tile, taken
# from the row floorplan. Every port meets a register in the tile and one in
# the row top, except the links, which run straight to the row's pins.
# The links get the row's 355 ps plus about 150 ps of row wire, 505 ps.
# The column channels get 600 ps, as the row's retiming stage sits at the
# spine pin up to about 700 um away. Their credit inputs get 450 ps: the row
# places the credit stage between pin and tile, and the credit feeds the
# subswitch's registered credit rule, which needs about 320 ps in the tile.
# The row bus and its credits get 500 ps to the stages near the row's middle.
# Configuration, reset and row_id get 400 ps from registers in the row top.
# Scan ports get 2 ns in shift and capture, as at the row's pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# links
set_input_delay {*}$outside -max 505 [get_ports {link_rx_flit* link_tx_credit*}]
set_input_delay {*}$outside -min 0 [get_ports {link_rx_flit* link_tx_credit*}]
set_output_delay {*}$outside -max 505 [get_ports {link_tx_flit* link_rx_credit*}]
set_output_delay {*}$outside -min 0 [get_ports {link_tx_flit* link_rx_credit*}]

# column channels
set_input_delay {*}$outside -max 600 [get_ports {chan_rx_flit*}]
set_input_delay {*}$outside -max 450 [get_ports {chan_tx_credit*}]
set_input_delay {*}$outside -min 0 [get_ports {chan_rx_flit* chan_tx_credit*}]
set_output_delay {*}$outside -max 600 [get_ports {chan_tx_flit* chan_rx_credit*}]
set_output_delay {*}$outside -min 0 [get_ports {chan_tx_flit* chan_rx_credit*}]

# row bus and row-buffer credits
set_input_delay {*}$outside -max 500 [get_ports {rowbus_rx* rbcredit_rx*}]
set_input_delay {*}$outside -min 0 [get_ports {rowbus_rx* rbcredit_rx*}]
set_output_delay {*}$outside -max 500 [get_ports {rowbus_tx* rbcredit_tx*}]
set_output_delay {*}$outside -min 0 [get_ports {rowbus_tx* rbcredit_tx*}]

# configuration, reset and row index
set_input_delay {*}$outside -max 400 [get_ports {cfg_* rst_n row_id*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* rst_n row_id*}]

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
# Each budget is the time that a port's path spends outside the tile. The
# row's wires cost about 0.8 ps/um at SS, so the tile gives the row as much
# of each cross-row path as its own logic allows. Every output and the link
# inputs meet a register at the pin, which leaves the row 650 ps. The row
# bus and its credits get 575 ps to the stages near the row's middle, which
# can be 400 um away; the tile's paths behind these pins are cut short for
# it. The column flits get 600 ps and their credits 525 ps, as the row's
# retiming stages sit between the spine pins and the tile. Configuration and
# reset come from the tile's feed registers beside its west edge and get
# 300 ps. row_id comes from the row's pins and gets 400 ps. Scan ports get
# 2 ns in shift and capture, as at the row's pins.
#
# The column channels, the row bus and the configuration come from the row's
# registers, whose clock the row balances against the tile's mean, so they
# arrive no sooner than 20 ps after it: a register's fastest clock-to-output
# and a short wire. The links and row_id come from the row's pins and may
# arrive with the clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# links
set_input_delay {*}$outside -max 650 [get_ports {link_rx_flit* link_tx_credit*}]
set_input_delay {*}$outside -min 0 [get_ports {link_rx_flit* link_tx_credit*}]
set_output_delay {*}$outside -max 650 [get_ports {link_tx_flit* link_rx_credit*}]
set_output_delay {*}$outside -min 0 [get_ports {link_tx_flit* link_rx_credit*}]

# column channels
set_input_delay {*}$outside -max 600 [get_ports {chan_rx_flit*}]
set_input_delay {*}$outside -max 525 [get_ports {chan_tx_credit*}]
set_input_delay {*}$outside -min 20 [get_ports {chan_rx_flit* chan_tx_credit*}]
set_output_delay {*}$outside -max 650 [get_ports {chan_tx_flit* chan_rx_credit*}]
set_output_delay {*}$outside -min 0 [get_ports {chan_tx_flit* chan_rx_credit*}]

# row bus and row-buffer credits
set_input_delay {*}$outside -max 575 [get_ports {rowbus_rx* rbcredit_rx*}]
set_input_delay {*}$outside -min 20 [get_ports {rowbus_rx* rbcredit_rx*}]
set_output_delay {*}$outside -max 650 [get_ports {rowbus_tx* rbcredit_tx*}]
set_output_delay {*}$outside -min 0 [get_ports {rowbus_tx* rbcredit_tx*}]

# configuration, reset and row index
set_input_delay {*}$outside -max 300 [get_ports {cfg_* rst_n}]
set_input_delay {*}$outside -max 400 [get_ports {row_id*}]
set_input_delay {*}$outside -min 20 [get_ports {cfg_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {row_id*}]

# xbar_row functional mode, times in ps and loads in fF

# clocks
# Every mode has all six clocks, and test_mode picks those that the clock muxes pass.
# The stagger groups rise 1.25 ns apart.
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {1250 3750} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {2500 5000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {3750 6250} [get_ports scan_clk3]

# Every clock mux passes clk or pclk in functional mode.
set_case_analysis 0 [get_ports test_mode]
# The timer does not cut a clock behind a gate input held at 0, so the scan clock's arc of each mux is disabled.
set_disable_timing -from B1 -to Y [get_cells u_clock_mux_*.u_and_or]

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] xbar_row_ports.sdc]
set outside_clk [at_mean_arrival clk]
set outside_pclk [at_mean_arrival pclk]

# column channels, retimed at their pins
set_input_delay {*}$outside_clk -max 490 [get_ports {chan_rx*_flit* chan_tx*_credit*}]
set_input_delay {*}$outside_clk -min 0 [get_ports {chan_rx*_flit* chan_tx*_credit*}]
set_output_delay {*}$outside_clk -max 490 [get_ports {chan_tx*_flit* chan_rx*_credit*}]
set_output_delay {*}$outside_clk -min 0 [get_ports {chan_tx*_flit* chan_rx*_credit*}]

# links, straight to the tiles
set_input_delay {*}$outside_clk -max 355 [get_ports {link_rx*_flit* link_tx*_credit*}]
set_input_delay {*}$outside_clk -min 0 [get_ports {link_rx*_flit* link_tx*_credit*}]
set_output_delay {*}$outside_clk -max 355 [get_ports {link_tx*_flit* link_rx*_credit*}]
set_output_delay {*}$outside_clk -min 0 [get_ports {link_tx*_flit* link_rx*_credit*}]

# reset and strap, from the chip's balanced clock like the links
set_input_delay {*}$outside_clk -max 355 [get_ports {rst_n row_id*}]
set_input_delay {*}$outside_clk -min 0 [get_ports {rst_n row_id*}]
# The static strap keeps a bound of two clk periods (strap_static assertion).
set_max_delay -ignore_clock_latency 1777.6 -from [get_ports row_id*]

# The scan data ports are qualified by test_mode, which this mode holds at 0, so no path
# starts at scan_in or ends at scan_out and they have no budget here.

# APB
set_input_delay {*}$outside_pclk -max 4000 [get_ports {apb_p* presetn} -filter "direction == input"]
set_input_delay {*}$outside_pclk -min 0 [get_ports {apb_p* presetn} -filter "direction == input"]
set_output_delay {*}$outside_pclk -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside_pclk -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# pclk and clk cross only through the four-phase request and acknowledge, whose
# levels pass xbar_sync and qualify the held data. Each way keeps a bound of one
# clk period, so that data settles before the synchronized level that qualifies it.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk] -to [get_clocks pclk]
# Hold does not apply across the asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# xbar_row scan capture, times in ps and loads in fF

# clocks
# Every mode has all six clocks, and test_mode picks those that the clock muxes pass.
# The stagger groups rise 1.25 ns apart.
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {1250 3750} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {2500 5000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {3750 6250} [get_ports scan_clk3]

# Every clock mux passes its group's scan clock in test mode.
set_case_analysis 1 [get_ports test_mode]
# The timer does not cut a clock behind a gate input held at 0, so the functional clock's arc of each mux is disabled.
set_disable_timing -from A1 -to Y [get_cells u_clock_mux_*.u_and_or]

source [file join [file dirname [info script]] xbar_row_ports.sdc]

# scan chains by stagger group
# Chains 0 to 15 are the row top's and 16 + 17 t to 32 + 17 t those of tile t.
# Group 0 holds the row top and tiles 0 and 1, and each later group two tiles.
foreach {clock first last} {scan_clk0 0 49 scan_clk1 50 83 scan_clk2 84 117 scan_clk3 118 151} {
  set outside [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$outside -max 2000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 2000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# scan enable, registered on scan_clk3 before it reaches the chains
set outside [at_mean_arrival scan_clk3]
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Functional ports keep their functional budgets on scan_clk0, which clocks the
# row top in test mode, and the links reach tiles of every group from it. The APB
# ports get the scan ports' 2 ns, since their 4 ns each way would not fit a scan cycle.
set outside [at_mean_arrival scan_clk0]
set_input_delay {*}$outside -max 490 [get_ports {chan_rx*_flit* chan_tx*_credit*}]
set_input_delay {*}$outside -min 0 [get_ports {chan_rx*_flit* chan_tx*_credit*}]
set_output_delay {*}$outside -max 490 [get_ports {chan_tx*_flit* chan_rx*_credit*}]
set_output_delay {*}$outside -min 0 [get_ports {chan_tx*_flit* chan_rx*_credit*}]
set_input_delay {*}$outside -max 355 [get_ports {link_rx*_flit* link_tx*_credit* rst_n row_id*}]
set_input_delay {*}$outside -min 0 [get_ports {link_rx*_flit* link_tx*_credit* rst_n row_id*}]
# The static strap (strap_static assertion) reaches every group within one scan period,
# counted from its port, where the scan clocks' insertion of over 1 ns would eat a budget.
set_max_delay -ignore_clock_latency 5000 -from [get_ports row_id*]
set_output_delay {*}$outside -max 355 [get_ports {link_tx*_flit* link_rx*_credit*}]
set_output_delay {*}$outside -min 0 [get_ports {link_tx*_flit* link_rx*_credit*}]
set_input_delay {*}$outside -max 2000 [get_ports {apb_p* presetn} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {apb_p* presetn} -filter "direction == input"]
set_output_delay {*}$outside -max 2000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

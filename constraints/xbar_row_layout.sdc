# xbar_row layout: the functional and the test clocks at once, times in ps

source [file join [file dirname [info script]] xbar_row_func.sdc]

# test clocks
# The layout times both modes in one session: the clock muxes pass the functional
# and the scan clocks, which never run together, and the scan enable register
# reaches every stagger group on the scan clocks.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from B1 -to Y [get_cells u_clock_mux_*.u_and_or]
set_clock_groups -physically_exclusive -group {clk pclk} -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

# scan enable, registered on scan_clk3 before it reaches the chains
set outside_scan_clk3 [at_mean_arrival scan_clk3]
set_input_delay {*}$outside_scan_clk3 -max 2000 [get_ports scan_en]
set_input_delay {*}$outside_scan_clk3 -min 0 [get_ports scan_en]

# scan ports on their groups' scan clocks, as in shift and capture, beside their clk
# budgets, so that repair sees the scan clocks' insertion at the chains' ends (hold at
# the tiles' and the APB registers' scan inputs). Chains as in the shift mode.
foreach {clock first last} {scan_clk0 0 49 scan_clk1 50 83 scan_clk2 84 117 scan_clk3 118 151} {
  set outside [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$outside -max 2000 -add_delay [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 2000 -add_delay [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 -add_delay [get_ports "scan_out\[$chain\]"]
  }
}

# APB ports on scan_clk0 as in shift and capture, beside their pclk budgets: in test the APB
# registers take scan_clk0 through pclk's clock mux, whose insertion the ports' hold must meet.
set outside [at_mean_arrival scan_clk0]
set_input_delay {*}$outside -max 2000 -add_delay [get_ports {apb_p* presetn} -filter "direction == input"]
set_input_delay {*}$outside -min 0 -add_delay [get_ports {apb_p* presetn} -filter "direction == input"]
set_output_delay {*}$outside -max 2000 -add_delay [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0 -add_delay [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Functional ports on scan_clk0 as in shift and capture, beside their clk budgets, so that hold
# repair sees the scan clock's longer insertion before the core mux: sign-off's shift mode
# read the channel inputs' hold 20 ps tighter than func's (sixth pass).
set outside [at_mean_arrival scan_clk0]
set_input_delay {*}$outside -max 490 -add_delay [get_ports {chan_rx*_flit* chan_tx*_credit*}]
set_input_delay {*}$outside -min 0 -add_delay [get_ports {chan_rx*_flit* chan_tx*_credit*}]
set_input_delay {*}$outside -max 355 -add_delay [get_ports {link_rx*_flit* link_tx*_credit*}]
set_input_delay {*}$outside -min 0 -add_delay [get_ports {link_rx*_flit* link_tx*_credit*}]

# The layout reads both corners in one session, where the register nearest the mean at both
# picks one reference for each clock; sign-off, a corner a session, picks the nearest at each.
# On the sixth pass sign-off's reference at SS came up to 28 ps later than the layout's, so the
# layout gives the functional inputs 30 ps more of clk's period outside than sign-off does.
set_input_delay {*}$outside_clk -max 520 -add_delay [get_ports {chan_rx*_flit* chan_tx*_credit*}]
set_input_delay {*}$outside_clk -max 385 -add_delay [get_ports {link_rx*_flit* link_tx*_credit*}]

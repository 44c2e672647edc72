# xbar_tile scan shift, times in ps and loads in fF

# clock
# The row drives clk from the tile's scan clock in this mode.
create_clock -name clk -period 5000 [get_ports clk]

# The chains shift, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] xbar_tile_ports.sdc]

# scan
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

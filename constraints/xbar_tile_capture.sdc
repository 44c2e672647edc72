# xbar_tile scan capture, times in ps and loads in fF

# clock
# The row drives clk from the tile's scan clock in this mode.
create_clock -name clk -period 5000 [get_ports clk]

source [file join [file dirname [info script]] xbar_tile_ports.sdc]

# scan, the enable included
set_input_delay {*}$outside -max 2000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

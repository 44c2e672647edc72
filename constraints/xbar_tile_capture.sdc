# xbar_tile scan capture, times in ps and loads in fF

# clock
# The row drives clk from the tile's scan clock in this mode.
create_clock -name clk -period 5000 [get_ports clk]

source [file join [file dirname [info script]] xbar_tile_ports.sdc]

# scan
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan enable
# The row's register on scan_clk3 reaches the first stagger group 1.25 ns before
# its capture edge, and keeps 650 ps of that for its own wires.
set_input_delay {*}$outside -max 4400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# xbar_tile functional mode, times in ps and loads in fF

# clock
create_clock -name clk -period 888.8 [get_ports clk]

# Scan is off in functional mode, so the scan flops and clock gates take D and ENA.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] xbar_tile_ports.sdc]

# Scan data does not move in this mode, but the flops check SI against clk
# whatever scan_en holds, so the scan ports get the budget of the row top's registers.
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

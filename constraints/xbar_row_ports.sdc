# xbar_row environment, shared by all modes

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

# row strap
# row_id is tied for each row, stable before rst_n rises and never changes out of reset
# (the row's strap_static assertion), so hold does not apply to it. Each mode bounds
# its paths in place of a budget.
set_false_path -hold -from [get_ports row_id*]

source /opt/signoff/sdc.tcl

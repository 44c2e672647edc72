# Clock trees of the row top, balanced against the tiles' insertion delays, then setup and hold repair

source [file join [file dirname [info script]] common.tcl]

open_stage placed
stage_hook cts
stage_hook row_cts

# clk reaches the ten clock muxes from the middle of the south edge, each scan clock its
# group from the west edge, and pclk the APB front end. The tiles' views carry their own
# insertion delay, against which the tree balances the row top's registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew {*}$clock_tree_options

read_timing 1
estimate_parasitics -placement
repair_design
detailed_placement

# Hold waits for the global routes: on placement estimates the tree's arrivals at the channel
# registers read 30 ps earlier than routed (LVT tree, first pass), and the hold cells put in
# for them then missed setup at SS by up to 166 ps.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
log_figures cts
ports_without_buffer
report_clock_skew > $results/cts_skew.txt
report_clock_latency > $results/cts_latency.txt
report_checks -path_delay max -group_path_count 5 > $results/cts_paths.txt
report_checks -path_delay min -group_path_count 5 > $results/cts_hold_paths.txt
write_worst_paths $results/cts_worst.txt
save_stage cts

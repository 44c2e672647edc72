# Clock tree, then setup and hold repair on the propagated clocks

source [file join [file dirname [info script]] common.tcl]

open_stage placed
stage_hook cts

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew {*}$clock_tree_options

# The port budgets count from the tree's mean arrival, so the constraints are read again.
read_timing 1
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
log_figures cts
report_clock_skew > $results/cts_skew.txt
report_clock_latency > $results/cts_latency.txt
report_checks -path_delay max -group_path_count 5 > $results/cts_paths.txt
report_checks -path_delay min -group_path_count 5 > $results/cts_hold_paths.txt
save_stage cts

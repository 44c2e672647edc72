# Global route with repair, detailed route and fillers of the row top, on M2 to M7

source [file join [file dirname [info script]] common.tcl]

open_stage cts
stage_hook route
stage_hook row_route

global_route -congestion_report_file $results/route_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin {*}$route_hold_repair_args
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
log_figures global_route
write_worst_paths $results/global_route_worst.txt

detailed_route -output_drc $results/route_drc.rpt
stage_hook routed

filler_placement $filler_cells
global_connect
check_placement

extract_for_timing
log_figures routed
ports_without_buffer
report_checks -path_delay max -group_path_count 20 -format end > $results/routed_endpoints.txt
report_checks -path_delay max -group_path_count 5 > $results/routed_paths.txt
report_checks -path_delay min -group_path_count 5 > $results/routed_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/routed_electrical.txt
report_clock_skew > $results/routed_skew.txt
write_worst_paths $results/routed_worst.txt
save_stage routed

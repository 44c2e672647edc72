# Trial global route of the placed row: congestion and setup slack on routed estimates

source [file join [file dirname [info script]] common.tcl]

open_stage placed

set congestion ""
stage_hook route_check

global_route -allow_congestion
estimate_parasitics -global_routing
log_figures routed $congestion
report_checks -path_delay max -group_path_count 20 -format end > $results/routed_endpoints.txt
report_checks -path_delay max -group_path_count 5 > $results/routed_paths.txt
write_worst_paths $results/routed_worst.txt

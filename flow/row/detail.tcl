# Repair and detailed placement of the row top, with reports at the slow corner and ideal clocks

source [file join [file dirname [info script]] common.tcl]

open_stage stitched
stage_hook detail

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# reports
estimate_parasitics -placement
log_figures placed
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $results/placed_endpoints.txt
report_checks -path_delay max -group_path_count 5 > $results/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/placed_electrical.txt

# worst paths by start and end point, one an endpoint, worst first
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1] {
  lappend worst [list [sta::time_sta_ui [$path slack]] \
    [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
}
set report [open $results/placed_worst.txt w]
foreach entry [lsort -real -index 0 $worst] {
  puts $report [format "%8.1f  %-50s %s" {*}$entry]
}
close $report
save_stage placed

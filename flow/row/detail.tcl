# Repair and detailed placement of the row top, on placement estimates and then on global
# routes, with reports at the slow corner and ideal clocks

source [file join [file dirname [info script]] common.tcl]

open_stage stitched
stage_hook detail
stage_hook row_detail

# Timing-driven global placement leaves some 30,000 buffers, 5,000 of them back to back. All
# but those at the ports go before repair, which buffers the long wires anew.
set placed_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set at_port 0
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]]} {
      set at_port 1
    }
  }
  if {!$at_port} {
    lappend placed_buffers [$inst getName]
  }
}
if {[llength $placed_buffers]} {
  remove_buffers [get_cells $placed_buffers]
}
puts "buffers of global placement: [llength $placed_buffers] removed"

# Once the chains are stitched, scan flops may take the stronger sizes of their twin, whose
# weak output is most of the launch of a long wire.
unset_dont_use [get_lib_cells $scan_sizes]

# repair on placement estimates
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement

# repair on global routes
# Global routes give the long wires the layers and detours that the placement estimate only
# averages, so setup is repaired again on their parasitics.
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
check_placement

# reports
estimate_parasitics -placement
log_figures placed
ports_without_buffer
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $results/placed_endpoints.txt
report_checks -path_delay max -group_path_count 5 > $results/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/placed_electrical.txt
write_worst_paths $results/placed_worst.txt
save_stage placed

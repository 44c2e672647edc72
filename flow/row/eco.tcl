# ECO on the routed row top: the setup, hold and limit misses that sign-off still finds after
# the route stage are repaired on extracted wires, the changed nets routed again, and the
# fillers laid anew. The routed database stays as it is; this stage saves the final one.

source [file join [file dirname [info script]] common.tcl]

# the layout's constraints with the ECO's hold margins
set sdc [file join [file dirname $sdc] ${top}_eco.sdc]

open_stage routed
stage_hook row_eco

# The repairs need the fillers' room.
remove_fillers

# Repair can take out a port's buffer: each such port gets one again at its pin, and the
# nets whose pins changed are routed again. This runs before the repair rounds, so that they
# time the new buffers' paths, and after them for any buffer that they take out.
proc mend_port_buffers {tag} {
  global results
  set missing [ports_without_buffer]
  if {![llength $missing]} {
    return
  }
  global_route -start_incremental
  set touched [restore_port_buffers $missing $tag]
  detailed_placement
  global_connect
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/eco_drc_ports_$tag.rpt
}

mend_port_buffers before

# repair rounds on extracted wires, each routed again, and mending of the router's markers
stage_hook eco

mend_port_buffers after

# the last ends that sign-off found short, by name
source [file join [file dirname [info script]] eco_fixes.tcl]
apply_eco_fixes

filler_placement $filler_cells
global_connect
check_placement

extract_for_timing
log_figures eco
ports_without_buffer
report_checks -path_delay max -group_path_count 20 -format end > $results/eco_endpoints.txt
report_checks -path_delay max -group_path_count 5 > $results/eco_paths.txt
report_checks -path_delay min -group_path_count 5 > $results/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_electrical.txt
report_clock_skew > $results/eco_skew.txt
write_worst_paths $results/eco_worst.txt
save_stage final

# laypnr: the row's route stage up to its hold repair, then each of VARIANTS (a Tcl list of
# option lists for repair_timing -hold) tried and taken back with begin_trial and end_trial
# -undo; prints the hold cells, their area, and the worst hold and setup slack after each,
# with the detailed placement and incremental global route that the stage runs after repair.
# Run as the row's route stage (TOP, RESULTS, SDC, VIEWS), with VARIANTS set.

source flow/row/common.tcl

open_stage cts
stage_hook route
stage_hook row_route
global_route
estimate_parasitics -global_routing
repair_design
repair_timing -setup

proc hold_cells {} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr count
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / 1e6}]
    }
  }
  list $count [format %.1f $area]
}

foreach variant $::env(VARIANTS) {
  begin_trial
  repair_timing -hold {*}$variant
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  lassign [hold_cells] count area
  puts "trial {$variant}: $count hold cells, $area um2, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, setup TNS [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
  end_trial -undo
}

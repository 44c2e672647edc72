# laypnr: repair of the counter freeze ECO's cells on extracted wires (everything else holds
# its dont-touch mark), routing again after each round, then mending of leftover markers
set_signoff_aim -off
set_signoff_parts -noise_cures 0 -block_copies 0
# laypnr: no cell moves in repair, which shift held start cells
repair_routed_timing -rounds 2 -setup_margin 5 -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] -repair_args {-skip_cell_moves}

# laypnr: finish_route mends markers and returns the count left. Ripping up the nets that the
# markers name and routing them again made the west end worse (3,961 to 7,359); a further call
# of the router goes on from the wires as they are, up to ECO_ROUTE_CALLS times (default 2)
# while markers stay and their count falls.
set calls [expr {[info exists ::env(ECO_ROUTE_CALLS)] ? $::env(ECO_ROUTE_CALLS) : 2}]
set left [finish_route]
puts "markers after finish_route: $left"
for {set call 1} {$call <= $calls && $left > 0} {incr call} {
  detailed_route {*}$::eco_route_args -output_drc $::eco_dir/eco_route_drc_more$call.rpt
  set now [finish_route]
  puts "markers after router call $call and finish_route: $now"
  if {$now >= $left} {
    set left $now
    break
  }
  set left $now
}

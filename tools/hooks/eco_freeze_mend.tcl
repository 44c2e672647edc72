# laypnr: the counter freeze ECO's mend stage on the routed database. Each try of a mend is a
# trial that is kept only if the markers fall (begin_trial, end_trial), the router's count
# comes from its check alone (detailed_route -check_only), a try routes with its own seed and
# ends with finish_route, and slew or capacitance misses get one routed repair round on the
# ECO's cells and the nets freed for it.
set_signoff_aim -off
set_signoff_parts -noise_cures 0 -block_copies 0
set ::eco_mend_route_args {-spread_off_track -droute_time_limit 900}

proc ::eco_check_markers {report} {
  detailed_route -check_only -output_drc $report
}

proc ::eco_trial_begin {} {
  begin_trial
}

proc ::eco_trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

proc ::eco_route_try {report seed} {
  detailed_route {*}$::eco_mend_route_args -or_seed $seed -output_drc $report
  return [finish_route]
}

# laypnr: one round of repair on extracted wires for limits (and setup, should the round lose
# any), no hold repair, no cell moves; the round is undone if it does worse
proc ::eco_repair_limits {} {
  repair_routed_timing -rounds 1 -skip_hold -setup_margin 5 \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] -repair_args {-skip_cell_moves}
  return [finish_route]
}

# laypnr: nets routed on the upper signal layers, where wires have less resistance
proc ::eco_route_layers {names} {
  set_net_routing -layers M4-M7 [get_nets $names]
}

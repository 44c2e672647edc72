# laypnr: repair of the counter freeze ECO's cells on extracted wires (everything else holds
# its dont-touch mark), routing again after each round, then mending of leftover markers
set_signoff_aim -off
set_signoff_parts -noise_cures 0 -block_copies 0
# laypnr: no cell moves in repair, which shift held start cells
repair_routed_timing -rounds 2 -setup_margin 5 -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] -repair_args {-skip_cell_moves}

# laypnr: finish_route mends markers and returns the count left. Ripping up the nets that the
# markers name and routing them again made the west end worse (3,961 to 7,359), so it runs once.
set left [finish_route]
puts "markers after finish_route: $left"

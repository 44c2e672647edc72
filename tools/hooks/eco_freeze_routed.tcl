# laypnr: repair of the counter freeze ECO's cells on extracted wires (everything else holds
# its dont-touch mark), routing again after each round, then mending of leftover markers
set_signoff_aim -off
set_signoff_parts -noise_cures 0 -block_copies 0
repair_routed_timing -rounds 2 -setup_margin 5 -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]

proc ::eco_marker_nets {} {
  set nets {}
  foreach category [[ord::get_db_block] getMarkerCategories] {
    foreach marker [$category getAllMarkers] {
      foreach source [$marker getSources] {
        if {[string match *dbNet $source] && [lsearch -exact $nets $source] < 0} {
          lappend nets $source
        }
      }
    }
  }
  return $nets
}
# laypnr: finish_route mends markers and returns the count left; where some stay, their nets
# lose their wires and are routed again, twice at most.
for {set round 1} {$round <= 3} {incr round} {
  set left [finish_route]
  puts "markers after finish_route, round $round: $left"
  if {$left == 0 || $round == 3} break
  set nets [::eco_marker_nets]
  if {![llength $nets]} break
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[catch {detailed_route -output_drc $::eco_dir/eco_route_drc_mend$round.rpt} message]} {
    puts "detailed route of the marked nets stopped: $message"
    break
  }
}

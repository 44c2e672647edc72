# laypnr: repair on extracted wires with wider margins than the route stage's (the row's
# settings), since sign-off read the last ends short; each round is routed again. Three rounds
# bound the stage's time on the crowded row, where each incremental route takes minutes.
repair_routed_timing -rounds 3 -setup_margin 15 -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]

# Nets that the router's markers name, from the database's marker categories
proc ::eco_marker_nets {} {
  set nets {}
  foreach category [[ord::get_db_block] getMarkerCategories] {
    foreach marker [$category getAllMarkers] {
      foreach source [$marker getSources] {
        # a marker can outlive a net that repair removed
        if {![string match *dbNet $source] || [catch {$source getName}]} {
          continue
        }
        if {[lsearch -exact $nets $source] < 0} {
          lappend nets $source
        }
      }
    }
  }
  return $nets
}

# laypnr: finish_route mends markers and returns the count left; where some stay, their
# nets lose their wires and are routed again, twice at most.
for {set round 1} {$round <= 3} {incr round} {
  set left [finish_route]
  puts "markers after finish_route, round $round: $left"
  if {$left == 0 || $round == 3} break
  set nets [::eco_marker_nets]
  puts "nets named by the markers: [lmap net $nets {$net getName}]"
  if {![llength $nets]} break
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[catch {detailed_route -output_drc $::results/eco_drc_mend$round.rpt} message]} {
    puts "detailed route of the marked nets stopped: $message"
    break
  }
}

# laypnr: repair on extracted wires, routing again after each round, then mend leftover markers
# A level's own hook may give setup repair's options in ::routed_repair_args.
set routed_extract [list -ext_model_file $::platform_dir/rcx_patterns.rules]
if {[info exists ::routed_repair_args]} {
  repair_routed_timing -rounds 6 -setup_margin 5 -hold_margin $::hold_margin -extract_args $routed_extract -repair_args $::routed_repair_args
} else {
  repair_routed_timing -rounds 6 -setup_margin 5 -hold_margin $::hold_margin -extract_args $routed_extract
}

# Nets that the router's markers name, from the database's marker categories
proc ::marker_nets {} {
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

# laypnr: finish_route mends markers and returns the count left. Where some stay, their nets
# lose their wires and are routed again, twice at most.
for {set round 1} {$round <= 3} {incr round} {
  set left [finish_route]
  puts "markers after finish_route, round $round: $left"
  if {$left == 0 || $round == 3} break
  set nets [::marker_nets]
  puts "nets named by the markers: [lmap net $nets {$net getName}]"
  if {![llength $nets]} break
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[catch {detailed_route -output_drc $::results/route_drc_mend$round.rpt} message]} {
    puts "detailed route of the marked nets stopped: $message"
    break
  }
}

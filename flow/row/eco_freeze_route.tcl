# Counter freeze ECO, second stage: detailed routing of the changed nets on the database that
# the edit left at global route, and repair of the ECO's cells on extracted wires with every
# other cell and net still held. The third stage (eco_freeze_mend.tcl) mends what the router
# left and writes the ECO row's final database.

source [file join [file dirname [info script]] common.tcl]

set eco_dir $::env(ECO_DIR)
read_kit
read_db $eco_dir/eco_global.odb
read_timing 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
# the router's own settings for the ECO (::eco_route_args)
stage_hook eco_freeze_route

# The router can stop on a pin without an access point (DRT-1231) on nets that the edit did not
# touch; those nets lose their wires too and the route runs again, twice at most. The hook's
# arguments give the router a time limit, since without one it rested once its count fell
# slowly (5,090 violations left after 7 rounds in the west end), and off-track wires.
proc route_changed {tag} {
  global eco_dir
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route {*}$::eco_route_args -output_drc $eco_dir/eco_route_drc_$tag$attempt.rpt} message]} {
      return
    }
    puts "eco route: detailed route stopped: $message"
    if {$attempt == 3 || ![regexp {DRT-1231} $message]} {
      error "eco route: detailed route failed: $message"
    }
    set names [regexp -all -inline {net [^ ]+} $message]
    global_route -start_incremental
    foreach {word name} [join $names] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
}
# The new cones stand where the dead ones stood, east of the west end's fence, among released
# wires that were routed tight: the changed nets alone, routed among the released wires, left
# 13,250 violations, and a global route made anew for all nets sent the router over every net
# of the row top (22,296 left). So the nets near the change are routed again with it: every
# signal net with a pin in the area loses its detailed wires and keeps its
# global route, the changed nets get theirs, and wires may leave the tracks where that makes
# room. Clock nets (signal type CLOCK) and nets elsewhere keep their wires. With 40 um, 3,187
# violations stayed, nearly all within 15 um of tile 0's north-west corner, where the nets to
# the tile's north pins and along the north strip pass; so the area reaches past tile 0's east
# edge, 110 um east of the fence.
# ECO_REROUTE_UM sets the reach east of the fence; below 0, only the changed nets are routed.
# That reach holds in the north strip (cells at or above ECO_REROUTE_NORTH_Y, default 140 um),
# where the new cones and the corner are; below it the reach is ECO_REROUTE_LOW_UM (default 40),
# which takes the channel west of tile 0 and the 292 new cells at tile 0's south-west corner.
# The south strip's nets within 110 um (5,831 of the 9,632) had been rerouted for nothing, and
# sign-off counted 15,604 nets rerouted against the goal of 15,000 at most; rerouted long held
# nets also came back longer, and some then broke the slew limit.
# ECO_REROUTE_WINDOW {x1 y1 x2 y2} in um adds the nets whose wires' box meets that window.
set reroute_um [expr {[info exists ::env(ECO_REROUTE_UM)] ? $::env(ECO_REROUTE_UM) : 110}]
set reroute_low_um [expr {[info exists ::env(ECO_REROUTE_LOW_UM)] ? $::env(ECO_REROUTE_LOW_UM) : 40}]
set reroute_north_y [expr {[info exists ::env(ECO_REROUTE_NORTH_Y)] ? $::env(ECO_REROUTE_NORTH_Y) : 140}]
set reroute_window [expr {[info exists ::env(ECO_REROUTE_WINDOW)] ? $::env(ECO_REROUTE_WINDOW) : {}}]
# Those nets are also routed globally anew (ECO_REGLOBAL, default 1): with the released global
# routes kept, 1,681 violations stayed at tile 0's north-west corner; routed anew, 585.
set reglobal [expr {[info exists ::env(ECO_REGLOBAL)] ? $::env(ECO_REGLOBAL) : 1}]
set region [$block findRegion west_end]
set box [lindex [$region getBoundaries] 0]
set dbu [$block getDbUnitsPerMicron]
set x_high [expr {[$box xMax] + $reroute_um * $dbu}]
set x_low [expr {[$box xMax] + $reroute_low_um * $dbu}]
set y_north [expr {round($reroute_north_y * $dbu)}]
# The corner where tile 0's north edge meets the feed column, where the detailed router found
# more nets than tracks in every trial, gets half of its global routing capacity on every
# signal layer, so that global routes pass it only where their pins need it (114 markers after
# the first route, from 585). ECO_CORNER_ADJUST {x1 y1 x2 y2 share} sets another window, and
# an empty value none.
set corner_adjust [expr {[info exists ::env(ECO_CORNER_ADJUST)] ? $::env(ECO_CORNER_ADJUST) : {26 151.5 34 157 0.5}}]
if {[llength $corner_adjust] == 5} {
  lassign $corner_adjust ax1 ay1 ax2 ay2 share
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_region_adjustment [list $ax1 $ay1 $ax2 $ay2] -layer $layer -adjustment $share
  }
  puts "eco route: global routing capacity cut by $share in {$ax1 $ay1 $ax2 $ay2}"
}
global_route -start_incremental
set opened 0
foreach net [expr {$reroute_um < 0 ? {} : [$block getNets]}] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set inside 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $x_low || ($x < $x_high && $y >= $y_north)} {
      set inside 1
      break
    }
  }
  if {$inside} {
    odb::dbWire_destroy [$net getWire]
    incr opened
    # with ECO_REGLOBAL, the net's pin is taken off and put back, so that the session routes it
    # globally anew among the changed nets rather than keeping its global route
    if {$reglobal} {
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne ""} {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        set net_held [$net isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held
        $net setDoNotTouch $net_held
      }
    }
  }
}
set through 0
if {[llength $reroute_window] == 4} {
  lassign [lmap value $reroute_window {expr {round($value * $dbu)}}] wx1 wy1 wx2 wy2
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set rect [[$net getWire] getBBox]
    if {[$rect xMax] >= $wx1 && [$rect xMin] <= $wx2 && [$rect yMax] >= $wy1 && [$rect yMin] <= $wy2} {
      odb::dbWire_destroy [$net getWire]
      incr through
    }
  }
}
global_route -end_incremental -allow_congestion
puts "eco route: west-end nets whose wires are routed again: $opened, and $through more whose wires meet the window {$reroute_window}"

route_changed first

# Nets whose rerouted wires or new loads now break a slew or capacitance limit lose their
# dont-touch mark (their cells keep theirs), so that the routed repair may buffer them.
extract_for_timing
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
set freed 0
foreach line [split $violations \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    continue
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    continue
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 0
    incr freed
  }
}
puts "eco route: held nets over a slew or capacitance limit after the route, freed for repair: $freed"

# repair on extracted wires, only the ECO's cells being free (the held start cells locked in
# place too, since repair moved held cells otherwise), and mending of the markers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
stage_hook eco_freeze_routed
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the routed, repaired database, held marks and all, for the mend stage
write_db $eco_dir/eco_routed.odb

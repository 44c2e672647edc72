# Counter freeze ECO, third stage: on the routed, repaired database, pins over a slew or
# capacitance limit get a repair round on the nets they sit on (whose routing also mends
# markers), kept only if fewer pins are over and the markers did not grow; markers that are
# left get router tries, each kept only if the markers fall; then fillers, and the ECO row's
# final database and DEF.

source [file join [file dirname [info script]] common.tcl]

set eco_dir $::env(ECO_DIR)
read_kit
read_db $eco_dir/eco_routed.odb
read_timing 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the tool's settings and steps for the mend (::eco_check_markers, ::eco_route_try and others)
stage_hook eco_freeze_mend

# ECO_MEND_TRIES: tries of routing the markers' nets again, in all (default 6); ECO_MEND_REACH:
# the nets with a pin this near a marker (um) are routed again with the nets it names (0.3)
set tries [expr {[info exists ::env(ECO_MEND_TRIES)] ? $::env(ECO_MEND_TRIES) : 4}]
set reach [expr {[info exists ::env(ECO_MEND_REACH)] ? $::env(ECO_MEND_REACH) : 0.3}]
# ECO_MEND_RIP: 1 takes the wires of those nets away before each try; 0 (the default) has each
# try route on from the wires as they are, with a seed of its own. On the rebuilt ECO row (23
# markers) tries that took away the wires of the markers' 50 or 94 nets left 40 to 84.
set mend_rip [expr {[info exists ::env(ECO_MEND_RIP)] ? $::env(ECO_MEND_RIP) : 0}]
# ECO_MEND_REGLOBAL: 1 routes those nets globally anew too; 0 keeps their global routes
set mend_reglobal [expr {[info exists ::env(ECO_MEND_REGLOBAL)] ? $::env(ECO_MEND_REGLOBAL) : 1}]

# The markers of a router's report: type, layer, box in um, and the nets it names
proc read_markers {report} {
  set markers {}
  set file [open $report]
  set type ""
  set nets {}
  foreach line [split [read $file] \n] {
    if {[regexp {violation type:\s*(\S+)} $line -> type]} {
      set nets {}
    } elseif {[regexp {srcs:(.*)$} $line -> sources]} {
      set nets [lmap word [regexp -all -inline {net:\S+} $sources] {string range $word 4 end}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $layer $x1 $y1 $x2 $y2 $nets]
    }
  }
  close $file
  return $markers
}

proc count_markers {tag} {
  set report $::eco_dir/eco_mend_$tag.rpt
  ::eco_check_markers $report
  if {![file exists $report]} {
    error "eco mend: the router's check wrote no report $report"
  }
  set count [llength [read_markers $report]]
  puts "eco mend: markers ($tag): $count"
  return [list $count $report]
}

# the signal and clock nets that the markers name, those with a pin of a cell near them, and
# with ECO_MEND_PASSING (default 1) the signal nets whose wires pass near them
set mend_passing [expr {[info exists ::env(ECO_MEND_PASSING)] ? $::env(ECO_MEND_PASSING) : 1}]
proc marker_nets {markers} {
  global block dbu reach mend_passing
  set found {}
  set boxes {}
  foreach marker $markers {
    lassign $marker type layer x1 y1 x2 y2 names
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set found $name $net
      }
    }
    set bx1 [expr {round(($x1 - $reach) * $dbu)}]
    set by1 [expr {round(($y1 - $reach) * $dbu)}]
    set bx2 [expr {round(($x2 + $reach) * $dbu)}]
    set by2 [expr {round(($y2 + $reach) * $dbu)}]
    lappend boxes [list $bx1 $by1 $bx2 $by2]
    foreach inst [$block getInsts] {
      set b [$inst getBBox]
      if {[$b xMax] < $bx1 || [$b xMin] > $bx2 || [$b yMax] < $by1 || [$b yMin] > $by2} {
        continue
      }
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set found [$net getName] $net
        }
      }
    }
  }
  if {$mend_passing} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [dict exists $found [$net getName]]} {
        continue
      }
      set wire [$net getWire]
      set b [$wire getBBox]
      set near {}
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {[$b xMax] >= $bx1 && [$b xMin] <= $bx2 && [$b yMax] >= $by1 && [$b yMin] <= $by2} {
          lappend near $box
        }
      }
      if {[llength $near] == 0} {
        continue
      }
      $shapes begin $wire
      set passes 0
      while {!$passes && [$shapes next $shape]} {
        foreach box $near {
          lassign $box bx1 by1 bx2 by2
          if {[$shape xMax] >= $bx1 && [$shape xMin] <= $bx2 && [$shape yMax] >= $by1 && [$shape yMin] <= $by2} {
            set passes 1
            break
          }
        }
      }
      if {$passes} {
        dict set found [$net getName] $net
      }
    }
  }
  return [dict values $found]
}

# the nets lose their detailed wires and are routed globally anew (the pin taken off and put
# back, as in the route stage)
proc open_nets {nets} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$::mend_reglobal && $iterm ne ""} {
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
  global_route -end_incremental -allow_congestion
}

# the route stage's global capacity cut at tile 0's north-west corner holds here too
set corner_adjust [expr {[info exists ::env(ECO_CORNER_ADJUST)] ? $::env(ECO_CORNER_ADJUST) : {26 151.5 34 157 0.5}}]
if {[llength $corner_adjust] == 5} {
  lassign $corner_adjust ax1 ay1 ax2 ay2 share
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_region_adjustment [list $ax1 $ay1 $ax2 $ay2] -layer $layer -adjustment $share
  }
}
# ECO_MEND_ADJUST {x1 y1 x2 y2 share ...}: further windows of reduced global capacity for the
# nets that the mend routes again (none by default)
set mend_adjust [expr {[info exists ::env(ECO_MEND_ADJUST)] ? $::env(ECO_MEND_ADJUST) : {}}]
foreach {ax1 ay1 ax2 ay2 share} $mend_adjust {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_region_adjustment [list $ax1 $ay1 $ax2 $ay2] -layer $layer -adjustment $share
  }
  puts "eco mend: global routing capacity cut by $share in {$ax1 $ay1 $ax2 $ay2}"
}

proc mend_markers {first_try} {
  global tries
  lassign [count_markers start$first_try] best report
  set try $first_try
  while {$best > 0 && $try < $tries} {
    incr try
    set nets [expr {$::mend_rip ? [marker_nets [read_markers $report]] : {}}]
    ::eco_trial_begin
    if {[llength $nets] > 0} {
      open_nets $nets
    }
    ::eco_route_try $::eco_dir/eco_mend_route$try.rpt $try
    lassign [count_markers try$try] now now_report
    if {$now < $best} {
      ::eco_trial_end 1
      puts "eco mend: try $try routed [llength $nets] nets again: $best to $now markers, kept"
      set best $now
      set report $now_report
    } else {
      ::eco_trial_end 0
      puts "eco mend: try $try routed [llength $nets] nets again: $best to $now markers, taken back"
    }
  }
  return [list $best $try]
}

# pins over a slew or capacitance limit, on extracted wires
proc limit_pins {} {
  extract_for_timing
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

lassign [count_markers start] markers report
set used 0

# Slew and capacitance: the held nets of the pins over a limit are freed, so that repair may
# buffer them (the held start cells stay locked in place and keep their size), and the round
# is kept only if fewer pins are over and the markers did not grow.
set pins [limit_pins]
puts "eco mend: pins over a slew or capacitance limit: [llength $pins] [lrange $pins 0 19]"
if {[llength $pins] > 0} {
  set freed 0
  foreach pin $pins {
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
  puts "eco mend: held nets freed for the repair round: $freed"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  ::eco_trial_begin
  ::eco_repair_limits
  set after [limit_pins]
  lassign [count_markers repair] repaired_markers report
  if {[llength $after] < [llength $pins] && $repaired_markers <= $markers} {
    ::eco_trial_end 1
    puts "eco mend: repair round kept: pins over a limit [llength $pins] to [llength $after], markers $markers to $repaired_markers"
    set markers $repaired_markers
  } else {
    ::eco_trial_end 0
    puts "eco mend: repair round taken back: pins over a limit [llength $pins] to [llength $after], markers $markers to $repaired_markers"
  }
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
# New flops whose leaf driver stands farther than ECO_MEND_LEAF_UM (default 20 um) move to the
# leaf of the same clock whose driver is nearest: the edit hung each new flop on the leaf nearest
# its first place, and u_regfile.write_ctrl, placed 97 um south of its leaf's driver, broke the
# clock slew limit at TT (64 ps against 60) in sign-off. The leaves stay as built; only the new
# flop's clock pin changes net, and both clock nets are routed again. This comes after the
# repair round: ahead of it, the round's routing left two markers more and the round was undone.
set leaf_um [expr {[info exists ::env(ECO_MEND_LEAF_UM)] ? $::env(ECO_MEND_LEAF_UM) : 20}]
set file [open $eco_dir/cones.json]
set cones [read $file]
close $file
if {![regexp {"added":\s*\[(.*?)\]\s*,\s*"removed"} $cones -> added_list]} {
  error "eco mend: no list of added registers in $eco_dir/cones.json"
}
set new_flops [lmap {whole name} [regexp -all -inline {"register:([^"]+)"} $added_list] {set name}]
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match "clknet_leaf_*" [$net getName]]} {
    set driver [leaf_driver $net]
    if {$driver ne "NULL"} {
      lappend leaves [list $net $driver]
    }
  }
}
set moved_flops {}
global_route -start_incremental
foreach name $new_flops {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    error "eco mend: the new flop $name is not in the database"
  }
  set clock_pin [$flop findITerm CLK]
  set net [$clock_pin getNet]
  set driver [leaf_driver $net]
  lassign [$flop getLocation] fx fy
  lassign [$driver getLocation] dx dy
  set distance [expr {hypot($fx - $dx, $fy - $dy) / $dbu}]
  if {$distance <= $leaf_um} {
    continue
  }
  # leaves of the same clock end in the same suffix as the flop's own leaf
  regexp {^clknet_leaf_[0-9]+(.*)$} [$net getName] -> suffix
  set best ""
  set best_distance $distance
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_driver_inst
    if {![string match "*$suffix" [$leaf_net getName]] || $leaf_net eq $net} {
      continue
    }
    lassign [$leaf_driver_inst getLocation] lx ly
    set d [expr {hypot($fx - $lx, $fy - $ly) / $dbu}]
    if {$d < $best_distance} {
      set best $leaf_net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    continue
  }
  foreach object [list $net $best] {
    $object setDoNotTouch 0
  }
  $clock_pin disconnect
  $clock_pin connect $best
  lappend moved_flops $name
  puts "eco mend: new flop $name moved from [$net getName] ([format %.1f $distance] um to its driver) to [$best getName] ([format %.1f $best_distance] um)"
}
global_route -end_incremental -allow_congestion
if {[llength $moved_flops] > 0} {
  ::eco_route_try $eco_dir/eco_mend_leaves.rpt 0
  lassign [count_markers leaves] markers report
}


# then router tries from the wires as they stand, while markers are left
if {$markers > 0} {
  lassign [mend_markers 0] markers used
}

# The slew limit of the kit's cells is 320 ps. Sign-off's extraction read slews up to 2.5%
# above the flow's (0.328 ns at a pin that the flow read at 0.313, 0.320 at one read at 0.315).
# The drivers of the nets of pins whose slew the flow reads within the limit but over
# ECO_MEND_SLEW_LIMIT (ps, default 310; 0 for none) take the SLVT flavour of their own cell:
# the same footprint and pins, so no cell moves and no wire changes, only the drive. The round
# is kept only if fewer pins are over that limit, setup does not lose over 2 ps and hold stays
# met. Tried before: a tighter limit for the repair round buffered 27 nets, setup fell from -11
# to -76 ps and the round was undone; buffers halfway along the four nets were legalized up to
# 32 um away and left 19 markers; routing the four nets again on M4 to M7 left them open at
# their pins (found by the hand-off's extraction, RCX-0570, where the router's check counted 0).
set slew_limit [expr {[info exists ::env(ECO_MEND_SLEW_LIMIT)] ? $::env(ECO_MEND_SLEW_LIMIT) : 310}]

proc worst_slack {kind} {
  sta::redirect_string_begin
  report_worst_slack -$kind -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {worst slack(?:\s+(?:max|min))?\s+(-?[0-9.]+)} $text -> slack]} {
    error "eco mend: no worst slack in '$text'"
  }
  return $slack
}

if {$slew_limit > 0 && $markers == 0} {
  set_max_transition $slew_limit [current_design]
  set near [limit_pins]
  # the libraries' limits again for what follows
  set_max_transition 10000 [current_design]
  set drivers {}
  foreach pin $near {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} {
      continue
    }
    set dbnet [$block findNet [get_full_name $net]]
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  set swaps {}
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} target]} {
      continue
    }
    set target_master [[ord::get_db] findMaster $target]
    if {$target_master ne "NULL"} {
      lappend swaps [list $inst $target_master $master]
    }
  }
  puts "eco mend: pins over $slew_limit ps: [llength $near]; drivers to SLVT: [llength $swaps]"
  if {[llength $swaps] > 0} {
    set setup_before [worst_slack max]
    set hold_before [worst_slack min]
    ::eco_trial_begin
    foreach swap $swaps {
      lassign $swap inst target_master master
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $target_master
      $inst setDoNotTouch $held
      puts "eco mend: [$inst getName] $master to [$target_master getName]"
    }
    set after_near [llength [limit_pins]]
    set setup_after [worst_slack max]
    set hold_after [worst_slack min]
    set_max_transition $slew_limit [current_design]
    set after_margin [llength [limit_pins]]
    set_max_transition 10000 [current_design]
    if {$after_near == 0 && $after_margin < [llength $near] && $setup_after >= $setup_before - 2 && $hold_after >= 0} {
      ::eco_trial_end 1
      puts "eco mend: SLVT drivers kept: pins over $slew_limit ps [llength $near] to $after_margin, setup $setup_before to $setup_after, hold $hold_before to $hold_after"
    } else {
      ::eco_trial_end 0
      puts "eco mend: SLVT drivers taken back: pins over a limit $after_near, over $slew_limit ps $after_margin, setup $setup_before to $setup_after, hold $hold_before to $hold_after"
    }
  }
}
puts "eco mend: markers left: $markers; pins over a limit: [llength [limit_pins]]"

# the edit's placement blockage goes before the fillers
if {[file exists $eco_dir/keep_out.txt]} {
  set file [open $eco_dir/keep_out.txt]
  set keep_out [string trim [read $file]]
  close $file
  if {[llength $keep_out] == 4} {
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {[list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] eq $keep_out} {
        odb::dbBlockage_destroy $blockage
        puts "eco mend: placement blockage {$keep_out} taken away"
      }
    }
  }
}
filler_placement $filler_cells
global_connect
check_placement

# The ECO's holds are lifted; the released database's own marks stay.
set kept {}
set file [open $eco_dir/released_dont_touch.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set kept $line 1
  }
}
close $file
set lifted 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![dict exists $kept [list cell [$inst getName]]]} {
    $inst setDoNotTouch 0
    incr lifted
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![dict exists $kept [list net [$net getName]]]} {
    $net setDoNotTouch 0
    incr lifted
  }
}
puts "eco mend: dont-touch marks lifted: $lifted, kept: [dict size $kept]"

extract_for_timing
log_figures eco_freeze
report_checks -path_delay max -group_path_count 20 -format end > $eco_dir/final_endpoints.txt
report_checks -path_delay max -group_path_count 5 > $eco_dir/final_paths.txt
report_checks -path_delay min -group_path_count 5 > $eco_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/final_electrical.txt
report_clock_skew > $eco_dir/final_skew.txt
write_worst_paths $eco_dir/final_worst.txt
write_db $eco_dir/final.odb
write_def $eco_dir/final.def

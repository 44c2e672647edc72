# Counter freeze ECO on the released row: the changed register cones of the patched netlist
# replace the released ones, the new flops join the scan chains and the clock tree's leaves,
# and only the new cells are placed. This stage ends at global route, where the ECO is judged.

source [file join [file dirname [info script]] common.tcl]

set eco_dir $::env(ECO_DIR)
source $eco_dir/edit.tcl

open_stage final
set block [ord::get_db_block]
set report [open $eco_dir/eco_edit.txt w]
proc note {text} {
  global report
  puts "eco: $text"
  puts $report $text
}

remove_fillers
global_route -start_incremental

# registers by their names without the synthesis suffix
proc plain_name {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} plain
  return $plain
}
set start_cells {}
foreach inst [$block getInsts] {
  set register([plain_name [$inst getName]]) $inst
  dict set start_cells [$inst getName] 1
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc only_buffer {net direction} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq $direction} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] == 1 && [string match "BUF*" [[[lindex $cells 0] getMaster] getName]]} {
    return [lindex $cells 0]
  }
  return ""
}

# Where a cone meets the released design
proc leaf_net {leaf} {
  global block register
  lassign [split $leaf :] kind name
  switch $kind {
    register -
    released {
      set pin [file tail $name]
      set plain [string range $name 0 end-[expr {[string length $pin] + 1}]]
      if {![info exists register($plain)]} {
        error "eco: no $kind cell $plain in the released row"
      }
      return [pin_net $register($plain) $pin]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set buffer [only_buffer $net INPUT]
      if {$buffer ne ""} {
        return [pin_net $buffer Y]
      }
      return $net
    }
    output {
      set net [[$block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
          return [pin_net [$iterm getInst] A]
        }
      }
      return $net
    }
    block {
      set inst [$block findInst [file dirname $name]]
      return [pin_net $inst [file tail $name]]
    }
    tie {
      set master [[ord::get_db] findMaster [expr {$name eq "TIEHI" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [odb::dbInst_create $block $master eco_[string tolower $name]_[incr ::tie_count]]
      set net [odb::dbNet_create $block [$tie getName]_net]
      [$tie findITerm [expr {$name eq "TIEHI" ? "H" : "L"}]] connect $net
      return $net
    }
  }
  error "eco: leaf $leaf not understood"
}

# nets of the edit
set nets {}
foreach {net leaf} $eco_leaves {
  dict set nets $net [leaf_net $leaf]
}
set leaf_nets {}
dict for {name net} $nets {
  dict set leaf_nets $net 1
}
proc edit_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    set net [odb::dbNet_create $block eco_net[regsub -all {[^A-Za-z0-9_]} $name _]]
    if {$net eq "NULL"} {
      error "eco: net $name cannot be created"
    }
    dict set nets $name $net
  }
  return [dict get $nets $name]
}

# new cells
set new_cells {}
set new_flops {}
set eco_names {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {[string match "SDFH*" $master_name]} {
    set inst_name [escaped $name]
    lappend new_flops $inst_name
  } else {
    set inst_name eco[regsub -all {[^A-Za-z0-9_]} $name _]
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  if {$inst eq "NULL"} {
    error "eco: cell $inst_name cannot be created"
  }
  lappend new_cells $inst
  set new_cell($name) $inst
  dict set eco_names [$inst getName] 1
  foreach {pin net} $pins {
    if {$pin eq "CLK" && [string match "SDFH*" $master_name]} {
      continue
    }
    [$inst findITerm $pin] connect [edit_net $net]
  }
}
note "new cells: [llength $new_cells], of them flops: [llength $new_flops]"

# Where each changed register's released cone stands: the cells in front of its data pins
# that feed only changed registers or each other (those that the dead sweep will remove), by
# their mean place. The released gates stand outside the fences, east of the registers.
set cone_cells {}
set changed_inst {}
foreach {name pins} $eco_endpoints {
  dict set changed_inst $register($name) 1
}
foreach {name pins} $eco_endpoints {
  set inst $register($name)
  set visited {}
  set stack {}
  foreach {pin net} $pins {
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} {
      lappend stack $old
    }
  }
  while {[llength $stack] && [dict size $visited] < 2000} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[dict exists $visited $driver] || [$master isSequential] || [$master getType] ne "CORE"} {
        continue
      }
      dict set visited $driver 1
      foreach input [$driver getITerms] {
        set other [$input getNet]
        if {[$input getIoType] eq "INPUT" && $other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
          lappend stack $other
        }
      }
    }
  }
  dict set cone_cells $name [dict keys $visited]
}
set private {}
dict for {name cells} $cone_cells {
  foreach cell $cells {
    dict set private $cell 1
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach cell [dict keys $private] {
    foreach iterm [$cell getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        dict unset private $cell
        set changed 1
        break
      }
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {$load eq $iterm || [$load getIoType] eq "OUTPUT"} {
          continue
        }
        if {![dict exists $private $other] && ![dict exists $changed_inst $other]} {
          dict unset private $cell
          set changed 1
          break
        }
      }
      if {![dict exists $private $cell]} {
        break
      }
    }
  }
}
foreach {name pins} $eco_endpoints {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach cell [dict get $cone_cells $name] {
    if {[dict exists $private $cell]} {
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    set old_centre($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  } else {
    set old_centre($name) [$register($name) getLocation]
  }
}
note "released cone cells that only the changed registers read: [dict size $private]"

# changed registers take their data from the new cones
set candidates {}
foreach {name pins} $eco_endpoints {
  set inst $register($name)
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [edit_net $net]
    if {$old_net ne "NULL"} {
      lappend candidates $old_net
    }
  }
}
note "registers with new data cones: [expr {[llength $eco_endpoints] / 2}]"


# New cells start at the mean place of the registers that they feed (their anchors): a
# counter's new cone among the counter's flops, where its dead cone was. A cell whose anchors
# are all new flops takes their places, found first.
proc signal_nets {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend result $net
    }
  }
  return $result
}
proc seed {inst anchors} {
  global register new_cell old_centre
  set sum_x 0
  set sum_y 0
  set count 0
  foreach anchor $anchors {
    if {[info exists new_cell($anchor)]} {
      set other $new_cell($anchor)
    } elseif {[info exists register($anchor)]} {
      set other $register($anchor)
    } else {
      error "eco: anchor $anchor of [$inst getName] is no register"
    }
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    # a new gate goes where its changed registers' released cones stood; a new flop beside
    # the registers that it feeds
    if {[info exists old_centre($anchor)] && ![[$inst getMaster] isSequential]} {
      lassign $old_centre($anchor) x y
    } else {
      lassign [$other getLocation] x y
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  return $count
}
# new flops, then the gates
foreach round {1 2 3} {
  foreach {name anchors} $eco_anchors {
    set inst $new_cell($name)
    if {![$inst isPlaced] && [[$inst getMaster] isSequential]} {
      seed $inst $anchors
    }
  }
}
foreach {name anchors} $eco_anchors {
  set inst $new_cell($name)
  if {![$inst isPlaced]} {
    seed $inst $anchors
  }
}
set unplaced [llength [lmap inst $new_cells { if {![$inst isPlaced]} { set inst } else continue }]]
if {$unplaced} {
  error "eco: $unplaced new cells have no placed neighbour"
}

# Each new gate then takes the place of one released cone cell that goes, from the cones of
# its own register group (a counter's 32 bits, say) where one is free, the nearest to its
# seed: the new cones fill the room that their dead cones leave, spot by spot, and no spot gets
# more cells than it had. A gate whose group has no free place takes the nearest free one.
proc register_group {name} {
  regsub {\[[0-9]+\]$} $name {} group
  return $group
}
set slots 0
foreach {name pins} $eco_endpoints {
  set group [register_group $name]
  foreach cell [dict get $cone_cells $name] {
    if {[dict exists $private $cell] && ![info exists slot_taken($cell)]} {
      set slot_taken($cell) 0
      lappend group_slots($group) $cell
      incr slots
    }
  }
}
proc nearest_free {cells x y} {
  global slot_taken
  set best ""
  set best_d ""
  foreach cell $cells {
    if {$slot_taken($cell)} {
      continue
    }
    lassign [$cell getLocation] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_d eq "" || $d < $best_d} {
      set best $cell
      set best_d $d
    }
  }
  return $best
}
set all_slots [array names slot_taken]
set moved 0
set outside 0
foreach {name anchors} $eco_anchors {
  set inst $new_cell($name)
  if {[[$inst getMaster] isSequential]} {
    continue
  }
  set votes {}
  foreach anchor $anchors {
    dict incr votes [register_group $anchor]
  }
  set group ""
  set most 0
  dict for {candidate count} $votes {
    if {$count > $most && [info exists group_slots($candidate)]} {
      set group $candidate
      set most $count
    }
  }
  lassign [$inst getLocation] x y
  set slot ""
  if {$group ne ""} {
    set slot [nearest_free $group_slots($group) $x $y]
  }
  if {$slot eq ""} {
    set slot [nearest_free $all_slots $x $y]
    incr outside
  }
  if {$slot eq ""} {
    continue
  }
  set slot_taken($slot) 1
  incr slots -1
  lassign [$slot getLocation] px py
  $inst setLocation $px $py
  incr moved
}
note "new gates seeded on places of released cone cells: $moved, $outside of them outside their register group's cones (places left: $slots)"



# A released net that fans out through buffers is taken at the buffer nearest the new cell,
# as the released cones took it, not at its root: a cone's far leaves (the link flit counts,
# the APB front end) then come over the released layout's repeaters.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc buffer_tree {root} {
  global eco_names
  set tree [list $root]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [dict exists $eco_names [$inst getName]]} {
        continue
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [pin_net $inst Y]
        if {$output ne "NULL" && [$output getSigType] ni {CLOCK POWER GROUND}} {
          lappend tree $output
        }
      }
    }
  }
  return $tree
}
set retargeted 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || ![dict exists $leaf_nets $net]} {
      continue
    }
    if {![info exists tree_of($net)]} {
      set tree_of($net) [buffer_tree $net]
    }
    if {[llength $tree_of($net)] < 2} {
      continue
    }
    set best $net
    set best_distance ""
    foreach candidate $tree_of($net) {
      set driver [net_driver $candidate]
      if {$driver eq "" || ![$driver isPlaced]} {
        continue
      }
      lassign [$driver getLocation] dx dy
      set d [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $candidate
        set best_distance $d
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retargeted
    }
  }
}
note "new cell inputs taken at a released buffer nearer than the net's root: $retargeted"

# Dead gates: starting from the nets that the registers left, each gate that drives nothing
# any more goes, and the nets in front of it are looked at next.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return 1
    }
  }
  return 0
}
set removed 0
set removed_names {}
set gone {}
while {[llength $candidates]} {
  set net [lindex $candidates end]
  set candidates [lrange $candidates 0 end-1]
  if {[dict exists $gone $net] || [has_load $net]} {
    continue
  }
  set inst [driver_of $net]
  if {$inst eq ""} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict set gone $net 1
      odb::dbNet_destroy $net
    }
    continue
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || [dict exists $eco_names [$inst getName]]} {
    continue
  }
  set dead 1
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {[has_load $other]} {
        set dead 0
      }
    } else {
      lappend inputs $other
    }
  }
  if {!$dead} {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
  incr removed
  foreach other $outputs {
    if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
      dict set gone $other 1
      odb::dbNet_destroy $other
    }
  }
  lappend candidates {*}$inputs
}
note "dead cells removed: $removed"

# Fences: the released gates belong to no fence, and stand outside them, and so do the new
# ones; a new flop joins the fence of the registers that it feeds (the register file's).
set fences {}
foreach {name anchors} $eco_anchors {
  set inst $new_cell($name)
  set group ""
  if {[[$inst getMaster] isSequential]} {
    foreach anchor $anchors {
      if {[info exists register($anchor)] && [$register($anchor) getGroup] ne "NULL"} {
        set group [$register($anchor) getGroup]
        break
      }
    }
  }
  if {$group ne ""} {
    $group addInst $inst
    dict incr fences [$group getName]
  } else {
    dict incr fences none
  }
}
note "new cells by fence: $fences"

# New flops: clock from the nearest leaf of the core tree, scan enable of their neighbours,
# and a place in the nearest row-top chain
# leaf buffers of the core tree: those that clock the changed counters
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set leaves {}
foreach {name pins} $eco_endpoints {
  if {![string match "u_regfile.g_tile*.g_count*" $name]} {
    continue
  }
  set clock [pin_net $register($name) CLK]
  set driver [driver_of $clock]
  if {$driver ne "" && [lsearch -exact $leaves $driver] < 0} {
    lappend leaves $driver
  }
}
note "core clock leaves beside the changed registers: [llength $leaves]"

# the row top's chains, each flop's predecessor traced through buffers
proc scan_source {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {![string match "BUF*" [[$driver getMaster] getName]] && ![string match "HB*" [[$driver getMaster] getName]]} {
      return ""
    }
    set net [pin_net $driver A]
  }
}
set scan_flops {}
set heads {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]] && [lsearch -exact $new_flops [$inst getName]] < 0} {
    lappend scan_flops $inst
    set si [pin_net $inst SI]
    set previous [expr {$si eq "NULL" ? "" : [scan_source $si]}]
    if {$previous ne ""} {
      set next($previous) $inst
    } else {
      lappend heads $inst
    }
  }
}
set chain_of {}
set chain_length {}
foreach head $heads {
  set length 0
  set flop $head
  while 1 {
    incr length
    dict set chain_of $flop $head
    if {![info exists next($flop)]} {
      break
    }
    set flop $next($flop)
  }
  dict set chain_length $head $length
}
note "row-top chains: [llength $heads], longest [tcl::mathfunc::max {*}[dict values $chain_length]] flops"

foreach name $new_flops {
  set flop [$block findInst $name]

  set nearest [lindex $leaves 0]
  foreach leaf $leaves {
    if {[distance $flop $leaf] < [distance $flop $nearest]} {
      set nearest $leaf
    }
  }
  [$flop findITerm CLK] connect [pin_net $nearest Y]

  # the nearest flop of the register file whose chain has room, followed by the new flop
  set after ""
  foreach inst $scan_flops {
    # no place right after a synchronizer's stage, whose scan path would leave it
    if {![string match "u_regfile.*" [$inst getName]] || [string match "*u_sync*" [$inst getName]] || ![dict exists $chain_of $inst]} {
      continue
    }
    if {[dict get $chain_length [dict get $chain_of $inst]] >= 400 || ![info exists next($inst)]} {
      continue
    }
    if {$after eq "" || [distance $flop $inst] < [distance $flop $after]} {
      set after $inst
    }
  }
  if {$after eq ""} {
    error "eco: no chain has room for $name"
  }
  [$flop findITerm SE] connect [pin_net $after SE]
  if {[info exists next($after)]} {
    set follower $next($after)
    set si_net [pin_net $follower SI]
    [$follower findITerm SI] disconnect
    [$flop findITerm SI] connect $si_net
    [$follower findITerm SI] connect [pin_net $flop QN]
    set next($flop) $follower
  } else {
    error "eco: [$after getName] ends its chain, which the ECO does not extend"
  }
  set next($after) $flop
  set head [dict get $chain_of $after]
  dict set chain_of $flop $head
  dict incr chain_length $head
  note "flop $name: clock [$nearest getName], chain after [$after getName] ([dict get $chain_length $head] flops)"
}

# Only the new cells move: everything else is locked. Seeded on the dead cells' places, a
# cone's gates stand in the right area but in no order (legalized and annealed so, repair
# added 1,800 buffers and the global routes reached 231% of capacity). So the placer spreads
# them for short wires and room for routes, from the seeds, among the locked cells; at the
# density of 0.55 it drew them west towards the register file's fence and doubled the cells in
# some 10 um bins there, where the router left 11,923 violations. At 0.4 of each bin's area
# (locked cells included) the router still left 3,187, nearly all within 20 um of tile 0's
# north-west corner, where the new cells stood 30 to 40% denser than the released ones. At 0.3
# repair added 740 more buffers and 3,519 stayed, so 0.4 stands, and the route stage opens a
# wider area.
set status {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set status $inst PLACED
    $inst setPlacementStatus LOCKED
  }
}
# A site of room on each side of a new cell leaves the router ways into its pins, which the
# first routes of the west end lacked (end-of-line keep-out faults on M2 and M4 among packed
# cells). The legalized new cells are then annealed for wire length and room for routes,
# within 10 rows, every start cell locked.
set_placement_padding -instances $new_cells -left 1 -right 1
# (A placement blockage for new cells over the corner where tile 0's north edge meets the feed
# column, where 1,520 violations stayed, moved 91 cells over 65 um and left the router 18,175.)
# North-east of tile 0's north-west corner, the 16 um square above the corner held 892 cells
# and 1,338 nets after the edit against 750 and 1,163 released, and the router found more nets
# than tracks there in every trial. ECO_PLACE_WINDOW {x1 y1 x2 y2 percent} lays a partial
# placement blockage over such a window for the placer alone, which keeps the new cells to
# that share; it goes before legalization. Tried at 50% over {24 152.8 40 168} (188 new cells
# inside, from 343), it left 38 markers, but the cones' wires grew and counter paths missed
# setup by 96 ps after the routed repair, so none is laid by default.
set place_window [expr {[info exists ::env(ECO_PLACE_WINDOW)] ? $::env(ECO_PLACE_WINDOW) : {}}]
set window_blockage {}
if {[llength $place_window] == 5} {
  lassign $place_window wx1 wy1 wx2 wy2 percent
  set dbu [$block getDbUnitsPerMicron]
  set window_blockage [odb::dbBlockage_create $block [expr {round($wx1 * $dbu)}] [expr {round($wy1 * $dbu)}] \
    [expr {round($wx2 * $dbu)}] [expr {round($wy2 * $dbu)}]]
  $window_blockage setMaxDensity $percent
  note "placement blockage of $percent% over {$wx1 $wy1 $wx2 $wy2} for the placer"
}
global_placement -incremental -routability_driven -density 0.4 -keep_resize_below_overflow 0
if {$window_blockage ne ""} {
  odb::dbBlockage_destroy $window_blockage
  set inside 0
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    if {$x >= $wx1 * $dbu && $x <= $wx2 * $dbu && $y >= $wy1 * $dbu && $y <= $wy2 * $dbu} {
      incr inside
    }
  }
  note "new cells placed inside the window: $inside"
}
# Right at the corner, repair stacked its buffers on the nets that pass it (41 repair cells and
# 9 cone gates in 8 by 2.5 um in one trial, where the last 26 markers stayed). A hard placement
# blockage there (ECO_KEEP_OUT {x1 y1 x2 y2}, an empty value none) keeps new and repair cells
# out through both stages' legalization; the route stage takes it away before the fillers.
set keep_out [expr {[info exists ::env(ECO_KEEP_OUT)] ? $::env(ECO_KEEP_OUT) : {}}]
set keep_file [open $eco_dir/keep_out.txt w]
if {[llength $keep_out] == 4} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $keep_out {expr {round($value * $dbu)}}] kx1 ky1 kx2 ky2
  odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
  puts $keep_file "$kx1 $ky1 $kx2 $ky2"
  note "placement blockage for new and repair cells over {$keep_out}"
}
close $keep_file
detailed_placement
improve_placement -max_displacement 10
# Repair of the changed cells only: every start cell, and every net that no new cell
# touches, is held. The synthesized cones come without the layout's buffering.
set held_cells 0
set held_nets 0
# marks that the released database had already stay when the route stage lifts the ECO's
set marked [open $eco_dir/released_dont_touch.txt w]
puts $marked "# cells and nets marked dont-touch in the released row's final database"
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $marked "cell [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $marked "net [$net getName]"
  }
}
close $marked
foreach inst [$block getInsts] {
  if {![dict exists $eco_names [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
foreach net [$block getNets] {
  set touched 0
  foreach iterm [$net getITerms] {
    if {[dict exists $eco_names [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
note "held for repair: $held_cells cells, $held_nets nets"
stage_hook eco_freeze
estimate_parasitics -placement
repair_design
# setup and hold in one call, so that a setup move that costs hold is mended, not taken back;
# the tool hook's arguments keep repair from moving cells (off sagging rails, along late
# paths), which may shift held start cells
repair_timing -setup_margin 15 -hold_margin $eco_hold_margin {*}$::eco_repair_args
set repair_cells {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $eco_names [$inst getName]]} {
    dict set eco_names [$inst getName] 1
    lappend repair_cells $inst
  }
}
# repair's buffers, as the released layout's, belong to no fence
note "cells that repair added: [llength $repair_cells]"
dict for {inst value} $status {
  $inst setPlacementStatus LOCKED
}
detailed_placement
note "cells of the ECO after repair: [dict size $eco_names]"

check_placement
global_connect
write_db $eco_dir/eco_placed.odb

# global route of the changed nets, a second repair of the ECO's cells on the global routes'
# parasitics (as the row's route stage repairs), and the judgement of the ECO
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup_margin 15 -hold_margin $eco_hold_margin {*}$::eco_repair_args
set added {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $eco_names [$inst getName]]} {
    dict set eco_names [$inst getName] 1
    lappend added $inst
  }
}
note "cells that the second repair added: [llength $added]"
global_route -start_incremental
dict for {inst value} $status {
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement
global_connect
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
note "cells of the ECO after both repairs: [dict size $eco_names]"

# the ECO's endpoints: the changed registers and the new flops
set endpoints {}
foreach {name pins} $eco_endpoints {
  lappend endpoints [$register($name) getName]/D
}
foreach name $new_flops {
  lappend endpoints $name/D
}
set endpoint_pins [get_pins $endpoints]
report_checks -path_delay max -to $endpoint_pins -format end -group_path_count 10 > $eco_dir/eco_global_endpoints.txt
report_checks -path_delay min -to $endpoint_pins -format end -group_path_count 10 >> $eco_dir/eco_global_endpoints.txt
report_checks -path_delay max -to $endpoint_pins -fields {cap slew fanout} > $eco_dir/eco_global_paths.txt
report_worst_slack -max
report_worst_slack -min
report_tns
note "setup slack at global route: [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
# the start cells stood locked through every repair and legalization of the edit: repair
# moved held start cells otherwise (189 of them by a site or two, with the dont-touch mark
# alone); they get their own status back for the saved database
dict for {inst value} $status {
  $inst setPlacementStatus $value
}
write_db $eco_dir/eco_global.odb
close $report

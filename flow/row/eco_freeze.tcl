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
    register {
      set pin [file tail $name]
      set plain [string range $name 0 end-[expr {[string length $pin] + 1}]]
      if {![info exists register($plain)]} {
        error "eco: no register $plain in the released row"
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
  dict set eco_names [$inst getName] 1
  foreach {pin net} $pins {
    if {$pin eq "CLK" && [string match "SDFH*" $master_name]} {
      continue
    }
    [$inst findITerm $pin] connect [edit_net $net]
  }
}
note "new cells: [llength $new_cells], of them flops: [llength $new_flops]"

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

# New flops: clock from the nearest leaf of the core tree, scan enable of their neighbours,
# and a place in the nearest row-top chain
# New cells start at the mean of the cells they connect to, the new ones among those taking
# the place found in the round before.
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
# Nets of more than 16 pins (the held write data, the decode) would pull every cell to one
# point, so they are left out.
foreach round {1 2 3 4} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net [signal_nets $inst] {
      if {[llength [$net getITerms]] > 16} {
        continue
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || [$other getPlacementStatus] eq "UNPLACED"} {
          continue
        }
        lassign [$other getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
set unplaced [llength [lmap inst $new_cells { if {[$inst getPlacementStatus] eq "UNPLACED"} { set inst } else continue }]]
if {$unplaced} {
  error "eco: $unplaced new cells have no placed neighbour"
}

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
    if {![string match "u_regfile.*" [$inst getName]] || ![dict exists $chain_of $inst]} {
      continue
    }
    if {[dict get $chain_length [dict get $chain_of $inst]] >= 400} {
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

# Only the new cells move: everything else is locked around the legalization.
set status {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set status $inst PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst value} $status {
  $inst setPlacementStatus $value
}
# Repair of the changed cells only: every start cell, and every net that no new cell
# touches, is held. The synthesized cones come without the layout's buffering.
set held_cells 0
set held_nets 0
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
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 15 -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $eco_names [$inst getName]]} {
    dict set eco_names [$inst getName] 1
  }
}
dict for {inst value} $status {
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst value} $status {
  $inst setPlacementStatus $value
}
note "cells of the ECO after repair: [dict size $eco_names]"

check_placement
global_connect
write_db $eco_dir/eco_placed.odb

# global route of the changed nets, where the ECO is judged
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
note "setup slack at global route: [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
write_db $eco_dir/eco_global.odb
close $report

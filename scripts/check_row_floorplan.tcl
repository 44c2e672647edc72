# Row floorplan checks: tiles inside the core on the tile grid and apart, every port pinned on
# its edge in the planned order. Reads the lists south and west and the steps of the floorplan stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

# tiles
set previous ""
foreach tile [tiles] {
  set box [$tile getBBox]
  set name [$tile getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $x_step || [$box yMin] % $y_step} {
    lappend faults "$name is off the tile grid"
  }
  if {[$tile getOrient] ne "R0" || [$tile getPlacementStatus] ne "FIRM"} {
    lappend faults "$name is not fixed in R0"
  }
  if {$previous ne ""} {
    set gap [expr {[$box xMin] - [[$previous getBBox] xMax]}]
    if {$gap <= 0 || $gap > $channel_limit * $dbu} {
      lappend faults "$name stands [expr {double($gap) / $dbu}] um from its western neighbour"
    }
  }
  set previous $tile
}

# pins
set places {}
set layers {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set pins [$port getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend faults "$name has no placed pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMin] == [$die yMin]} {
    dict set places $name [list south [expr {[$box xMin] + [$box xMax]}]]
  } elseif {[$box xMin] == [$die xMin]} {
    dict set places $name [list west [expr {[$box yMin] + [$box yMax]}]]
  } else {
    dict set places $name [list other 0]
  }
  dict incr layers [[$box getTechLayer] getName]
}

foreach {edge names} [list south $south west $west] {
  set last -1
  foreach name $names {
    if {![dict exists $places $name]} {
      continue
    }
    lassign [dict get $places $name] found at
    if {$found ne $edge} {
      lappend faults "$name lies on the $found edge, not the $edge"
    } elseif {$at <= $last} {
      lappend faults "$name is out of order on the $edge edge"
    }
    set last $at
  }
}
if {[llength $south] + [llength $west] != [dict size $places]} {
  lappend faults "[dict size $places] pins placed for [expr {[llength $south] + [llength $west]}] listed"
}

puts [format "row floorplan check: die %.3f x %.3f um, %d tiles, %d pins (%s), %d faults" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [llength [tiles]] [dict size $places] \
  [join [lmap {layer number} $layers { list $layer $number }] ", "] [llength $faults]]
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {[llength $faults]} {
  error "row floorplan check failed"
}

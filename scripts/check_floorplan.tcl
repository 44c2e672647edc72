# Floorplan checks: every port pinned on its edge in the planned order, and the core near its utilization.
# Reads the pin lists north, south and west of the floorplan stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults {}

set edges {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set pins [$port getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend faults "$name has no placed pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set along [$box xMin]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [$box xMin]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along [$box yMin]
  } else {
    set edge east
    set along [$box yMin]
  }
  dict set edges $name [list $edge $along]
}

# edges by interface
set expected {
  north {rowbus_* rbcredit_*}
  south {chan_* link_*}
  west {clk rst_n row_id* cfg_* scan_*}
}
dict for {name place} $edges {
  set edge [lindex $place 0]
  set found 0
  foreach pattern [dict get $expected $edge] {
    if {[string match $pattern $name]} {
      set found 1
    }
  }
  if {!$found} {
    lappend faults "$name lies on the $edge edge"
  }
}

# order along each edge
foreach {edge names} [list north $north south $south west $west] {
  set last -1
  foreach name $names {
    set at [lindex [dict get $edges $name] 1]
    if {$at <= $last} {
      lappend faults "$name is out of order on the $edge edge"
    }
    set last $at
  }
}

# utilization
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
if {$utilization > $core_utilization} {
  lappend faults [format "core utilization %.3f is over %.2f" $utilization $core_utilization]
}

puts [format "floorplan check: die %.2f x %.2f um, %d pins, utilization %.3f before the scan swap, %d faults" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [dict size $edges] $utilization [llength $faults]]
foreach fault $faults {
  puts "  $fault"
}
if {[llength $faults]} {
  error "floorplan check failed"
}

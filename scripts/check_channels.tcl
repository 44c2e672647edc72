# Channels between adjacent tiles of the row, against the floorplan's limit

source flow/row/common.tcl
source scripts/check_kit.tcl

proc fail {message} {
  puts "check_channels: FAIL $message"
  exit 1
}

set database $results/$::env(STAGE).odb
if {![file exists $database]} {
  fail "no database $database"
}
read_check_kit SS
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles [lmap entry [lsort -integer -index 0 [lmap tile [tiles] { list [lindex [$tile getLocation] 0] $tile }]] { lindex $entry 1 }]
set count [llength $tiles]
if {$count != 8} {
  fail "$count instances of $tile_master in $database, not 8"
}

# The tiles stand in one line from west to east, so each channel is the gap between one
# tile's east edge and the next one's west edge.
set failed 0
set widest ""
set previous ""
foreach tile $tiles {
  if {![$tile isPlaced]} {
    fail "[$tile getName] is not placed"
  }
  set box [$tile getBBox]
  if {$previous ne ""} {
    set before [$previous getBBox]
    if {[$box yMin] != [$before yMin]} {
      puts "check_channels: FAIL [$tile getName] stands at y [expr {[$box yMin] / double($dbu)}], [$previous getName] at [expr {[$before yMin] / double($dbu)}]"
      set failed 1
    }
    set width [expr {([$box xMin] - [$before xMax]) / double($dbu)}]
    set name "[$previous getName] to [$tile getName]"
    if {$width <= 0} {
      puts [format "check_channels: FAIL %s overlap by %.3f um" $name [expr {-$width}]]
      set failed 1
    }
    puts [format "check_channels: channel %s %.3f um" $name $width]
    if {$widest eq "" || $width > [lindex $widest 0]} {
      set widest [list $width $name]
    }
  }
  set previous $tile
}

lassign $widest width name
set verdict [expr {$width <= $channel_limit ? "PASS" : "FAIL"}]
puts [format "check_channels: %s widest channel %.3f um (%s) limit %.1f um" $verdict $width $name $channel_limit]
exit [expr {$failed || $verdict eq "FAIL"}]

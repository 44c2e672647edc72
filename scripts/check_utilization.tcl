# Tile utilization, cells and taps over the core area, after the scan swap and at a later stage

source flow/common.tcl
source scripts/check_kit.tcl

proc fail {message} {
  puts "check_utilization: FAIL $message"
  exit 1
}

set stage $::env(STAGE)
set database $results/$stage.odb
if {![file exists $database]} {
  fail "no database $database"
}
read_check_kit SS
read_db $database

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  fail "$database has no core area"
}
set area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / $core_area}]

# The floorplan sizes the core for the target after the scan swap, within the 1.5 points
# that the floorplan's own check allows. Later, repair, tree and hold cells may add to it
# only up to the placement density of the flow, which global placement could not meet above.
set target [expr {100.0 * $core_utilization}]
set low [expr {$target - 1.5}]
set high [expr {$stage eq "scan" ? $target + 1.5 : 100.0 * $place_density}]
set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
puts [format "check_utilization: %s %s %s utilization %.2f%% (%d cells and %d taps, %.1f of %.1f um2) within %.1f%% to %.1f%%, target %.0f%%" \
  $verdict $top $stage $utilization $cells $taps [expr {$area / [$block getDbUnitsPerMicron] ** 2}] \
  [expr {$core_area / [$block getDbUnitsPerMicron] ** 2}] $low $high $target]
exit [expr {$verdict eq "FAIL"}]

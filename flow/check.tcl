# Gate on a placed stage: the mode fully constrained, every supply pin on its net

source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
set mode $::env(MODE)
set faults {}

read_kit
read_db $results/$stage.odb
read_sdc [string map [list _func.sdc _$mode.sdc] $sdc]

# constraints
if {![check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  lappend faults "$mode: check_setup reports unconstrained or unclocked logic"
}

# supply pins
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
      }
    }
  }
}
if {$open > 0} {
  lappend faults "$open supply pins are not on a supply net"
}

foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] faults in $stage"
}
puts "check: $stage in $mode constrained, supplies connected"

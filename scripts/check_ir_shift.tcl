# Static IR drop in shift mode against the level's share of the drop budget

if {[info exists ::env(VIEWS)]} {
  source flow/row/common.tcl
} else {
  source flow/common.tcl
}
source scripts/check_kit.tcl

set out $::env(OUT)
file mkdir $out

proc fail {message} {
  puts "check_ir_shift: FAIL $message"
  exit 1
}

# limit, from the [limits] table of the level's specification
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/$top.limits.toml"}]
if {![file exists $limits_file]} {
  fail "no limits file $limits_file"
}
set limits [open $limits_file]
set table ""
foreach line [split [read $limits] \n] {
  regexp {^\s*\[+([^\]]+)\]+} $line -> table
  if {$table eq "limits" && [regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> limit]} {
    break
  }
}
close $limits
if {![info exists limit]} {
  fail "no ir_drop_pct under \[limits\] in $limits_file"
}

# The analysis runs at the slow corner, whose supply the budget's millivolts assume.
set seq_lib [lindex $slow_libs 0]
set file [open $seq_lib]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read $file] -> supply]} {
  fail "no nom_voltage in $seq_lib"
}
close $file

set database $results/$::env(STAGE).odb
if {![file exists $database]} {
  fail "no database $database"
}
read_check_kit SS
read_db $database
read_timing
# parasitics: a given SPEF, else extracted from routed wires, else estimated from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {$routed} {
  # Extraction reaches the timer only through a SPEF.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file mkdir $::env(OUT)
  set extracted [file join $::env(OUT) ${top}_$::env(STAGE)_extracted.spef]
  write_spef $extracted
  read_spef $extracted
  set parasitics "extraction"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# activity window of the dump
# The dump holds whole scan cycles of the shift with scan_en high, which keeps every clock gate
# open. The first and last time stamps bound it, and its length must be whole cycles of the
# level's scan clock.
if {![info exists ::env(VCD)] || $::env(VCD) eq ""} {
  fail "no shift dump given, set VCD to the shift simulation's dump"
}
set dump $::env(VCD)
if {![file exists $dump]} {
  fail "no shift dump $dump"
}
set scope [expr {[info exists ::env(VCD_SCOPE)] ? $::env(VCD_SCOPE) : "scan_tb/harness/dut"}]

set file [open $dump]
set timescale ""
set begin ""
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#"} {
    set begin [string range $line 1 end]
    break
  }
  if {[string match {$timescale*} $line] || ($timescale ne "" && ![string match {*$end*} $timescale])} {
    append timescale " $line"
  }
}
seek $file [expr {max(0, [file size $dump] - 65536)}]
set end ""
foreach line [split [read $file] \n] {
  if {[string index $line 0] eq "#"} {
    set end [string range $line 1 end]
  }
}
close $file
if {![regexp {\$timescale\s+1\s*ps\s+\$end} $timescale]} {
  fail "dump $dump is not in steps of 1 ps"
}
if {![string is entier -strict $begin] || ![string is entier -strict $end]} {
  fail "no time stamps in $dump"
}

set shift_clock [expr {[info exists tile_master] ? "scan_clk0" : "clk"}]
set period [expr {round([get_property [get_clocks $shift_clock] period])}]
set cycles [expr {($end - $begin) / $period}]
if {$end <= $begin || ($end - $begin) % $period} {
  fail "dump window $begin to $end ps is not whole $period ps cycles of $shift_clock"
}

# activity from the dump
# Every pin of the netlist must take its activity from the dump, or the dump belongs to
# another netlist or scope.
set_power_activity -input -activity 0
read_vcd -scope $scope -begin_time $begin -end_time $end $dump
report_activity_annotation > $out/activity_annotation.txt
set file [open $out/activity_annotation.txt]
set annotation [read $file]
close $file
if {![regexp -line {^vcd\s+([0-9]+)$} $annotation -> annotated] || ![regexp -line {^unannotated\s+([0-9]+)$} $annotation -> unannotated]} {
  fail "unparsed activity annotation in $out/activity_annotation.txt"
}
if {$annotated == 0 || $unannotated > 0} {
  fail "$unannotated pins without activity from $dump under $scope, $annotated with it"
}

# clocks that the dump holds still
# Where the dump disagrees with a clock of the constraints, the timer keeps the clock's own
# activity on its network. The bench holds the functional clocks low in shift, so a clock whose
# ports the dump never toggles is held at 0 here, or its tree would run at its functional rate.
set idle_clocks {}
foreach clock [all_clocks] {
  set ports [get_ports -quiet [get_property $clock sources]]
  if {![llength $ports]} {
    continue
  }
  set_case_analysis 0 $ports
  set toggles 0
  foreach port $ports {
    lassign [get_property $port activity] density duty origin
    if {$origin ne "vcd"} {
      fail "port [get_name $port] of clock [get_name $clock] has no activity from $dump"
    }
    if {$density > 0} {
      set toggles 1
    }
  }
  if {$toggles} {
    unset_case_analysis $ports
  } else {
    lappend idle_clocks [get_name $clock]
  }
}
set activity "$cycles shift cycles of $dump under $scope ($annotated pins[expr {[llength $idle_clocks] ? ", [join $idle_clocks {, }] held" : ""}])"

# Analyses a net and returns its worst drop in volts with the pin where it lies, from the
# voltage that the analysis writes for every instance pin.
proc worst_drop {net supply file sources} {
  analyze_power_grid -net $net -voltage_file $file {*}$sources
  set csv [open $file]
  set lines [split [string trim [read $csv]] \n]
  close $csv
  set worst ""
  foreach line [lrange $lines 1 end] {
    lassign [split $line ,] instance terminal layer x y volts
    if {![string is double -strict $volts] || ![string is double -strict $x] || ![string is double -strict $y]} {
      fail "unparsed line in $file: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $instance $x $y]
    }
  }
  if {$worst eq ""} {
    fail "no instance pin in $file"
  }
  return $worst
}

set results_table {}
set power [sta::design_power [lindex [sta::scenes] 0]]
set own_total [lindex $power 3]
set own_leakage [lindex $power 2]

if {![info exists tile_master]} {
  # tile: fed over its M6 pins
  set file [open $out/shift_power.txt w]
  puts $file "total_w $own_total leakage_w $own_leakage cycles $cycles dump $dump scope $scope"
  close $file
  set breakdown ""
  foreach net {VDD VSS} {
    set drop [worst_drop $net $supply $out/ir_shift_$net.csv {-source_type FULL}]
    lappend results_table [list $net $own_total {*}$drop]
  }
} else {
  # row: the bumps feed M9
  # Each tile instance's average power comes from the tile's check on the row's own dump, under
  # that instance's scope, since the row top drives the tiles' inputs in shift.
  set tile_power_dir [expr {[info exists ::env(TILE_POWER_DIR)] ? $::env(TILE_POWER_DIR) : "$out/tiles"}]
  set tiles [tiles]
  foreach tile $tiles {
    set name [$tile getName]
    set tile_power_file $tile_power_dir/$name/shift_power.txt
    if {![file exists $tile_power_file]} {
      fail "no shift power of $name in $tile_power_file, run the tile's check on the row's dump first"
    }
    set file [open $tile_power_file]
    set tile_text [string trim [read $file]]
    close $file
    if {![regexp {^total_w (\S+) leakage_w \S+ cycles ([0-9]+) dump (\S+) scope (\S+)$} $tile_text -> tile_total tile_cycles tile_dump tile_scope]} {
      fail "unparsed tile power in $tile_power_file"
    }
    if {$tile_dump ne $dump || $tile_scope ne "$scope/$name" || $tile_cycles != $cycles} {
      fail "shift power of $name in $tile_power_file is from $tile_cycles cycles of $tile_dump under $tile_scope"
    }
    set tile_power($name) $tile_total
  }

  set bumps_file [expr {[info exists ::env(BUMPS)] ? $::env(BUMPS) : "$results/bumps.toml"}]
  if {![file exists $bumps_file]} {
    fail "no bump sources in $bumps_file"
  }
  set file [open $bumps_file]
  set bumps_text [read $file]
  close $file
  foreach net {VDD VSS} {
    if {![regexp [format {sources\.%s = \[(.*?)\n\]} $net] $bumps_text -> list_text]} {
      fail "no $net sources in $bumps_file"
    }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list_text]
    if {![llength $points]} {
      fail "no $net source on M9 in $bumps_file"
    }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set vsrc($net) $out/bumps_$net.vsrc
    set file [open $vsrc($net) w]
    foreach {match x y} $points {
      puts $file "$x, $y, $m9_width, $volts"
    }
    close $file
  }

  # Every stagger group shifts once in each scan cycle, so over the cycle all eight tiles
  # draw their average shift power at once, beside the row top's own. The tiles' timing views
  # carry no power, so the row's own figure is the row top's alone.
  set total $own_total
  foreach tile $tiles {
    set_pdnsim_inst_power -inst [$tile getName] -power $tile_power([$tile getName])
    set total [expr {$total + $tile_power([$tile getName])}]
  }
  set tile_values [lsort -real [lmap name [array names tile_power] { set tile_power($name) }]]
  set breakdown [format " (row top %.2f mW, %d tiles of %.2f to %.2f mW)" [expr {1e3 * $own_total}] \
    [llength $tiles] [expr {1e3 * [lindex $tile_values 0]}] [expr {1e3 * [lindex $tile_values end]}]]
  foreach net {VDD VSS} {
    set drop [worst_drop $net $supply $out/ir_shift_$net.csv [list -vsrc $vsrc($net)]]
    lappend results_table [list $net $total {*}$drop]
  }
}

# verdict
puts "check_ir_shift: $top $::env(STAGE) at the slow corner ($supply V), activity of $activity, parasitics from $parasitics"
set failed 0
foreach entry $results_table {
  lassign $entry net total drop instance x y
  set percent [expr {100.0 * $drop / $supply}]
  set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "check_ir_shift: %s %s average over the scan cycle, power %.2f mW%s, drop %.2f mV %.3f%% limit %s%%, worst at %s (%.1f, %.1f)" \
    $verdict $net [expr {1e3 * $total}] $breakdown [expr {1e3 * $drop}] $percent $limit $instance $x $y]
}
exit $failed

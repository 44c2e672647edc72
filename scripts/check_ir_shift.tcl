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

# activity
# With the shift simulation's dump, its activity is read. Without it every flop of the active
# stagger group toggles once a shift cycle, the inputs hold, and the logic follows its flops.
# The shift constraints hold scan_en high, which keeps every clock gate open.
set_power_activity -input -activity 0
if {[info exists ::env(VCD)]} {
  read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
  set activity "dump $::env(VCD)"
} else {
  set activity "every flop of the active group toggling once a shift cycle"
}

# Each register of the named clock toggles once a cycle, all others hold.
proc group_activity {active_clock} {
  foreach clock [all_clocks] {
    set outputs [all_registers -clock $clock -edge_triggered -output_pins]
    if {![llength $outputs]} {
      continue
    }
    set toggles [expr {[get_name $clock] eq $active_clock ? 1.0 : 0.0}]
    set_power_activity -pins $outputs -activity $toggles -clock [get_name $clock]
  }
}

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

if {![info exists tile_master]} {
  # tile: one stagger group, fed over its M6 pins
  if {![info exists ::env(VCD)]} {
    group_activity clk
  }
  set power [sta::design_power [lindex [sta::scenes] 0]]
  set total [lindex $power 3]
  set leakage [lindex $power 2]
  set file [open $out/shift_power.txt w]
  puts $file "total_w $total leakage_w $leakage"
  close $file
  foreach net {VDD VSS} {
    set drop [worst_drop $net $supply $out/ir_shift_$net.csv {-source_type FULL}]
    lappend results_table [list $net all $total {*}$drop]
  }
} else {
  # row: the bumps feed M9, and each stagger group switches in turn
  set tile_power_file [expr {[info exists ::env(TILE_POWER)] ? $::env(TILE_POWER) : "build/checks/xbar_tile/shift_power.txt"}]
  if {![file exists $tile_power_file]} {
    fail "no tile shift power in $tile_power_file, run the tile's check first"
  }
  set file [open $tile_power_file]
  set tile_text [read $file]
  close $file
  if {![regexp {^total_w (\S+) leakage_w (\S+)$} [string trim $tile_text] -> tile_total tile_leakage]} {
    fail "unparsed tile power in $tile_power_file"
  }

  set bumps_file $results/bumps.toml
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

  # The row top's registers are all on scan_clk0 but the scan_en register, so the row top
  # switches with group 0. It is counted active in every group, which can only overstate the
  # drop of groups 1 to 3.
  if {![info exists ::env(VCD)]} {
    group_activity scan_clk0
  }
  set tiles [tiles]
  foreach group {0 1 2 3} {
    set total [lindex [sta::design_power [lindex [sta::scenes] 0]] 3]
    set index 0
    foreach tile $tiles {
      set power [expr {$index / 2 == $group ? $tile_total : $tile_leakage}]
      set_pdnsim_inst_power -inst [$tile getName] -power $power
      set total [expr {$total + $power}]
      incr index
    }
    foreach net {VDD VSS} {
      set drop [worst_drop $net $supply $out/ir_shift_group${group}_$net.csv [list -vsrc $vsrc($net)]]
      lappend results_table [list $net $group $total {*}$drop]
    }
  }
}

# verdict
puts "check_ir_shift: $top $::env(STAGE) at the slow corner ($supply V), $activity, parasitics from $parasitics"
set failed 0
foreach entry $results_table {
  lassign $entry net group total drop instance x y
  set percent [expr {100.0 * $drop / $supply}]
  set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "check_ir_shift: %s %s group %s power %.2f mW drop %.2f mV %.3f%% limit %s%%, worst at %s (%.1f, %.1f)" \
    $verdict $net $group [expr {1e3 * $total}] [expr {1e3 * $drop}] $percent $limit $instance $x $y]
}
exit $failed

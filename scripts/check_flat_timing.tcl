# Flat timing of the row: both levels' netlists, each tile copy with its own parasitics, one mode
# and one corner a session

source flow/row/common.tcl
source scripts/check_kit.tcl

set mode $::env(MODE)
set corner $::env(CORNER)

proc fail {message} {
  puts "check_flat_timing: FAIL $message"
  exit 1
}

# inputs, by default those of the sign-off runs
set missing {}
foreach {variable default} [list \
  TILE_NETLIST build/signoff/xbar_tile/layout/final.v \
  ROW_NETLIST build/signoff/xbar_row/layout/final.v \
  TILE_SPEF build/signoff/xbar_tile/parasitics/$corner.spef \
  ROW_SPEF build/signoff/xbar_row/parasitics/$corner.spef \
  ROW_EFFECTIVE_SDC build/signoff/xbar_row/timing/$mode/$corner/effective.sdc] {
  set input($variable) [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file exists $input($variable)]} {
    lappend missing $input($variable)
  }
}
if {[llength $missing]} {
  fail "$mode $corner: missing [join $missing {, }]"
}

file mkdir $::env(OUT)
read_check_kit $corner 0

read_verilog $input(TILE_NETLIST)
read_verilog $input(ROW_NETLIST)
link_design -hier $top

# The port budgets count from the reference registers that the row's sign-off picked among the
# row top's registers, so the constraints are those that its timer read for this mode and
# corner, in ns and fF. Picked again here, among both levels' registers, the reference was a
# tile's flop and the port paths read up to 12 ps apart from sign-off.
set_cmd_units -time ns -capacitance fF
read_sdc $input(ROW_EFFECTIVE_SDC)
set_cmd_units -time ps -capacitance fF
if {![llength [get_clocks -quiet clk]]} {
  fail "$mode $corner: no clk in $input(ROW_EFFECTIVE_SDC)"
}

read_spef $input(ROW_SPEF)
# Linking gives each copy of the tile a module of its own, named after the instance.
set tiles {}
foreach instance [[ord::get_db_block] getModInsts] {
  if {[[$instance getMaster] getName] in [list $tile_master ${tile_master}_[$instance getName]]} {
    lappend tiles [$instance getName]
  }
}
if {[llength $tiles] != 8} {
  fail "$mode $corner: [llength $tiles] instances of $tile_master in $input(ROW_NETLIST), not 8"
}
foreach tile $tiles {
  read_spef -path $tile $input(TILE_SPEF)
}

# Drivers without parasitics count where their net has a load: an unread port or an unused
# adder output has no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "$mode $corner: unparsed parasitic annotation report"
}
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]
  set driver [get_pins -quiet $pattern]
  if {![llength $driver]} {
    set driver [get_ports -quiet $pattern]
  }
  if {![llength $driver]} {
    fail "$mode $corner: unparsed line of the parasitic annotation report: $line"
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]
  if {[llength $loads]} {
    incr unannotated
  } else {
    incr unloaded
  }
}

set setup [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold [worst_slack -min]
set hold_total [total_negative_slack -min]
foreach figure [list $setup $setup_total $hold $hold_total] {
  if {![string is double -strict $figure]} {
    fail "$mode $corner: no slack figure, '$figure'"
  }
}
set file [open $::env(OUT)/flat_${mode}_${corner}_unannotated.txt w]
puts $file $annotation
close $file
report_checks -path_delay max -group_path_count 5 > $::env(OUT)/flat_${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 > $::env(OUT)/flat_${mode}_${corner}_hold.txt

# Between registers alone, without ports: the port budgets count from a reference register
# that the flat design picks among both levels' registers, where sign-off, with the tile's
# views, picks it among the row top's. Reported beside the verdict, which takes all paths.
proc inner_slack {side} {
  global mode corner
  set from [all_registers -clock_pins]
  set to [all_registers -data_pins]
  with_output_to_variable text [list report_checks -from $from -to $to -path_delay $side -format end -group_path_count 1]
  set found [regexp -all -inline {(-?\d+\.\d+) \((?:MET|VIOLATED)\)} $text]
  if {![llength $found]} {
    fail "$mode $corner: no register-to-register $side slack in the report"
  }
  set worst ""
  foreach {match value} $found {
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}
set inner_setup [inner_slack max]
set inner_hold [inner_slack min]
puts [format "check_flat_timing: %s %s between registers: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $inner_setup $inner_hold]

set verdict [expr {$setup >= 0 && $hold >= 0 && $unannotated == 0 ? "PASS" : "FAIL"}]
puts [format "check_flat_timing: %s %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d instances, %d loaded drivers without parasitics, %d unloaded" \
  $verdict $mode $corner $setup $setup_total $hold $hold_total [llength [get_cells -hierarchical *]] $unannotated $unloaded]
exit [expr {$verdict eq "FAIL"}]

# Clock skew at the register clock pins, each clock of the mode at the slow corner, the tiles'
# flops at the row through the clock insertion of the tile's timing view

if {[info exists ::env(VIEWS)]} {
  source flow/row/common.tcl
} else {
  source flow/common.tcl
}
source scripts/check_kit.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
set limit 100.0

proc fail {message} {
  puts "check_skew: FAIL $message"
  exit 1
}

set database $results/$stage.odb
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

# tree
# A register hangs on a tree where a buffer or inverter drives its clock pin, or a clock gate
# that such a cell drives. Before the tree the pins hang on the clock port, a clock mux or a
# gate that the port drives. Clock gates themselves are no sinks, and tiles count at the row
# through their views.
proc tree_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "OUTPUT"} {
      continue
    }
    set master [[[$pin getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 1
    }
    if {[string match ICG* $master]} {
      return [tree_driven [[[$pin getInst] findITerm CLK] getNet]]
    }
  }
  return 0
}

set sinks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set tiles {}
  set untreed 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      lappend tiles $pin
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      continue
    }
    if {![tree_driven [[sta::sta_to_db_pin $pin] getNet]]} {
      incr untreed
    }
    lappend registers $pin
  }
  if {![llength $registers] && ![llength $tiles]} {
    continue
  }
  if {$untreed == [llength $registers] && $untreed > 0} {
    fail "$top $stage $mode: clock $name is not propagated, no clock tree reaches its [llength $registers] registers"
  }
  if {$untreed > 0} {
    fail "$top $stage $mode: clock $name is not propagated to $untreed of its [llength $registers] registers, which no clock tree reaches"
  }
  dict set sinks $name [list $registers $tiles]
}
if {![dict size $sinks]} {
  fail "$top $stage $mode: no clock reaches a register"
}

# tile insertion
# The row sees each tile's flops between the shortest and the longest clock path that the
# tile's view gives behind its clock pin, as tables over the slew at the pin. A view written
# with ideal clocks gives none.
proc insertion_table {text bound} {
  global tile_lib
  set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $bound]
  if {![regexp $pattern $text -> template values]} {
    fail "$tile_lib has no ${bound}_clock_tree_path on its clock pin"
  }
  set values [split [string map {" " ""} $values] ,]
  if {$template eq "scalar"} {
    return [list 0 $values]
  }
  set pattern [format {lu_table_template\s*\(\s*%s\s*\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\s*\(\s*"([^"]*)"} $template]
  if {![regexp $pattern $text -> index]} {
    fail "$tile_lib: unparsed template $template of the ${bound}_clock_tree_path"
  }
  set index [split [string map {" " ""} $index] ,]
  if {[llength $index] != [llength $values]} {
    fail "$tile_lib: the ${bound}_clock_tree_path has [llength $values] values over [llength $index] slews"
  }
  list $index $values
}

# Value of a table at a slew, straight between its points and beyond its ends
proc look_up {table slew} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set at 1
  while {$at < [llength $index] - 1 && $slew > [lindex $index $at]} {
    incr at
  }
  set low [lindex $index [expr {$at - 1}]]
  set high [lindex $index $at]
  set from [lindex $values [expr {$at - 1}]]
  set to [lindex $values $at]
  expr {$from + ($to - $from) * ($slew - $low) / ($high - $low)}
}

if {[info exists tile_lib]} {
  set file [open $tile_lib]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    fail "$tile_lib does not count time in ps"
  }
  foreach bound {min max} {
    set insertion($bound) [insertion_table $text $bound]
  }
  if {[tcl::mathfunc::max {*}[lindex $insertion(max) 1]] == 0.0} {
    fail "$tile_lib has no clock insertion: the tile's clock was not propagated when the view was written"
  }
}

set_propagated_clock [all_clocks]

# Late arrival of a clock's rising edge at a pin, from the clock's own edge, in ps
proc arrival {clock pin} {
  set head "([get_name $clock] ^) r "
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "unparsed arrival of [get_name $clock] at [get_full_name $pin]: $text"
  }
  expr {$late - [sta::time_sta_ui [lindex [$clock waveform] 0]]}
}

# groups
# In shift each stagger group has its own scan clock: scan_clkG clocks tiles 2G and 2G + 1,
# and scan_clk0 the row top too. In func clk clocks every tile.
proc planned_clock {tile} {
  global mode
  regexp {(\d+)$} $tile -> index
  expr {$mode eq "shift" ? "scan_clk[expr {$index / 2}]" : "clk"}
}

set failed 0
puts "check_skew: $top $stage $mode, late arrivals at the slow corner, parasitics from $parasitics"
dict for {name pins} $sinks {
  lassign $pins registers tiles
  set clock [get_clocks $name]
  set earliest ""
  set latest ""
  foreach pin $registers {
    set time [arrival $clock $pin]
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time [get_full_name $pin]]
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time [get_full_name $pin]]
    }
  }
  foreach pin $tiles {
    set tile [get_full_name [get_cells -of_objects $pin]]
    if {[planned_clock $tile] ne $name} {
      puts "check_skew: FAIL $tile is clocked by $name in $mode, planned [planned_clock $tile]"
      set failed 1
    }
    set time [arrival $clock $pin]
    set slew [get_property $pin slew_max_rise]
    set first [expr {$time + [look_up $insertion(min) $slew]}]
    set last [expr {$time + [look_up $insertion(max) $slew]}]
    if {$earliest eq "" || $first < [lindex $earliest 0]} {
      set earliest [list $first "$tile flops"]
    }
    if {$latest eq "" || $last > [lindex $latest 0]} {
      set latest [list $last "$tile flops"]
    }
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "check_skew: %s %s %s %s skew %.1f ps limit %.0f ps over %d registers and %d tiles, earliest %.1f ps at %s, latest %.1f ps at %s" \
    $verdict $top $mode $name $skew $limit [llength $registers] [llength $tiles] \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
}

# Every tile on its planned clock
if {[info exists tile_master]} {
  set clocked [lsort [concat {*}[lmap {name pins} $sinks { lmap pin [lindex $pins 1] { get_full_name [get_cells -of_objects $pin] } }]]]
  foreach tile [tiles] {
    if {[lsearch -exact $clocked [$tile getName]] < 0} {
      puts "check_skew: FAIL [$tile getName] has no clock in $mode"
      set failed 1
    }
  }
}
exit $failed

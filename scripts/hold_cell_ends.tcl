# Hold cells of the row top by the end that each chain of them feeds: for every end, the hold
# cells behind it, their area, and its worst hold path (slack, start point, launch and capture
# clocks) in the layout's constraints at both corners, on extracted wires of a stage's database.
# scripts/hold_cell_kinds.py sums the lines by kind of end and start point.
#   STAGE: the row's stage (routed, final), OUT: the file written
# Run as a row layout stage (TOP, RESULTS, SDC and VIEWS as in the Makefile's ROW_STAGE).

source flow/row/common.tcl

foreach variable {STAGE OUT} {
  if {![info exists ::env($variable)]} {
    puts "hold_cell_ends: FAIL $variable not given"
    exit 1
  }
}
open_stage $::env(STAGE)
extract_for_timing

# Hold repair names each cell that it adds hold<N>.
proc is_hold_cell {inst} {
  regexp {^hold\d+$} [$inst getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Each hold cell is followed through the hold cells after it to the first loads that are not.
set block [ord::get_db_block]
set ends [dict create]
set cells 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr cells
  set current $inst
  for {set step 0} {$step < 100} {incr step} {
    set net [output_net $current]
    if {$net eq "NULL"} {
      break
    }
    set next ""
    set leaves {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold_cell [$iterm getInst]]} {
        set next [$iterm getInst]
      } else {
        lappend leaves [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend leaves [list port [$bterm getName]]
    }
    if {$next ne "" && ![llength $leaves]} {
      set current $next
      continue
    }
    set master [$inst getMaster]
    foreach leaf $leaves {
      dict lappend ends $leaf [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    }
    break
  }
}

set out [open $::env(OUT) w]
puts $out "# end hold_cells area_um2 worst_hold_slack start_point launch_clock capture_clock"
set listed 0
dict for {leaf areas} $ends {
  if {[lindex $leaf 0] eq "port"} {
    set pin [get_ports [lindex $leaf 1]]
  } else {
    set pin [sta::find_pin "[lindex $leaf 1]/[lindex $leaf 2]"]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "hold_cell_ends: FAIL no timing pin [lindex $leaf 1]/[lindex $leaf 2]"
      exit 1
    }
  }
  set worst ""
  foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 8 -endpoint_path_count 8] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
      set launch [get_property [get_property $path startpoint_clock] name]
      set capture [get_property [get_property $path endpoint_clock] name]
    }
  }
  if {$worst eq ""} {
    set worst unconstrained
    set start - ; set launch - ; set capture -
  }
  puts $out "[get_full_name $pin] [llength $areas] [format %.4f [tcl::mathop::+ {*}$areas]] $worst $start $launch $capture"
  incr listed
}
close $out
puts "hold_cell_ends: $cells hold cells before $listed ends, written $::env(OUT)"

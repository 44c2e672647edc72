# ECO on the routed row top: the setup, hold and limit misses that sign-off still finds after
# the route stage are repaired on extracted wires, the changed nets routed again, and the
# fillers laid anew. The routed database stays as it is; this stage saves the final one.

source [file join [file dirname [info script]] common.tcl]

# the layout's constraints with the ECO's hold margins
set sdc [file join [file dirname $sdc] ${top}_eco.sdc]

open_stage routed
stage_hook row_eco

# The repairs need the fillers' room.
remove_fillers

# Repair can take out a port's buffer: each such port gets one again at its pin, and the
# nets whose pins changed are routed again. This runs before the repair rounds, so that they
# time the new buffers' paths, and after them for any buffer that they take out.
proc mend_port_buffers {tag} {
  global results
  set missing [ports_without_buffer]
  if {![llength $missing]} {
    return
  }
  global_route -start_incremental
  set touched [restore_port_buffers $missing $tag]
  detailed_placement
  global_connect
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $results/eco_drc_ports_$tag.rpt
}

mend_port_buffers before

# repair rounds on extracted wires, each routed again, and mending of the router's markers
stage_hook eco

mend_port_buffers after

# the last ends that sign-off found short, by name
source [file join [file dirname [info script]] eco_fixes.tcl]
apply_eco_fixes

filler_placement $filler_cells
global_connect
check_placement

extract_for_timing

# Threshold voltage recovery
# Repair reaches for SLVT cells, and the row top's share of them is bounded. The SLVT cells with
# the most setup slack go back to their LVT twins, which have the same footprint and pins, so
# the routes and the extraction stand. Clock cells keep their flavour.
proc recover_slvt {share} {
  set block [ord::get_db_block]
  set cells 0
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    incr count [string match *_ASAP7_75t_SL $name]
  }
  set excess [expr {$count - int(floor($share * $cells))}]
  puts "SLVT recovery: $count SLVT of $cells cells, [expr {max($excess, 0)}] to swap for a share of $share"
  if {$excess <= 0} {
    return
  }

  set ranked {}
  foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set name [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set worst 1e9
    set clock 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set clock 1
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    if {!$clock} {
      lappend ranked [list $worst [get_full_name $cell] $cell]
    }
  }
  set ranked [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]]
  if {[llength $ranked] < $excess} {
    error "SLVT recovery: only [llength $ranked] SLVT cells outside the clock trees, $excess to swap"
  }

  set before [worst_slack -max]
  set least ""
  foreach entry [lrange $ranked 0 [expr {$excess - 1}]] {
    lassign $entry slack label cell
    set inst [sta::sta_to_db_inst $cell]
    set twin [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$twin eq "NULL"} {
      error "SLVT recovery: no LVT twin of [[$inst getMaster] getName] ($label)"
    }
    $inst swapMaster $twin
    set least $slack
  }
  set after [worst_slack -max]
  puts [format "SLVT recovery: %d cells to LVT, each with at least %.1f ps of setup slack; worst setup slack %.1f ps before, %.1f ps after" \
    $excess $least $before $after]
  # The swapped cells have hundreds of ps in hand; a worst slack that moves by more than a
  # picosecond means a swapped cell sits on the worst path.
  if {$after < $before - 1.0} {
    error "SLVT recovery cost setup: worst slack from $before to $after ps"
  }
}
recover_slvt $slvt_share

log_figures eco
ports_without_buffer
report_checks -path_delay max -group_path_count 20 -format end > $results/eco_endpoints.txt
report_checks -path_delay max -group_path_count 5 > $results/eco_paths.txt
report_checks -path_delay min -group_path_count 5 > $results/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_electrical.txt
report_clock_skew > $results/eco_skew.txt
write_worst_paths $results/eco_worst.txt
save_stage final

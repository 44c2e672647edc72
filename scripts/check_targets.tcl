# Floorplan and scan targets of a placed tile: utilization, pin sides, placement inside the core,
# chains, and the flow's routing layers against the locked top layer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
set limits [open $::env(LIMITS)]
set limits_text [read $limits]
close $limits

# routing layers
if {![regexp {top_layer\s*=\s*"M(\d+)"} $limits_text -> top_layer]} {
  error "no top_layer in $::env(LIMITS)"
}
foreach range [list $signal_layers $clock_layers] {
  regexp {M(\d+)$} $range -> flow_top
  if {$flow_top > $top_layer} {
    lappend faults "routing layers $range go above M$top_layer"
  }
}

# utilization of the scan-swapped netlist, before placement adds buffers
if {$::env(STAGE) eq "scan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
  if {abs($utilization - $core_utilization) > 0.015} {
    lappend faults [format "utilization %.3f is not %.2f" $utilization $core_utilization]
  }
  puts [format "targets: utilization %.3f" $utilization]
}

# pin sides
set sides {
  north {rowbus_* rbcredit_*}
  south {chan_* link_*}
  west {clk rst_n row_id* cfg_* scan_*}
}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  set planned {}
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $side
      }
    }
  }
  if {$planned ne $edge} {
    lappend faults "$name lies on the $edge edge, planned $planned"
  }
}

# every cell inside the core, once placed
set outside 0
if {$::env(STAGE) ne "scan"} {
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      incr outside
    }
  }
}
if {$outside > 0} {
  lappend faults "$outside cells lie outside the core"
}

# chains, traced back from each scan_out port through QN and SI, each net having one driver
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return "NULL"
}

if {$::env(STAGE) ne "scan"} {
  set flops 0
  set chained 0
  set chains 0
  foreach inst [$block getInsts] {
    if {[string match "${scan_twin}_*" [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  foreach port [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} {
      continue
    }
    incr chains
    set net [$port getNet]
    set length 0
    set start ""
    while {$net ne "NULL" && $start eq "" && $length <= 2 * $scan_chain_limit} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set start [$bterm getName]
        }
      }
      if {$start ne ""} {
        break
      }
      set pin [driver_of $net]
      if {$pin eq "NULL"} {
        break
      }
      set inst [$pin getInst]
      if {[string match "${scan_twin}_*" [[$inst getMaster] getName]]} {
        incr length
        set net [[$inst findITerm SI] getNet]
      } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm B] eq "NULL"} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    if {$start ne "scan_in\[$chain\]"} {
      lappend faults "chain $chain to scan_out\[$chain\] starts at '$start'"
    }
    if {$length > $scan_chain_limit} {
      lappend faults "chain $chain holds $length flops, over $scan_chain_limit"
    }
    incr chained $length
  }
  if {$chained != $flops} {
    lappend faults "$chained of $flops scan flops lie on chains"
  }
  puts "targets: $chains chains hold $chained of $flops flops"
}

foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  error "[llength $faults] target faults"
}
puts "targets: $::env(STAGE) meets the floorplan and scan targets"

# Shared steps of the row's layout stages: the tile flow's, with the tile's views beside the kit

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

proc read_kit {} {
  global tech_lef cell_lefs tile_lef layout_libs tile_lib dont_use hold_cells
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $tile_lef
  define_corners slow fast
  foreach lib $layout_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
  read_liberty -corner slow $tile_lib
  read_liberty -corner fast [string map {_SS.lib _FF.lib} $tile_lib]
  set_dont_use $dont_use
  unset_dont_use $hold_cells
}

proc read_timing {{tree 0}} {
  global sdc platform_dir m8_resistance m9_resistance wire_resistance wire_capacitance clock_wire_layer
  set ::clock_tree_built $tree
  read_sdc $sdc
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
  set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0
  set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
}

# The tiles, west to east
proc tiles {} {
  global tile_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      regexp {(\d+)$} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# The row top's own area: the core less the tiles and their halos
proc row_top_area {} {
  global tile_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  foreach tile [tiles] {
    set box [$tile getBBox]
    set area [expr {$area - (double([$box getDX]) / $dbu + 2 * $tile_halo) * (double([$box getDY]) / $dbu + 2 * $tile_halo)}]
  }
  return $area
}

# One line of figures a stage in the run log: the row top's instances (tiles and taps
# aside), its cell area and utilization of its own area, and setup slack at the slow corner.
proc log_figures {stage {extra ""}} {
  global top
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set instances 0
  set taps 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      continue
    }
    incr instances
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  set line [format "%s %s %-9s row top instances %d taps %d area %.1f util %.1f%% wns %.1f tns %.1f failing %d%s" \
    [clock format [clock seconds] -format "%Y-%m-%d %H:%M"] $top $stage \
    $instances $taps $area [expr {100 * $area / [row_top_area]}] \
    [worst_slack -max] [total_negative_slack -max] $failing $extra]
  puts $line
  if {[info exists ::env(RUN_LOG)]} {
    set log [open $::env(RUN_LOG) a]
    puts $log $line
    close $log
  }
}

# The worst setup paths by start and end point, one an endpoint, worst first
proc write_worst_paths {file} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1] {
    lappend worst [list [sta::time_sta_ui [$path slack]] \
      [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
  }
  set report [open $file w]
  foreach entry [lsort -real -index 0 $worst] {
    puts $report [format "%8.1f  %-50s %s" {*}$entry]
  }
  close $report
}

# Sign-off wants a buffer between each port and the logic, and setup repair can take out a
# buffer that has a port on one side. This lists the ports whose net reaches anything but
# buffers, unread inputs left out.
proc ports_without_buffer {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # the kit's delay cells that hold repair puts at a port are buffers too
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend missing [$bterm getName]
        break
      }
    }
  }
  puts "ports without a buffer: [llength $missing] [lrange $missing 0 19]"
  return $missing
}

# A port buffer again for each port that repair left without one: the port keeps its net,
# whose name the netlist gives the port, and the cells on it move to a new net behind a
# buffer at the pin. Both nets are to be routed again. Returns the nets that need routing.
# The tag keeps the names of a second round apart from the first's.
proc restore_port_buffers {ports tag} {
  global port_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_buffer]
  set touched {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set name [regsub -all {[^A-Za-z0-9_]} $port _]
    set inst [odb::dbInst_create $block $master ${name}_port_buffer_$tag]
    set inner [odb::dbNet_create $block ${name}_port_inner_$tag]
    if {$inst eq "NULL" || $inner eq "NULL"} {
      error "port buffer of $port: ${name}_port_buffer_$tag or its net exists already"
    }
    $inner setSigType SIGNAL
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    } else {
      [$inst findITerm A] connect $inner
      [$inst findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    lappend touched $net $inner
  }
  puts "port buffers restored: [llength $ports]"
  return $touched
}

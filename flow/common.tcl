# Shared steps of the layout stages

source [file join [file dirname [info script]] settings.tcl]
set top $::env(TOP)
set results $::env(RESULTS)
set sdc $::env(SDC)

# The layout is timed at the slow and the fast corner together, so that hold repair sees both.
proc read_kit {} {
  global tech_lef cell_lefs layout_libs dont_use hold_cells
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $layout_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
  set_dont_use $dont_use
  unset_dont_use $hold_cells
}

# Port budgets follow the clock tree once it stands, so the constraints are read after the flag.
proc read_timing {{tree 0}} {
  global sdc platform_dir clock_wire_layer
  set ::clock_tree_built $tree
  read_sdc $sdc
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

proc open_stage {name} {
  global results signal_layers clock_layers tree_stages
  read_kit
  read_db $results/$name.odb
  read_timing [expr {$name in $tree_stages}]
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Settings of the tools' own for a stage, where the tools folder has them
proc stage_hook {name} {
  set hook [file join tools hooks $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# Extraction of the routed wires for timing is the tool's own step, so its hook must stand.
proc extract_for_timing {} {
  set hook [file join tools hooks extract.tcl]
  if {![file exists $hook]} {
    error "no extraction hook $hook"
  }
  uplevel #0 [list source $hook]
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# One line of figures a stage in the run log: cells and area without taps, utilization of the core,
# and setup slack and failing endpoints at the slow corner.
proc log_figures {stage} {
  global top
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  set line [format "%s %s %-9s instances %d cells %d area %.1f util %.1f%% wns %.1f tns %.1f failing %d" \
    [clock format [clock seconds] -format "%Y-%m-%d %H:%M"] $top $stage \
    [llength [$block getInsts]] $cells $area [expr {100 * $area / $core_area}] \
    [worst_slack -max] [total_negative_slack -max] $failing]
  puts $line
  if {[info exists ::env(RUN_LOG)]} {
    set log [open $::env(RUN_LOG) a]
    puts $log $line
    close $log
  }
}

# gatesyn: the row top from RTL to a gate netlist at the slow corner, the tiles as hardened blocks
# Words: top, results folder, SDC, the tile's slow timing view, then the RTL files in order.

lassign $argv top results sdc tile_lib
set sources [lrange $argv 4 end]
source [file join [file dirname [info script]] .. flow settings.tcl]

set_thread_count $::env(THREADS)

# The tile's view comes last, since the first library sets the units.
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $tile_lib
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set_dont_use $dont_use
flow_source $platform_dir/setRC.tcl

# Registers keep their names and polarity, and equal or constant ones stay,
# so that the RTL check can pair every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each constant output gets its own tie cell, which the scan stitch replaces.
set_tie_cells -per_port

# The tile's RTL is read for its ports alone.
read_rtl -top $top -blackbox xbar_tile {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock muxes and clock gates are built from kit cells in the RTL, and stay as written.
set_dont_touch [get_cells -hierarchical {*.u_and_or *.u_invert *.u_icg}]

synthesize -effort $synth_effort -stages $results/synth_stages

# results
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_checks -path_count 20 > $results/synth_paths.txt
write_register_record $results/synth_registers.tsv
write_netlist $results/synth.v

# run log
set file [open $results/synth_results.txt]
set results_text [read $file]
close $file
regexp {cells (\d+)} $results_text -> cells
regexp {registers (\d+)} $results_text -> registers
regexp {area ([\d.]+)} $results_text -> area
set line [format "%s %s %-9s cells %d registers %d area %.1f" \
  [clock format [clock seconds] -format "%Y-%m-%d %H:%M"] $top synthesis $cells $registers $area]
puts $line
if {[info exists ::env(RUN_LOG)]} {
  set log [open $::env(RUN_LOG) a]
  puts $log $line
  close $log
}

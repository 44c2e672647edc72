# gatesyn: one level from RTL to a gate netlist at the slow corner
# Words: top, results folder, SDC, then the RTL files in order.

lassign $argv top results sdc
set sources [lrange $argv 3 end]
source [file join [file dirname [info script]] .. flow settings.tcl]

set_thread_count $::env(THREADS)
foreach lib $slow_libs {
  read_liberty $lib
}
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

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated, and stay even where an enable is constant.
set_dont_touch [get_cells -hierarchical *.u_icg]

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

# Stand-in inputs for the flat timing check before sign-off: a level's netlist from a saved
# stage, and its parasitics as placement estimates

if {[info exists ::env(VIEWS)]} {
  source flow/row/common.tcl
} else {
  source flow/common.tcl
}
source scripts/check_kit.tcl

file mkdir $::env(OUT)
read_check_kit SS
read_db $results/$::env(STAGE).odb
read_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(OUT)/$top.spef
write_verilog $::env(OUT)/$top.v

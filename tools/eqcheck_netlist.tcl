# laypnr: the placed netlist as eqcheck reads it, without scan outputs and taps

source flow/common.tcl

open_stage placed
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match "scan_out*" [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells [list ${tap_cell}] $::env(NETLIST)

# One hold path in flat timing, with its launch and capture clock paths expanded stage by stage,
# on the inputs of the flat timing check (both levels' netlists, each tile copy with its own
# parasitics, the row sign-off's effective constraints). Used to compare one path between two
# rows; prints the report to OUT/trace_<mode>_<corner>.txt.
#   FROM, TO: the start and end pins; MODE, CORNER; TILE_NETLIST, ROW_NETLIST, TILE_SPEF,
#   ROW_SPEF, ROW_EFFECTIVE_SDC as in scripts/check_flat_timing.tcl

source flow/row/common.tcl
source scripts/check_kit.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
foreach variable {TILE_NETLIST ROW_NETLIST TILE_SPEF ROW_SPEF ROW_EFFECTIVE_SDC FROM TO OUT} {
  if {![info exists ::env($variable)] || ($variable ni {FROM TO OUT} && ![file exists $::env($variable)])} {
    puts "trace_hold_path: FAIL $variable not given or missing"
    exit 1
  }
}
file mkdir $::env(OUT)
read_check_kit $corner 0
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ROW_NETLIST)
link_design -hier $top
set_cmd_units -time ns -capacitance fF
read_sdc $::env(ROW_EFFECTIVE_SDC)
set_cmd_units -time ps -capacitance fF
read_spef $::env(ROW_SPEF)
set tiles 0
foreach instance [[ord::get_db_block] getModInsts] {
  if {[[$instance getMaster] getName] in [list $tile_master ${tile_master}_[$instance getName]]} {
    read_spef -path [$instance getName] $::env(TILE_SPEF)
    incr tiles
  }
}
if {$tiles != 8} {
  puts "trace_hold_path: FAIL $tiles tile copies"
  exit 1
}
set from [get_pins -quiet $::env(FROM)]
set to [get_pins -quiet $::env(TO)]
if {![llength $from] || ![llength $to]} {
  puts "trace_hold_path: FAIL a pin is not found: $::env(FROM) $::env(TO)"
  exit 1
}
report_checks -path_delay min -from $from -to $to -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $::env(OUT)/trace_${mode}_${corner}.txt
puts "trace_hold_path: written $::env(OUT)/trace_${mode}_${corner}.txt"

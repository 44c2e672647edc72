# Abstract and netlists of one level, from its final database

source [file join [file dirname [info script]] settings.tcl]

set top $::env(TOP)
set out $::env(OUT)
file mkdir $out

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[info exists ::env(VIEWS)]} {
  read_lef $::env(VIEWS)/xbar_tile.lef
}
read_db $::env(DB)

# Every layer in use is blocked over the whole block, as in the tile's view for the row.
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# The plain netlist leaves out the cells without signal pins (taps, fillers and decaps),
# which the netlist with supplies keeps for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/$top.pg.v

# Abstract of the tile from its latest database, for the row

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $results/$::env(STAGE).odb

# Every layer that the tile will route, M1 to M6, is blocked over the whole block, so
# that the row can start before the tile is routed. The supply pins are its M6 straps.
file mkdir $::env(VIEWS)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$top.lef

# Picture of the ECO row's west end and tile 0 from its DEF: cells, signal wires on M2 to M7,
# and the new cells of the ECO (eco_*, the new flops and the repair's) highlighted

source [file join [file dirname [info script]] .. settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(VIEWS)/xbar_tile.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible true

# cells that the start database did not have, by the list that make writes
set names [split [string trim [read [open $::env(NEW_CELLS)]]] \n]
set insts {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend insts $inst
  }
}
puts "eco picture: [llength $insts] new cells highlighted"
gui::clear_highlights -1
foreach inst $insts {
  gui::highlight_inst [$inst getName] 0
}
save_image -area {0 0 140 185} -resolution 0.12 $::env(IMAGE).png

# Pictures of a row stage from its DEF: the whole row, and the power grid at the west end

source [file join [file dirname [info script]] .. settings.tcl]

set def $::env(DEF)
set image $::env(IMAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(VIEWS)/xbar_tile.lef
read_def $def

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Cells smaller than a pixel are not drawn, so the whole row needs 0.15 um a pixel. Routed
# stages show their signal wires on M4 to M7 as well.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
if {[info exists ::env(WIRES)]} {
  foreach layer {M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.15}]
save_image -area [list 0 0 $width $height] -resolution $resolution $image.png

# power grid on M6 to M9 over the west end and the first two tiles
gui::set_display_controls "Instances/*" visible false
foreach layer {M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -area [list 0 0 230 $height] -resolution 0.1 ${image}_grid.png

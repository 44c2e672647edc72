# Kit, block views and database of one level at one corner, for the hand-off sessions

source [file join [file dirname [info script]] settings.tcl]

set top $::env(TOP)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# Only this corner's libraries are read, so that no arc takes another corner's delays.
foreach lib $layout_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}

# The row reads the tile's views that its own layout and sign-off read.
if {[info exists ::env(VIEWS)]} {
  read_lef $::env(VIEWS)/xbar_tile.lef
  read_liberty $::env(VIEWS)/xbar_tile_$corner.lib
}

read_db $::env(DB)

# Timing view of the tile at one corner, from its latest database, for the row

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set views $::env(VIEWS)
file mkdir $views

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# Only this corner's libraries are read. With several corners in one session every
# view gets the slow corner's clock-to-output, which hides hold at the row.
foreach lib $layout_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $results/$::env(STAGE).odb

# The driving cells come off the constraints, since the model would count the clock
# port's driver into every arc. The copies sit together so that each still finds its neighbours.
foreach file [glob constraints/${top}_*.sdc] {
  set in [open $file]
  set out [open $views/[file tail $file] w]
  foreach line [split [read $in] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
set routed [expr {$::env(STAGE) in $tree_stages}]
set ::clock_tree_built $routed
read_sdc $views/[file tail $sdc]
source $platform_dir/setRC.tcl

# scan_en is left free, so that the view also has the arcs of the scan enable and the
# shift paths. The row holds the pin constant in its functional mode.
unset_case_analysis [get_ports scan_en]

if {$routed} {
  set_propagated_clock [all_clocks]
  extract_for_timing
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# Floorplan and scan targets on a saved stage

source [file join [file dirname [info script]] common.tcl]

read_kit
read_db $results/$::env(STAGE).odb
source scripts/check_targets.tcl

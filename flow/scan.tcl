# Scan flop swap, before the grid and placement

source [file join [file dirname [info script]] common.tcl]

open_stage floorplan
source scripts/scan_swap.tcl
save_stage scan

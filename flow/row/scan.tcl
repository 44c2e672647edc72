# Scan flop swap of the row top, before the grid and placement

source [file join [file dirname [info script]] common.tcl]

open_stage floorplan
source scripts/row_scan_swap.tcl
save_stage scan

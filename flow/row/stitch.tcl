# Scan chains of the row top stitched by location after global placement

source [file join [file dirname [info script]] common.tcl]

open_stage global
source scripts/row_scan_stitch.tcl

# the chain's port buffers are new cells
global_connect
save_stage stitched

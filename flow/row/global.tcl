# Port buffers and global placement of the row top around the fixed tiles, timing and routability driven

source [file join [file dirname [info script]] common.tcl]

open_stage pdn

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves out inputs under case analysis, and test_mode and scan_en switch in test.
foreach port {test_mode scan_en} {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
log_figures global
save_stage global

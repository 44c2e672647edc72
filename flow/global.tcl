# Port buffers and global placement, timing and routability driven

source [file join [file dirname [info script]] common.tcl]

open_stage pdn

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves out inputs under case analysis, and scan_en needs a port buffer ahead of its tree.
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_buffer -net_name scan_en_buffered

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
log_figures global
save_stage global

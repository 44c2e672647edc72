# Failing input of the Liberty check: the tile's model at SS written with an ideal clock, so
# that no arc carries the clock insertion

source flow/handoff_kit.tcl

set ::clock_tree_built 0
read_sdc $::env(MODEL_SDC)
write_timing_model -library_name ${top}_${corner}_ideal -cell_name $top $out/${top}_${corner}_ideal.lib

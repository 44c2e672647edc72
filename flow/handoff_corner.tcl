# Parasitics and timing model of one level at one corner, from its final database

source [file join [file dirname [info script]] handoff_kit.tcl]

# extraction
# The kit's rules hold one model, so every corner's SPEF has the same wires; the
# corner's own libraries make the difference in the timing model.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

# The model is written from constraints without set_driving_cell, since the clock port's
# driver would otherwise be counted into every arc.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib

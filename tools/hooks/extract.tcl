# laypnr: extraction with the kit's rules, straight into the timer
extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules

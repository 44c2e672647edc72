# laypnr: repair on extracted wires, routing again after each round, then mend leftover markers
repair_routed_timing -rounds 6 -setup_margin 5 -hold_margin 5 -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
finish_route

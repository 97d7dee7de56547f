repair_routed_timing -hold_margin 0.1 -setup_margin 0.15 -design_args {-slew_margin 30} \
    -repair_args {-skip_buffer_removal -skip_last_gasp} \
    -extract_args [list -exact -ext_model_file $::platform/rcx_patterns.rules]

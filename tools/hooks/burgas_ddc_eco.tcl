repair_routed_timing -hold_margin 0.15 -setup_margin 0.45 -recover -design_args {-slew_margin 20} \
    -repair_args {-skip_buffer_removal -skip_last_gasp} \
    -extract_args [list -exact -ext_model_file $::platform/rcx_patterns.rules]

repair_routed_timing -hold_margin 0.1 -design_args {-slew_margin 20} -repair_args {-skip_buffer_removal -skip_last_gasp}

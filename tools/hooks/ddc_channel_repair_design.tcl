repair_design -case_ports -slew_margin 30

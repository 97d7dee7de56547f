name,figure,value
ddc_channel,bench_capture_words_per_kcycle,500
ddc_channel,bench_dropped_words,0
ddc_channel,bench_idle_from_ns,2440
ddc_channel,bench_idle_to_ns,35775
ddc_channel,bench_readout_words_per_kcycle,1000
ddc_channel,cell_area_um2,419190
ddc_channel,core_area_um2,688235
ddc_channel,die_area_um2,727458
ddc_channel,excepted_endpoints,0
ddc_channel,exceptions,4
ddc_channel,hold_slack_ns,0.049338
ddc_channel,period_ns,8.333
ddc_channel,power_mw,35.6222
ddc_channel,setup_slack_ns,0.762041
ddc_channel,synth_cells,20395
ddc_channel,timed_endpoints,33555
ddc_channel,wire_length_um,686428

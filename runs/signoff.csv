name,figure,value
burgas_ddc,bench_capture_words_per_kcycle,500
burgas_ddc,bench_dropped_words,0
burgas_ddc,bench_idle_from_ns,2440
burgas_ddc,bench_idle_to_ns,35775
burgas_ddc,bench_readout_words_per_kcycle,1000
burgas_ddc,cell_area_um2,926835
burgas_ddc,core_area_um2,1.02816e+07
burgas_ddc,die_area_um2,1.04368e+07
burgas_ddc,excepted_endpoints,14050
burgas_ddc,exceptions,16
burgas_ddc,hold_slack_ns,0.076665
burgas_ddc,max_delays_ns,33.333
burgas_ddc,period_ns,8.333
burgas_ddc,power_mw,178.349
burgas_ddc,setup_slack_ns,0.035357
burgas_ddc,synth_cells,26421
burgas_ddc,timed_endpoints,64134
burgas_ddc,wire_length_um,5.94171e+06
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

name,figure,value
burgas_ddc,bench_capture_words_per_kcycle,500
burgas_ddc,bench_dropped_words,0
burgas_ddc,bench_idle_from_ns,2440
burgas_ddc,bench_idle_to_ns,35775
burgas_ddc,bench_readout_words_per_kcycle,1000
burgas_ddc,cell_area_um2,798158
burgas_ddc,core_area_um2,1.02816e+07
burgas_ddc,die_area_um2,1.04368e+07
burgas_ddc,excepted_endpoints,15027
burgas_ddc,exceptions,16
burgas_ddc,hold_slack_ns,0.100376
burgas_ddc,max_delays_ns,28.333
burgas_ddc,period_ns,8.333
burgas_ddc,power_mw,189.863
burgas_ddc,setup_slack_ns,0.294238
burgas_ddc,synth_cells,26584
burgas_ddc,timed_endpoints,64309
burgas_ddc,wire_length_um,6.03599e+06
burgas_ddc_133mhz,bench_capture_words_per_kcycle,500
burgas_ddc_133mhz,bench_dropped_words,0
burgas_ddc_133mhz,bench_idle_from_ns,2211
burgas_ddc_133mhz,bench_idle_to_ns,32210
burgas_ddc_133mhz,bench_readout_words_per_kcycle,1000
burgas_ddc_133mhz,cell_area_um2,798158
burgas_ddc_133mhz,core_area_um2,1.02816e+07
burgas_ddc_133mhz,die_area_um2,1.04368e+07
burgas_ddc_133mhz,excepted_endpoints,15027
burgas_ddc_133mhz,exceptions,16
burgas_ddc_133mhz,hold_slack_ns,0.100376
burgas_ddc_133mhz,max_delays_ns,27.5
burgas_ddc_133mhz,period_ns,7.5
burgas_ddc_133mhz,power_mw,211.142
burgas_ddc_133mhz,setup_slack_ns,-0.538762
burgas_ddc_133mhz,synth_cells,26584
burgas_ddc_133mhz,timed_endpoints,64309
burgas_ddc_133mhz,wire_length_um,6.03599e+06
burgas_ddc_eco1,bench_capture_words_per_kcycle,500
burgas_ddc_eco1,bench_dropped_words,0
burgas_ddc_eco1,bench_idle_from_ns,2440
burgas_ddc_eco1,bench_idle_to_ns,35775
burgas_ddc_eco1,bench_readout_words_per_kcycle,1000
burgas_ddc_eco1,cell_area_um2,938001
burgas_ddc_eco1,core_area_um2,1.02816e+07
burgas_ddc_eco1,die_area_um2,1.04368e+07
burgas_ddc_eco1,excepted_endpoints,14052
burgas_ddc_eco1,exceptions,16
burgas_ddc_eco1,hold_slack_ns,0.091784
burgas_ddc_eco1,max_delays_ns,33.333
burgas_ddc_eco1,period_ns,8.333
burgas_ddc_eco1,power_mw,191.247
burgas_ddc_eco1,setup_slack_ns,0.072334
burgas_ddc_eco1,synth_cells,26421
burgas_ddc_eco1,timed_endpoints,64135
burgas_ddc_eco1,wire_length_um,5.9631e+06
burgas_ddc_eco2,bench_capture_words_per_kcycle,500
burgas_ddc_eco2,bench_dropped_words,0
burgas_ddc_eco2,bench_idle_from_ns,2440
burgas_ddc_eco2,bench_idle_to_ns,35775
burgas_ddc_eco2,bench_readout_words_per_kcycle,1000
burgas_ddc_eco2,cell_area_um2,938018
burgas_ddc_eco2,core_area_um2,1.02816e+07
burgas_ddc_eco2,die_area_um2,1.04368e+07
burgas_ddc_eco2,excepted_endpoints,14000
burgas_ddc_eco2,exceptions,14
burgas_ddc_eco2,hold_slack_ns,0.091784
burgas_ddc_eco2,max_delays_ns,28.333
burgas_ddc_eco2,period_ns,8.333
burgas_ddc_eco2,power_mw,191.247
burgas_ddc_eco2,setup_slack_ns,0.072334
burgas_ddc_eco2,synth_cells,26421
burgas_ddc_eco2,timed_endpoints,64115
burgas_ddc_eco2,wire_length_um,5.96313e+06
burgas_ddc_eco3,bench_capture_words_per_kcycle,500
burgas_ddc_eco3,bench_dropped_words,0
burgas_ddc_eco3,bench_idle_from_ns,2440
burgas_ddc_eco3,bench_idle_to_ns,35775
burgas_ddc_eco3,bench_readout_words_per_kcycle,1000
burgas_ddc_eco3,cell_area_um2,798214
burgas_ddc_eco3,core_area_um2,1.02816e+07
burgas_ddc_eco3,die_area_um2,1.04368e+07
burgas_ddc_eco3,excepted_endpoints,15027
burgas_ddc_eco3,exceptions,16
burgas_ddc_eco3,hold_slack_ns,0.100395
burgas_ddc_eco3,max_delays_ns,28.333
burgas_ddc_eco3,period_ns,8.333
burgas_ddc_eco3,power_mw,189.864
burgas_ddc_eco3,setup_slack_ns,0.293984
burgas_ddc_eco3,synth_cells,26646
burgas_ddc_eco3,timed_endpoints,64309
burgas_ddc_eco3,wire_length_um,6.03709e+06
burgas_ddc_eco3_133mhz,bench_capture_words_per_kcycle,500
burgas_ddc_eco3_133mhz,bench_dropped_words,0
burgas_ddc_eco3_133mhz,bench_idle_from_ns,2211
burgas_ddc_eco3_133mhz,bench_idle_to_ns,32210
burgas_ddc_eco3_133mhz,bench_readout_words_per_kcycle,1000
burgas_ddc_eco3_133mhz,cell_area_um2,798214
burgas_ddc_eco3_133mhz,core_area_um2,1.02816e+07
burgas_ddc_eco3_133mhz,die_area_um2,1.04368e+07
burgas_ddc_eco3_133mhz,excepted_endpoints,15027
burgas_ddc_eco3_133mhz,exceptions,16
burgas_ddc_eco3_133mhz,hold_slack_ns,0.100395
burgas_ddc_eco3_133mhz,max_delays_ns,27.5
burgas_ddc_eco3_133mhz,period_ns,7.5
burgas_ddc_eco3_133mhz,power_mw,211.143
burgas_ddc_eco3_133mhz,setup_slack_ns,-0.539017
burgas_ddc_eco3_133mhz,synth_cells,26646
burgas_ddc_eco3_133mhz,timed_endpoints,64309
burgas_ddc_eco3_133mhz,wire_length_um,6.03709e+06
ddc_channel,bench_cycles,6000
ddc_channel,cell_area_um2,423026
ddc_channel,core_area_um2,688235
ddc_channel,die_area_um2,727458
ddc_channel,excepted_endpoints,0
ddc_channel,exceptions,4
ddc_channel,hold_slack_ns,0.085743
ddc_channel,period_ns,8.333
ddc_channel,power_mw,38.6872
ddc_channel,setup_slack_ns,0.807614
ddc_channel,synth_cells,20739
ddc_channel,timed_endpoints,33555
ddc_channel,wire_length_um,703614
ddc_channel_133mhz,bench_cycles,6000
ddc_channel_133mhz,cell_area_um2,423026
ddc_channel_133mhz,core_area_um2,688235
ddc_channel_133mhz,die_area_um2,727458
ddc_channel_133mhz,excepted_endpoints,0
ddc_channel_133mhz,exceptions,4
ddc_channel_133mhz,hold_slack_ns,0.085743
ddc_channel_133mhz,period_ns,7.5
ddc_channel_133mhz,power_mw,42.9886
ddc_channel_133mhz,setup_slack_ns,0.692065
ddc_channel_133mhz,synth_cells,20739
ddc_channel_133mhz,timed_endpoints,33555
ddc_channel_133mhz,wire_length_um,703614

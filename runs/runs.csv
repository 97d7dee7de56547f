level,run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
ddc_channel,chan-1,f61c57a,place,0.585,0.000,0.196,,,567798.3,30165
ddc_channel,chan-1,f61c57a,cts,0.415,0.000,0.053,,,576229.9,31118
ddc_channel,chan-1,f61c57a,route,0.502,0.000,0.061,0,0,576257.1,31123

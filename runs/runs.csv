level,run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
ddc_channel,chan-1,f61c57a,place,0.585,0.000,0.196,,,567798.3,30165
ddc_channel,chan-1,f61c57a,cts,0.415,0.000,0.053,,,576229.9,31118
ddc_channel,chan-1,f61c57a,route,0.502,0.000,0.061,0,0,576257.1,31123
ddc_channel,chan-2,67df593,place,0.606,0.000,0.253,,,414020.7,22096
ddc_channel,chan-2,67df593,cts,0.443,0.000,0.051,,,419157.2,22687
ddc_channel,chan-2,67df593,route,0.570,0.000,0.044,0,0,419189.9,22693
ddc_channel,chan-2-signoff,67df593,route,0.762,0.000,0.049,0,0,419189.9,22693
burgas_ddc,top-1,b1b89c1,place,-0.116,-0.268,-0.580,,,974841.0,55802
burgas_ddc,top-2,3657a80,place,-0.116,-0.268,-0.580,,,974841.0,55802
burgas_ddc,top-2,3657a80,cts,0.490,0.000,0.090,,,807839.8,49878
burgas_ddc,top-3,1e69452,route,0.152,0.000,0.068,0,0,817710.2,50875
burgas_ddc,top-3-signoff,1e69452,route,-0.313,-0.313,-1.084,0,0,817710.2,50875
burgas_ddc,top-4,6dcf39a,route,0.086,0.000,-0.014,0,0,874181.5,55426
burgas_ddc,top-4-signoff,6dcf39a,route,0.009,0.000,0.023,0,0,874181.5,55426
burgas_ddc,top-5,92b0b84,route,0.733,0.000,0.076,0,0,825913.1,50211
burgas_ddc,top-5-signoff,92b0b84,route,0.719,0.000,0.027,0,0,825913.1,50211
burgas_ddc,top-6,414aa38,route,0.758,0.000,0.132,0,0,829525.5,50554
burgas_ddc,top-6-signoff,414aa38,route,0.719,0.000,0.125,0,0,829525.5,50554
burgas_ddc,top-7,de11d7c,route,0.652,0.000,0.095,0,0,867785.8,54578
burgas_ddc,top-8,de11d7c,route,0.760,0.000,0.119,0,0,840749.4,52594
burgas_ddc,top-8-signoff,de11d7c,route,0.665,0.000,0.081,0,0,840749.4,52594
burgas_ddc,top-9,de11d7c,route,0.754,0.000,0.120,0,0,840480.9,52581
burgas_ddc,top-10,de11d7c,route,0.609,0.000,0.124,0,0,882094.1,55752
burgas_ddc,top-11,5a0d96c,route,0.759,0.000,0.119,0,0,842237.2,52458
burgas_ddc,top-12,90d17f0,route,-0.081,-0.081,0.135,0,0,,
burgas_ddc,top-13,a619ed9,route,0.793,0.000,0.132,0,0,,
burgas_ddc,top-14,6b8593b,route,0.286,0.000,0.123,0,0,869112.1,54439
burgas_ddc,top-11-signoff,5a0d96c,route,0.650,0.000,0.129,0,0,842237.2,52458
burgas_ddc,top-14-signoff,6b8593b,route,0.140,0.000,0.115,0,0,869112.1,54439
burgas_ddc,top-15,f399928,route,0.706,0.000,0.130,0,0,873669.9,54951
burgas_ddc,top-15-signoff,f399928,route,0.663,0.000,0.130,0,0,873669.9,54951
burgas_ddc,top-15-signoff-full,256341f,route,0.663,0.000,0.130,0,0,873669.9,54951
burgas_ddc,top-15-window,0fb6f6f,route,0.663,0.000,-0.169,0,0,873669.9,54951
burgas_ddc,top-16,0fb6f6f,route,0.357,0.000,0.054,0,26,,
burgas_ddc,top-17,3a5f9bd,route,0.426,0.000,0.132,0,0,,
burgas_ddc,top-17-timing,3a5f9bd,route,0.406,0.000,0.114,0,0,,
burgas_ddc,top-18,512afb8,route,,,,7,53,,
burgas_ddc,top-19,bab0751,route,0.603,0.000,0.040,0,0,,
burgas_ddc,top-19-eco,bab0751,eco,0.166,0.000,0.105,0,0,,
burgas_ddc,top-20,bab0751,eco,0.166,0.000,0.105,0,0,,
burgas_ddc,top-20-signoff,4ab97b9,eco,0.027,0.000,0.092,0,0,938498.4,26421
burgas_ddc,top-21,8a536f6,eco,0.115,0.000,0.102,0,0,,
burgas_ddc,top-21-signoff,2356072,eco,0.035,0.000,0.077,0,0,926840.0,26421
burgas_ddc,top-22,2cfcb4e,eco,0.115,0.000,0.102,0,0,,
ddc_channel,chan-3,55b8011,route,0.550,0.000,0.039,,0,419289.7,22706
burgas_ddc,top-23,55b8011,eco,0.265,0.000,0.144,0,0,,
burgas_ddc,top-24,9d634ad,eco,0.133,0.000,0.102,0,0,,
burgas_ddc,top-25,trial,route,,,,,,,
burgas_ddc,top-26,trial,eco,,,,,,,
ddc_channel,chan-4,1232fbf,route,0.527,0.000,0.051,,0,419690.7,22761
burgas_ddc,top-27,d339bab,eco,0.193,0.000,0.104,0,0,,
burgas_ddc,top-27-signoff,d339bab,eco,0.072,0.000,0.092,,,,
ddc_channel,release-1,569ebeb,route,0.527,0.000,0.051,,0,419690.7,22761
ddc_channel,release-1-signoff,569ebeb,route,0.790,0.000,0.060,,0,419690.7,20395
burgas_ddc,release-1,569ebeb,eco,0.193,0.000,0.104,0,0,,
burgas_ddc,release-1-signoff,569ebeb,eco,0.072,0.000,0.092,,0,938001.0,26421
burgas_ddc,eco1-1,18e305f,eco1,0.193,0.000,0.104,,0,,
burgas_ddc,eco1-1-signoff,18e305f,eco1,0.072,0.000,0.092,,0,938001.0,26421
ddc_channel,release-2,f20ef68,route,0.527,0.000,0.051,,0,419690.7,22761
ddc_channel,release-2-signoff,f20ef68,route,0.790,0.000,0.060,,0,419690.7,20395
burgas_ddc,release-2,f20ef68,eco,0.193,0.000,0.104,0,0,,
burgas_ddc,release-2-signoff,f20ef68,eco,0.072,0.000,0.092,,0,938001.0,26421
burgas_ddc,release-2,f20ef68,eco1,0.193,0.000,0.104,,0,,
burgas_ddc,release-2-eco1-signoff,f20ef68,eco1,0.072,0.000,0.092,,0,938001.0,26421
burgas_ddc,eco2-1,ae002c0,eco2,0.193,0.000,0.104,,0,,
burgas_ddc,eco2-1-signoff,ae002c0,eco2,0.072,0.000,0.092,,0,938017.6,26421
burgas_ddc,release-3,14d0c69,eco2,0.193,0.000,0.104,,0,,
burgas_ddc,release-3-eco2-signoff,14d0c69,eco2,0.072,0.000,0.092,,0,938017.6,26421
burgas_ddc,top-28-x0,trial,place,0.314,0.000,,,,951616.5,57463
burgas_ddc,top-28-x1,trial,place,0.453,0.000,,,,822066.5,45079
burgas_ddc,top-28-x3,trial,place,0.608,0.000,,,,692545.6,37626
burgas_ddc,top-28-x5,trial,place,-0.322,-7.603,,,,928831.3,55829
burgas_ddc,top-29,trial,route,,,,,,,
burgas_ddc,top-30,trial,route,,,,,,,
burgas_ddc,top-31,trial,route,,,,,,,
burgas_ddc,top-32,trial,place,0.607,0.000,,,,683294.0,35338
burgas_ddc,top-32,trial,eco,0.182,0.000,0.101,0,0,798663,44652
burgas_ddc,top-33,trial,route,,,,overflow,,,
burgas_ddc,top-34,trial,place,0.565,0.000,,,,707986.1,37074
burgas_ddc,top-34,trial,route,,,,overflow,,,
burgas_ddc,top-35,trial,place,0.606,0.000,,,,771250.6,37814
burgas_ddc,top-36,trial,place,0.607,0.000,,,,684716.5,35467
burgas_ddc,top-37,trial,eco,0.187,0.000,0.144,0,0,791697,43829
burgas_ddc,top-38,trial,eco,0.584,0.000,0.105,0,0,793238,44297
burgas_ddc,top-39,trial,eco,0.347,0.000,0.145,0,0,793216,44074
burgas_ddc,top-40,trial,eco,0.347,0.000,0.145,0,0,,
burgas_ddc,release-4,0050ae9,eco,0.347,0.000,0.145,0,0,,
burgas_ddc,release-5,8b89cc5,eco,0.347,0.000,0.145,0,0,,
burgas_ddc,release-6,5aececc,eco,0.347,0.000,0.145,0,0,,
burgas_ddc,release-6-signoff,5aececc,eco,0.202,0.000,0.120,,0,793215.8,26438
burgas_ddc,release-7,c36403d,eco,0.347,0.000,0.145,0,0,,
burgas_ddc,release-7-signoff,c36403d,eco,0.202,0.000,0.120,,0,793282.9,26438
ddc_channel,release-7-signoff,c36403d,route,0.790,0.000,0.060,,0,419690.7,20395
ddc_channel,chan-10,2c291f6,route,0.318,0.000,0.044,,0,423187.0,23279
ddc_channel,chan-10-signoff-133mhz,2c291f6,route,0.386,0.000,0.045,,,,
ddc_channel,chan-11,trial,route,0.037,0.000,0.050,,0,423297.7,23270
ddc_channel,chan-11-signoff-133mhz,trial,route,0.080,0.000,0.054,,,,
ddc_channel,chan-12,40a1c7d,route,0.380,0.000,0.058,,0,422216.3,23081
ddc_channel,chan-12-signoff-133mhz,40a1c7d,route,0.710,0.000,0.061,,,,
ddc_channel,chan-13-signoff-133mhz,trial,route,0.747,0.000,0.058,,,,
ddc_channel,chan-14,trial,route,0.505,0.000,0.057,,0,423520.9,23307
ddc_channel,chan-14-signoff-133mhz,trial,route,0.612,0.000,0.055,,,,
ddc_channel,chan-15,282ceaf,route,0.412,0.000,0.102,,0,424190.4,23412
ddc_channel,chan-15-signoff-133mhz,282ceaf,route,0.630,0.000,0.082,,,,
burgas_ddc,top-41,trial,cts,0.009,0.000,0.149,,,,
burgas_ddc,top-43,trial,cts,0.298,0.000,0.149,,,,
burgas_ddc,top-43,trial,route,-0.195,-1.484,0.132,,,,
burgas_ddc,top-45,trial,eco,0.079,0.000,0.063,,,818392.0,45852
burgas_ddc,top-45-signoff-133mhz,trial,eco,-0.072,-0.132,0.078,,,,
burgas_ddc,top-45-signoff,trial,eco,0.761,0.000,0.078,,,,
burgas_ddc,top-48,trial,eco,0.070,0.000,0.042,,,803088.0,44312
burgas_ddc,top-48-signoff-133mhz,trial,eco,-0.046,-0.217,0.002,,,,
burgas_ddc,top-48-signoff,trial,eco,0.787,0.000,0.002,,,,
burgas_ddc,top-49,trial,eco,0.237,0.000,0.024,,,808210.0,44235
burgas_ddc,top-50,trial,eco,0.214,0.000,0.101,,,793800.0,44182
burgas_ddc,top-51,bdf3d83,eco,0.214,0.000,0.151,,,794488.0,44242
burgas_ddc,top-51-signoff-133mhz,bdf3d83,eco,-0.761,-7.390,0.158,,,,
burgas_ddc,top-52,26a47d2,eco,0.292,0.000,0.169,,,789865.0,44837
burgas_ddc,top-52-signoff-133mhz,26a47d2,eco,-0.745,-6.569,0.158,,,,
burgas_ddc,top-52-signoff,26a47d2,eco,0.088,0.000,0.158,,,,
burgas_ddc,top-53,ca806fd,eco,0.274,0.000,0.151,,,779894.0,43151
burgas_ddc,top-53-signoff,ca806fd,eco,0.131,0.000,0.115,,,,
burgas_ddc,top-53-signoff-133mhz,ca806fd,eco,-0.702,-10.700,0.115,,,,
ddc_channel,release-10-signoff,15b7fc2,route,0.594,0.000,0.063,,0,422345.1,20739
ddc_channel,release-10-signoff-133mhz,15b7fc2,route,0.594,0.000,0.063,,0,422345.1,20739
burgas_ddc,release-10,15b7fc2,eco,0.221,0.000,0.150,0,0,,
burgas_ddc,release-10-signoff,15b7fc2,eco,0.019,0.000,0.122,,0,779108.8,26438
burgas_ddc,release-10-signoff-133mhz,15b7fc2,eco,-0.814,-24.530,0.122,,0,779108.8,26438
ddc_channel,chan-17-signoff,trial,route,0.859,0.000,0.057,,,,
ddc_channel,chan-18,trial,route,0.323,0.000,0.130,,0,423025.5,23284
ddc_channel,chan-18-signoff,trial,route,0.808,0.000,0.086,,,,
ddc_channel,chan-19,7ef1602,route,0.323,0.000,0.130,,0,423025.5,23284
ddc_channel,chan-19-signoff,7ef1602,route,0.808,0.000,0.086,,,,
ddc_channel,chan-19-signoff-133mhz,7ef1602,route,0.692,0.000,0.086,,,,
burgas_ddc,top-54,trial,route,,,,,,,
burgas_ddc,top-55,trial,cts,0.654,0.000,0.148,,,,
burgas_ddc,top-56,trial,route,-0.123,-0.368,0.125,,,,
burgas_ddc,top-56,trial,eco,0.528,0.000,0.170,,,806807.4,45757
burgas_ddc,top-56-signoff,trial,eco,0.367,0.000,0.168,,,806810.0,
burgas_ddc,top-56-signoff-133mhz,trial,eco,-0.466,-1.557,0.168,,,,
burgas_ddc,top-56-eco-a,trial,eco,0.400,0.000,0.170,,,799809.3,45816
burgas_ddc,top-56-eco-b,trial,eco,0.420,0.000,0.170,,,806333.9,45715
burgas_ddc,top-56-eco-c,trial,eco,0.474,0.000,0.161,,,803757.4,45359
burgas_ddc,top-57,trial,route,-0.457,-1.370,0.146,,,,
burgas_ddc,top-57,trial,eco,0.473,0.000,0.171,,,800741.9,44573
burgas_ddc,top-58,trial,route,,,,,,,
burgas_ddc,top-59,trial,route,0.013,0.000,0.140,,,,
burgas_ddc,top-59,trial,eco,0.490,0.000,0.171,,,791991.0,43958
burgas_ddc,top-59-signoff,trial,eco,0.427,0.000,0.167,,,791991.0,43958
burgas_ddc,top-59-signoff-133mhz,trial,eco,-0.406,,0.167,,,,
burgas_ddc,top-60,trial,route,0.220,0.000,0.023,,,,
burgas_ddc,top-60,trial,eco,0.499,0.000,0.151,,,795507.4,44058
burgas_ddc,top-61,trial,eco,,,,,,,
burgas_ddc,top-62,trial,eco,,,,,,,
burgas_ddc,top-63,trial,eco,,,,,,,
burgas_ddc,top-64,trial,eco,0.249,0.000,0.170,,,809079.1,45500
burgas_ddc,top-65,trial,eco,,,,,,,
burgas_ddc,top-66,trial,route,,,,,,,
burgas_ddc,top-67,trial,eco,0.016,0.000,0.168,,,802079.1,44867
burgas_ddc,top-68,trial,eco,0.533,0.000,0.171,,,793741.9,43841
burgas_ddc,top-69,db7b51b,route,0.583,0.000,0.137,,,,
burgas_ddc,top-69,db7b51b,eco,0.481,0.000,0.170,,,792350.3,44208
burgas_ddc,top-69-signoff,db7b51b,eco,0.305,0.000,0.166,,,792350.0,
burgas_ddc,top-69-signoff-133mhz,db7b51b,eco,-0.528,,0.166,,,,
ddc_channel,release-11-signoff,a29b280,route,0.808,0.000,0.086,,0,423025.5,20739
ddc_channel,release-11-signoff-133mhz,a29b280,route,0.692,0.000,0.086,,0,423025.5,20739
burgas_ddc,release-11,a29b280,eco,0.481,0.000,0.170,,,792350.3,44208
burgas_ddc,release-11-signoff,a29b280,eco,0.305,0.000,0.166,,0,792350.3,26438
burgas_ddc,release-11-signoff-133mhz,a29b280,eco,-0.528,,0.166,,0,792350.3,26438
ddc_channel,release-12-signoff,1bab991,route,0.808,0.000,0.086,,0,423025.5,20739
ddc_channel,release-12-signoff-133mhz,1bab991,route,0.692,0.000,0.086,,0,423025.5,20739
burgas_ddc,release-12,1bab991,eco,0.481,0.000,0.170,,,792350.3,44208
burgas_ddc,release-12-signoff,1bab991,eco,0.305,0.000,0.166,,0,792350.3,26438
burgas_ddc,release-12-signoff-133mhz,1bab991,eco,-0.528,,0.166,,0,792350.3,26438
burgas_ddc,top-70,96e2a80,place,,,,,,,
burgas_ddc,top-71,96e2a80,place,-4.037,,,,,,
burgas_ddc,top-72,480da02,cts,,,,,,,
burgas_ddc,top-73,480da02,route,0.548,0.000,0.008,,0,,
burgas_ddc,top-74,6277979,route,-0.400,-0.798,0.033,,0,,
burgas_ddc,top-74,6277979,eco,0.470,0.000,0.150,,0,798141.9,44067
burgas_ddc,release-13-signoff,6277979,eco,0.294,0.000,0.100,,0,798158.2,26584
burgas_ddc,release-13-signoff-133mhz,6277979,eco,-0.539,,0.100,,0,798158.2,26584
burgas_ddc,top-75,uncommitted,route,0.981,0.000,0.054,,0,,
burgas_ddc,top-75,uncommitted,eco,0.486,0.000,0.151,,0,,
burgas_ddc,top-75-signoff-133mhz,uncommitted,eco,-0.559,,0.112,,,,
burgas_ddc,grid-1,1bab991,eco,0.481,0.000,0.170,,0,792350.3,44208
burgas_ddc,grid-2,uncommitted,cts,,,,,,,
burgas_ddc,grid-3,uncommitted,route,,,,,,,
burgas_ddc,grid-4,uncommitted,route,0.466,0.000,0.072,,0,,
burgas_ddc,grid-4,uncommitted,eco,0.616,0.000,0.170,,0,792446.5,43786
burgas_ddc,grid-5,uncommitted,eco,0.490,0.000,0.171,,0,816269.5,
burgas_ddc,eco3-1,5ce4029,eco3,0.466,0.000,0.150,,0,,
burgas_ddc,eco3-2,uncommitted,eco3,0.4696,0.000,0.150,,0,,
burgas_ddc,eco3-3,a962b76,eco3,0.470,0.000,0.150,,0,,
burgas_ddc,release-15,a962b76,eco3,0.470,0.000,0.150,,0,,
burgas_ddc,release-15-eco3-signoff,a962b76,eco3,0.294,0.000,0.100,,0,798214.4,26646

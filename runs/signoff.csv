name,figure,value
clenc,bench_cycles_per_segment,1.704
clenc,bench_cycles_per_segment_dense,1.953
clenc,cell_area_um2,1.14979e+06
clenc,core_area_um2,3.052e+06
clenc,die_area_um2,3.14139e+06
clenc,excepted_endpoints,0
clenc,exceptions,4
clenc,hold_slack_ns,0.062289
clenc,period_ns,7.5
clenc,power_mw,27.4644
clenc,setup_slack_ns,0.419575
clenc,synth_cells,56987
clenc,timed_endpoints,44774
clenc,wire_length_um,4.42677e+06
clenc_150,bench_cycles_per_segment,1.704
clenc_150,bench_cycles_per_segment_dense,1.953
clenc_150,cell_area_um2,1.20845e+06
clenc_150,core_area_um2,3.052e+06
clenc_150,die_area_um2,3.14139e+06
clenc_150,excepted_endpoints,0
clenc_150,exceptions,4
clenc_150,hold_slack_ns,0.045054
clenc_150,period_ns,6.666
clenc_150,power_mw,31.3506
clenc_150,setup_slack_ns,0.162228
clenc_150,synth_cells,59566
clenc_150,timed_endpoints,44772
clenc_150,wire_length_um,4.61994e+06
clenc_deep,bench_cycles_per_segment,1.704
clenc_deep,bench_cycles_per_segment_dense,1.953
clenc_deep,cell_area_um2,1.15066e+06
clenc_deep,core_area_um2,3.25776e+06
clenc_deep,die_area_um2,3.34852e+06
clenc_deep,excepted_endpoints,0
clenc_deep,exceptions,4
clenc_deep,hold_slack_ns,0.038904
clenc_deep,period_ns,7.5
clenc_deep,power_mw,27.7147
clenc_deep,setup_slack_ns,0.27396
clenc_deep,synth_cells,57629
clenc_deep,timed_endpoints,44795
clenc_deep,wire_length_um,4.29988e+06
clenc_eco,bench_cycles_per_segment,1.704
clenc_eco,bench_cycles_per_segment_dense,1.953
clenc_eco,cell_area_um2,1.14979e+06
clenc_eco,core_area_um2,3.052e+06
clenc_eco,die_area_um2,3.14139e+06
clenc_eco,excepted_endpoints,0
clenc_eco,exceptions,4
clenc_eco,hold_slack_ns,0.06252
clenc_eco,period_ns,7.5
clenc_eco,power_mw,27.481
clenc_eco,setup_slack_ns,0.251116
clenc_eco,synth_cells,57556
clenc_eco,timed_endpoints,44776
clenc_eco,wire_length_um,4.43627e+06

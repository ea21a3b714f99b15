name,figure,value
clenc,bench_cycles_per_segment,1.313
clenc,bench_cycles_per_segment_dense,1.996
clenc,cell_area_um2,1.33121e+06
clenc,core_area_um2,3.052e+06
clenc,die_area_um2,3.14139e+06
clenc,excepted_endpoints,0
clenc,exceptions,4
clenc,hold_slack_ns,0.063883
clenc,period_ns,7.5
clenc,power_mw,30.1478
clenc,setup_slack_ns,0.39376
clenc,synth_cells,63635
clenc,timed_endpoints,52700
clenc,wire_length_um,5.19281e+06
clenc_150,bench_cycles_per_segment,1.313
clenc_150,bench_cycles_per_segment_dense,1.996
clenc_150,cell_area_um2,1.40028e+06
clenc_150,core_area_um2,3.052e+06
clenc_150,die_area_um2,3.14139e+06
clenc_150,excepted_endpoints,0
clenc_150,exceptions,4
clenc_150,hold_slack_ns,0.065688
clenc_150,period_ns,6.666
clenc_150,power_mw,34.1219
clenc_150,setup_slack_ns,0.01603
clenc_150,synth_cells,65553
clenc_150,timed_endpoints,52700
clenc_150,wire_length_um,5.345e+06
clenc_deep,bench_cycles_per_segment,1.313
clenc_deep,bench_cycles_per_segment_dense,1.996
clenc_deep,cell_area_um2,1.3309e+06
clenc_deep,core_area_um2,3.25776e+06
clenc_deep,die_area_um2,3.34852e+06
clenc_deep,excepted_endpoints,0
clenc_deep,exceptions,4
clenc_deep,hold_slack_ns,0.0614
clenc_deep,period_ns,7.5
clenc_deep,power_mw,29.5969
clenc_deep,setup_slack_ns,0.347672
clenc_deep,synth_cells,63848
clenc_deep,timed_endpoints,52721
clenc_deep,wire_length_um,5.09153e+06
clenc_eco,bench_cycles_per_segment,1.313
clenc_eco,bench_cycles_per_segment_dense,1.996
clenc_eco,cell_area_um2,1.33121e+06
clenc_eco,core_area_um2,3.052e+06
clenc_eco,die_area_um2,3.14139e+06
clenc_eco,excepted_endpoints,0
clenc_eco,exceptions,4
clenc_eco,hold_slack_ns,0.063883
clenc_eco,period_ns,7.5
clenc_eco,power_mw,30.18
clenc_eco,setup_slack_ns,0.10839
clenc_eco,synth_cells,63995
clenc_eco,timed_endpoints,52702
clenc_eco,wire_length_um,5.20229e+06

name,figure,value
clenc,bench_cycles_per_segment,1.704
clenc,bench_cycles_per_segment_dense,1.953
clenc,cell_area_um2,1.12618e+06
clenc,core_area_um2,3.052e+06
clenc,die_area_um2,3.14139e+06
clenc,excepted_endpoints,0
clenc,exceptions,4
clenc,hold_slack_ns,0.047195
clenc,period_ns,7.5
clenc,power_mw,27.2066
clenc,setup_slack_ns,0.181426
clenc,synth_cells,56987
clenc,timed_endpoints,44774
clenc,wire_length_um,4.40641e+06
clenc_eco,bench_cycles_per_segment,1.704
clenc_eco,bench_cycles_per_segment_dense,1.953
clenc_eco,cell_area_um2,1.12618e+06
clenc_eco,core_area_um2,3.052e+06
clenc_eco,die_area_um2,3.14139e+06
clenc_eco,excepted_endpoints,0
clenc_eco,exceptions,4
clenc_eco,hold_slack_ns,0.046981
clenc_eco,period_ns,7.5
clenc_eco,power_mw,27.2292
clenc_eco,setup_slack_ns,0.069621
clenc_eco,synth_cells,57556
clenc_eco,timed_endpoints,44776
clenc_eco,wire_length_um,4.41611e+06

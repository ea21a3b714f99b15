name,figure,value
clenc,bench_cycles_per_segment,1.704
clenc,bench_cycles_per_segment_dense,1.953
clenc,cell_area_um2,1.09894e+06
clenc,core_area_um2,3.052e+06
clenc,die_area_um2,3.14139e+06
clenc,excepted_endpoints,0
clenc,exceptions,4
clenc,hold_slack_ns,0.080729
clenc,period_ns,7.5
clenc,power_mw,48.0468
clenc,setup_slack_ns,0.206147
clenc,synth_cells,57311
clenc,timed_endpoints,44594
clenc,wire_length_um,4.27476e+06
clenc_eco,bench_cycles_per_segment,1.704
clenc_eco,bench_cycles_per_segment_dense,1.953
clenc_eco,cell_area_um2,1.09958e+06
clenc_eco,core_area_um2,3.052e+06
clenc_eco,die_area_um2,3.14139e+06
clenc_eco,excepted_endpoints,0
clenc_eco,exceptions,4
clenc_eco,hold_slack_ns,0.080755
clenc_eco,period_ns,7.5
clenc_eco,power_mw,48.0705
clenc_eco,setup_slack_ns,0.204955
clenc_eco,synth_cells,57188
clenc_eco,timed_endpoints,44599
clenc_eco,wire_length_um,4.28535e+06

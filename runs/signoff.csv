name,figure,value
clenc,bench_cycles_per_segment,1.704
clenc,bench_cycles_per_segment_dense,1.953
clenc,cell_area_um2,1.14563e+06
clenc,core_area_um2,3.052e+06
clenc,die_area_um2,3.14139e+06
clenc,excepted_endpoints,0
clenc,exceptions,4
clenc,hold_slack_ns,0.033404
clenc,period_ns,7.5
clenc,power_mw,27.3799
clenc,setup_slack_ns,0.296727
clenc,synth_cells,56987
clenc,timed_endpoints,44774
clenc,wire_length_um,4.43779e+06
clenc_150,bench_cycles_per_segment,1.704
clenc_150,bench_cycles_per_segment_dense,1.953
clenc_150,cell_area_um2,1.20551e+06
clenc_150,core_area_um2,3.052e+06
clenc_150,die_area_um2,3.14139e+06
clenc_150,excepted_endpoints,0
clenc_150,exceptions,4
clenc_150,hold_slack_ns,0.0575
clenc_150,period_ns,6.666
clenc_150,power_mw,31.3419
clenc_150,setup_slack_ns,0.186919
clenc_150,synth_cells,59566
clenc_150,timed_endpoints,44772
clenc_150,wire_length_um,4.66713e+06
clenc_eco,bench_cycles_per_segment,1.704
clenc_eco,bench_cycles_per_segment_dense,1.953
clenc_eco,cell_area_um2,1.14563e+06
clenc_eco,core_area_um2,3.052e+06
clenc_eco,die_area_um2,3.14139e+06
clenc_eco,excepted_endpoints,0
clenc_eco,exceptions,4
clenc_eco,hold_slack_ns,0.033507
clenc_eco,period_ns,7.5
clenc_eco,power_mw,27.4004
clenc_eco,setup_slack_ns,0.159616
clenc_eco,synth_cells,57556
clenc_eco,timed_endpoints,44776
clenc_eco,wire_length_um,4.44742e+06

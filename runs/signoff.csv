name,figure,value
clenc,bench_cycles_per_segment,1.726
clenc,cell_area_um2,999464
clenc,core_area_um2,2.85269e+06
clenc,die_area_um2,2.93915e+06
clenc,excepted_endpoints,0
clenc,exceptions,4
clenc,hold_slack_ns,0.071618
clenc,period_ns,7.5
clenc,power_mw,47.4901
clenc,setup_slack_ns,0.290393
clenc,synth_cells,45823
clenc,timed_endpoints,45535
clenc,wire_length_um,3.53493e+06

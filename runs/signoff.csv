name,figure,value
pde,bench_forward_latency,6
pde,bench_forward_latency_spread,0
pde,bench_result_latency,3885
pde,bench_result_latency_spread,0
pde,cell_area_um2,2.045e+06
pde,core_area_um2,4.09714e+06
pde,die_area_um2,4.18801e+06
pde,excepted_endpoints,0
pde,exceptions,1
pde,hold_slack_ns,0.032163
pde,period_ns,6.451
pde,power_mw,86.7847
pde,setup_slack_ns,0.199452
pde,synth_cells,111979
pde,timed_endpoints,68480
pde,wire_length_um,1.09812e+07
pde-eco,bench_forward_latency,6
pde-eco,bench_forward_latency_spread,0
pde-eco,bench_result_latency,3885
pde-eco,bench_result_latency_spread,0
pde-eco,cell_area_um2,1.99149e+06
pde-eco,core_area_um2,4.09714e+06
pde-eco,die_area_um2,4.18801e+06
pde-eco,excepted_endpoints,0
pde-eco,exceptions,1
pde-eco,hold_slack_ns,0.037287
pde-eco,period_ns,6.451
pde-eco,power_mw,163.57
pde-eco,setup_slack_ns,0.111123
pde-eco,synth_cells,112383
pde-eco,timed_endpoints,68056
pde-eco,wire_length_um,1.06335e+07

name,figure,value
pde,bench_forward_latency,6
pde,bench_forward_latency_spread,0
pde,bench_result_latency,3885
pde,bench_result_latency_spread,0
pde,cell_area_um2,1.90821e+06
pde,core_area_um2,3.69753e+06
pde,die_area_um2,3.78387e+06
pde,excepted_endpoints,0
pde,exceptions,2
pde,hold_slack_ns,0.058224
pde,period_ns,6.451
pde,power_mw,154.053
pde,setup_slack_ns,0.120118
pde,synth_cells,109918
pde,timed_endpoints,50868
pde,wire_length_um,1.04734e+07

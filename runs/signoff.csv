name,figure,value
upa,bench_dropped_samples,0
upa,bench_latency_samples,2088
upa,bench_page_read_us,73.84
upa,bench_sustained_msps,102.407
upa,bench_workload_end_ns,545833
upa,bench_workload_start_ns,43366.3
upa,cell_area_um2,1.53185e+06
upa,core_area_um2,3.45121e+06
upa,die_area_um2,3.61247e+06
upa,excepted_endpoints,3362
upa,exceptions,16
upa,hold_slack_ns,0.050774
upa,max_delays_ns,8
upa,period_ns,8.695
upa,power_mw,153.489
upa,setup_slack_ns,0.114682
upa,synth_cells,74517
upa,timed_endpoints,47754
upa,wire_length_um,4.1139e+06

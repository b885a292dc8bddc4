name,figure,value
upa,bench_dropped_samples,0
upa,bench_latency_samples,2076
upa,bench_page_read_us,64.28
upa,bench_sustained_msps,102.407
upa,bench_workload_end_ns,544850
upa,bench_workload_start_ns,42383.8
upa,cell_area_um2,1.43372e+06
upa,core_area_um2,3.45121e+06
upa,die_area_um2,3.61247e+06
upa,excepted_endpoints,3317
upa,exceptions,16
upa,hold_slack_ns,0.058583
upa,max_delays_ns,8
upa,period_ns,8.695
upa,power_mw,147.479
upa,setup_slack_ns,-1.12744
upa,synth_cells,73483
upa,timed_endpoints,42609
upa,wire_length_um,3.8201e+06

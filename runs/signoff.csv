name,figure,value
upa,bench_dropped_samples,0
upa,bench_latency_samples,2076
upa,bench_page_read_us,73.64
upa,bench_sustained_msps,102.407
upa,bench_workload_end_ns,545833
upa,bench_workload_start_ns,43366.3
upa,cell_area_um2,1.43347e+06
upa,core_area_um2,3.45121e+06
upa,die_area_um2,3.61247e+06
upa,excepted_endpoints,3319
upa,exceptions,16
upa,hold_slack_ns,0.046235
upa,max_delays_ns,8
upa,period_ns,8.695
upa,power_mw,143.015
upa,setup_slack_ns,-0.196175
upa,synth_cells,73568
upa,timed_endpoints,42743
upa,wire_length_um,3.86365e+06

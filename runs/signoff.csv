name,figure,value
upa,bench_dropped_samples,0
upa,bench_latency_samples,2088
upa,bench_page_read_us,73.84
upa,bench_sustained_msps,102.407
upa,bench_workload_end_ns,545833
upa,bench_workload_start_ns,43366.3
upa,cell_area_um2,1.53281e+06
upa,core_area_um2,3.45121e+06
upa,die_area_um2,3.61247e+06
upa,excepted_endpoints,3351
upa,exceptions,16
upa,hold_slack_ns,0.069137
upa,max_delays_ns,8
upa,period_ns,8.695
upa,power_mw,153.696
upa,setup_slack_ns,0.134838
upa,synth_cells,74645
upa,timed_endpoints,47750
upa,wire_length_um,4.11863e+06
upa_kitlib,bench_dropped_samples,0
upa_kitlib,bench_latency_samples,2088
upa_kitlib,bench_page_read_us,73.84
upa_kitlib,bench_sustained_msps,102.407
upa_kitlib,bench_workload_end_ns,545833
upa_kitlib,bench_workload_start_ns,43366.3
upa_kitlib,cell_area_um2,1.53281e+06
upa_kitlib,core_area_um2,3.45121e+06
upa_kitlib,die_area_um2,3.61247e+06
upa_kitlib,excepted_endpoints,3351
upa_kitlib,exceptions,16
upa_kitlib,hold_slack_ns,0.05097
upa_kitlib,max_delays_ns,8
upa_kitlib,period_ns,8.695
upa_kitlib,power_mw,156.057
upa_kitlib,setup_slack_ns,0.101799
upa_kitlib,synth_cells,74645
upa_kitlib,timed_endpoints,47750
upa_kitlib,wire_length_um,4.11863e+06

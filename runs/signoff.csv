name,figure,value
langresse,bench_cycles,49015
langresse,bench_throughput_pct,100
langresse,bench_workload_end_ns,434792
langresse,bench_workload_start_ns,8556
langresse,cell_area_um2,1.2512e+06
langresse,core_area_um2,5.41751e+06
langresse,die_area_um2,9.61644e+06
langresse,excepted_endpoints,14251
langresse,exceptions,26
langresse,hold_slack_ns,0.049418
langresse,max_delays_ns,8
langresse,period_ns,8.696
langresse,power_mw,112.989
langresse,setup_slack_ns,0.407708
langresse,synth_cells,49603
langresse,timed_endpoints,78778
langresse,wire_length_um,6.15421e+06

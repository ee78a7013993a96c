name,figure,value
langresse,bench_cycles,49015
langresse,bench_throughput_pct,100
langresse,bench_workload_end_ns,434792
langresse,bench_workload_start_ns,8556
langresse,cell_area_um2,1.26402e+06
langresse,core_area_um2,5.41751e+06
langresse,die_area_um2,9.61644e+06
langresse,excepted_endpoints,14239
langresse,exceptions,26
langresse,hold_slack_ns,0.037889
langresse,max_delays_ns,8
langresse,period_ns,8.696
langresse,power_mw,114.168
langresse,setup_slack_ns,0.304624
langresse,synth_cells,51968
langresse,timed_endpoints,79748
langresse,wire_length_um,6.20706e+06

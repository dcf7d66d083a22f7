name,figure,value
lane,bench_cycles,12542
lane,bench_cycles_per_pixel,2
lane,bench_workload_end_ns,23982.5
lane,bench_workload_start_ns,11099.5
lane,cell_area_um2,10583
lane,core_area_um2,24337.9
lane,die_area_um2,25704.4
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.005193
lane,period_ns,1
lane,power_mw,70.0815
lane,setup_slack_ns,0.044831
lane,synth_cells,67505
lane,timed_endpoints,42454
lane,wire_length_um,414588

name,figure,value
binner,bench_backpressure_patch_cycles,5
binner,bench_cycles,4440
binner,bench_patch_cycles,5
binner,bench_workload_from_ns,412.2
binner,bench_workload_to_ns,5198.5
binner,cell_area_um2,10792.2
binner,core_area_um2,39730.5
binner,die_area_um2,44073.4
binner,excepted_endpoints,0
binner,exceptions,1
binner,hold_slack_ns,0.004707
binner,period_ns,1.176
binner,power_mw,59.2454
binner,setup_slack_ns,0.020904
binner,synth_cells,50940
binner,timed_endpoints,90153
binner,wire_length_um,574713

name,figure,value
binner,bench_any_offset_patch_cycles,5
binner,bench_backpressure_patch_cycles,5.046
binner,bench_cycles,12366
binner,bench_footprints_patch_cycles,6.44
binner,bench_off_grid_patch_cycles,5.004
binner,bench_patch_cycles,5.004
binner,bench_rated_patch_cycles,5.004
binner,bench_workload_from_ns,412.2
binner,bench_workload_to_ns,7313
binner,cell_area_um2,10789.1
binner,core_area_um2,39730.5
binner,die_area_um2,44073.4
binner,excepted_endpoints,0
binner,exceptions,1
binner,hold_slack_ns,0.005004
binner,period_ns,1.176
binner,power_mw,60.185
binner,setup_slack_ns,0.028916
binner,synth_cells,50751
binner,timed_endpoints,90371
binner,wire_length_um,571431
binner-rev2,bench_any_offset_patch_cycles,5
binner-rev2,bench_backpressure_patch_cycles,5.046
binner-rev2,bench_cycles,12366
binner-rev2,bench_footprints_patch_cycles,6.44
binner-rev2,bench_off_grid_patch_cycles,5.004
binner-rev2,bench_patch_cycles,5.004
binner-rev2,bench_rated_patch_cycles,5.004
binner-rev2,bench_workload_from_ns,412.2
binner-rev2,bench_workload_to_ns,7313
binner-rev2,cell_area_um2,10789.1
binner-rev2,core_area_um2,39730.5
binner-rev2,die_area_um2,44073.4
binner-rev2,excepted_endpoints,0
binner-rev2,exceptions,1
binner-rev2,hold_slack_ns,0.003783
binner-rev2,period_ns,1.176
binner-rev2,power_mw,60.1875
binner-rev2,setup_slack_ns,0.010051
binner-rev2,synth_cells,51360
binner-rev2,timed_endpoints,90379
binner-rev2,wire_length_um,571450
binner4,bench_any_offset_patch_cycles,5.008
binner4,bench_backpressure_patch_cycles,5.041
binner4,bench_cycles,12398
binner4,bench_footprints_patch_cycles,6.605
binner4,bench_off_grid_patch_cycles,5.191
binner4,bench_patch_cycles,5.191
binner4,bench_rated_patch_cycles,5.009
binner4,bench_workload_from_ns,412.2
binner4,bench_workload_to_ns,7322.4
binner4,cell_area_um2,7870.56
binner4,core_area_um2,35489.1
binner4,die_area_um2,39594.2
binner4,excepted_endpoints,0
binner4,exceptions,1
binner4,hold_slack_ns,0.004958
binner4,period_ns,1.176
binner4,power_mw,59.3712
binner4,setup_slack_ns,0.01224
binner4,synth_cells,38143
binner4,timed_endpoints,64752
binner4,wire_length_um,412481

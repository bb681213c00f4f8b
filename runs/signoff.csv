name,figure,value
binner,bench_backpressure_patch_cycles,5.021
binner,bench_cycles,12370
binner,bench_footprints_patch_cycles,6.439
binner,bench_patch_cycles,6.35
binner,bench_rated_patch_cycles,5.004
binner,bench_workload_from_ns,412.2
binner,bench_workload_to_ns,7313
binner,cell_area_um2,10792.6
binner,core_area_um2,39730.5
binner,die_area_um2,44073.4
binner,excepted_endpoints,0
binner,exceptions,1
binner,hold_slack_ns,0.004923
binner,period_ns,1.176
binner,power_mw,60.1171
binner,setup_slack_ns,0.030432
binner,synth_cells,50800
binner,timed_endpoints,90271
binner,wire_length_um,559705
binner-rev2,bench_backpressure_patch_cycles,5.021
binner-rev2,bench_cycles,12370
binner-rev2,bench_footprints_patch_cycles,6.439
binner-rev2,bench_patch_cycles,6.35
binner-rev2,bench_rated_patch_cycles,5.004
binner-rev2,bench_workload_from_ns,412.2
binner-rev2,bench_workload_to_ns,7313
binner-rev2,cell_area_um2,10792.6
binner-rev2,core_area_um2,39730.5
binner-rev2,die_area_um2,44073.4
binner-rev2,excepted_endpoints,0
binner-rev2,exceptions,1
binner-rev2,hold_slack_ns,0.004923
binner-rev2,period_ns,1.176
binner-rev2,power_mw,60.1175
binner-rev2,setup_slack_ns,0.030131
binner-rev2,synth_cells,50944
binner-rev2,timed_endpoints,90279
binner-rev2,wire_length_um,559804
binner4,bench_backpressure_patch_cycles,5.068
binner4,bench_cycles,12416
binner4,bench_footprints_patch_cycles,6.605
binner4,bench_patch_cycles,5.613
binner4,bench_rated_patch_cycles,5.011
binner4,bench_workload_from_ns,412.2
binner4,bench_workload_to_ns,7324.7
binner4,cell_area_um2,7834.64
binner4,core_area_um2,35489.1
binner4,die_area_um2,39594.2
binner4,excepted_endpoints,0
binner4,exceptions,1
binner4,hold_slack_ns,0.004905
binner4,period_ns,1.176
binner4,power_mw,59.3444
binner4,setup_slack_ns,0.037895
binner4,synth_cells,38115
binner4,timed_endpoints,64875
binner4,wire_length_um,413360

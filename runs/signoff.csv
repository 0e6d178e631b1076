name,figure,value
ostrich_rwe,bench_crop_cycles,3136
ostrich_rwe,bench_lanes,4
ostrich_rwe,cell_area_um2,15344.9
ostrich_rwe,core_area_um2,31056.1
ostrich_rwe,crop_overhead_cycles,0
ostrich_rwe,die_area_um2,32639.6
ostrich_rwe,excepted_endpoints,5020
ostrich_rwe,exceptions,8
ostrich_rwe,hold_slack_ns,0.00719
ostrich_rwe,max_delays_ns,0.714
ostrich_rwe,period_ns,0.714
ostrich_rwe,power_mw,228.907
ostrich_rwe,setup_slack_ns,0.024071
ostrich_rwe,synth_cells,81921
ostrich_rwe,timed_endpoints,62528
ostrich_rwe,wire_length_um,637644
ostrich_rwe_eco,bench_crop_cycles,3136
ostrich_rwe_eco,bench_lanes,4
ostrich_rwe_eco,cell_area_um2,15404.7
ostrich_rwe_eco,core_area_um2,31056.1
ostrich_rwe_eco,crop_overhead_cycles,0
ostrich_rwe_eco,die_area_um2,32639.6
ostrich_rwe_eco,excepted_endpoints,5020
ostrich_rwe_eco,exceptions,8
ostrich_rwe_eco,hold_slack_ns,0.007276
ostrich_rwe_eco,max_delays_ns,0.714
ostrich_rwe_eco,period_ns,0.714
ostrich_rwe_eco,power_mw,228.539
ostrich_rwe_eco,setup_slack_ns,0.02406
ostrich_rwe_eco,synth_cells,83078
ostrich_rwe_eco,timed_endpoints,62528
ostrich_rwe_eco,wire_length_um,638525
ostrich_rwe_grade,bench_crop_cycles,3136
ostrich_rwe_grade,bench_lanes,4
ostrich_rwe_grade,cell_area_um2,15573.9
ostrich_rwe_grade,core_area_um2,31056.1
ostrich_rwe_grade,crop_overhead_cycles,0
ostrich_rwe_grade,die_area_um2,32639.6
ostrich_rwe_grade,excepted_endpoints,5024
ostrich_rwe_grade,exceptions,8
ostrich_rwe_grade,hold_slack_ns,0.007429
ostrich_rwe_grade,max_delays_ns,0.666
ostrich_rwe_grade,period_ns,0.666
ostrich_rwe_grade,power_mw,243.433
ostrich_rwe_grade,setup_slack_ns,0.018742
ostrich_rwe_grade,synth_cells,83998
ostrich_rwe_grade,timed_endpoints,62594
ostrich_rwe_grade,wire_length_um,633974
ostrich_rwe_metal,bench_crop_cycles,3136
ostrich_rwe_metal,bench_lanes,4
ostrich_rwe_metal,cell_area_um2,15404.7
ostrich_rwe_metal,core_area_um2,31056.1
ostrich_rwe_metal,crop_overhead_cycles,0
ostrich_rwe_metal,die_area_um2,32639.6
ostrich_rwe_metal,excepted_endpoints,5024
ostrich_rwe_metal,exceptions,8
ostrich_rwe_metal,hold_slack_ns,0.007276
ostrich_rwe_metal,max_delays_ns,0.714
ostrich_rwe_metal,period_ns,0.714
ostrich_rwe_metal,power_mw,228.542
ostrich_rwe_metal,setup_slack_ns,0.024052
ostrich_rwe_metal,synth_cells,82326
ostrich_rwe_metal,timed_endpoints,62532
ostrich_rwe_metal,wire_length_um,638825

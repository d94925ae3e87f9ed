name,figure,value
vmu_tile,bench_ahb_wait_max,11
vmu_tile,bench_idle_end_ns,6197.01
vmu_tile,bench_idle_start_ns,5819.41
vmu_tile,bench_lanes,16
vmu_tile,bench_load_end_ns,5772.21
vmu_tile,bench_load_start_ns,2810.88
vmu_tile,bench_ops_per_cycle,1
vmu_tile,bench_rate_run12,0.8614
vmu_tile,bench_rate_run16,1
vmu_tile,bench_rate_run64_demand,0.9552
vmu_tile,bench_rate_run8,0.6724
vmu_tile,cell_area_um2,2282.73
vmu_tile,core_area_um2,3940.33
vmu_tile,die_area_um2,4217.24
vmu_tile,excepted_endpoints,0
vmu_tile,exceptions,4
vmu_tile,hold_slack_ns,0.006188
vmu_tile,period_ns,0.943
vmu_tile,power_mw,4.95248
vmu_tile,setup_slack_ns,0.088636
vmu_tile,synth_cells,15395
vmu_tile,timed_endpoints,6692
vmu_tile,wire_length_um,58446.9
vmu_tile_eco,bench_ahb_wait_max,11
vmu_tile_eco,bench_idle_end_ns,6197.01
vmu_tile_eco,bench_idle_start_ns,5819.41
vmu_tile_eco,bench_lanes,16
vmu_tile_eco,bench_load_end_ns,5772.21
vmu_tile_eco,bench_load_start_ns,2810.88
vmu_tile_eco,bench_ops_per_cycle,1
vmu_tile_eco,bench_rate_run12,0.8614
vmu_tile_eco,bench_rate_run16,1
vmu_tile_eco,bench_rate_run64_demand,0.9552
vmu_tile_eco,bench_rate_run8,0.6724
vmu_tile_eco,cell_area_um2,2282.73
vmu_tile_eco,core_area_um2,3940.33
vmu_tile_eco,die_area_um2,4217.24
vmu_tile_eco,excepted_endpoints,0
vmu_tile_eco,exceptions,4
vmu_tile_eco,hold_slack_ns,0.006107
vmu_tile_eco,period_ns,0.943
vmu_tile_eco,power_mw,4.68923
vmu_tile_eco,setup_slack_ns,0.083966
vmu_tile_eco,synth_cells,15395
vmu_tile_eco,timed_endpoints,6692
vmu_tile_eco,wire_length_um,58446.9
vmu_top,bench_ahb_wait_max,11
vmu_top,bench_idle_end_ns,6197.01
vmu_top,bench_idle_start_ns,5819.41
vmu_top,bench_lanes,16
vmu_top,bench_load_end_ns,5772.21
vmu_top,bench_load_start_ns,2810.88
vmu_top,bench_ops_per_cycle,1
vmu_top,bench_rate_run12,0.8614
vmu_top,bench_rate_run16,1
vmu_top,bench_rate_run64_demand,0.9552
vmu_top,bench_rate_run8,0.6724
vmu_top,cell_area_um2,4388.36
vmu_top,core_area_um2,98972.1
vmu_top,die_area_um2,99821.7
vmu_top,excepted_endpoints,464
vmu_top,exceptions,16
vmu_top,hold_slack_ns,0.003011
vmu_top,max_delays_ns,0.943
vmu_top,period_ns,0.943
vmu_top,power_mw,116.355
vmu_top,setup_slack_ns,0.050989
vmu_top,synth_cells,17772
vmu_top,timed_endpoints,34590
vmu_top,wire_length_um,419744
vmu_top_eco,bench_ahb_wait_max,11
vmu_top_eco,bench_idle_end_ns,6197.01
vmu_top_eco,bench_idle_start_ns,5819.41
vmu_top_eco,bench_lanes,16
vmu_top_eco,bench_load_end_ns,5772.21
vmu_top_eco,bench_load_start_ns,2810.88
vmu_top_eco,bench_ops_per_cycle,1
vmu_top_eco,bench_rate_run12,0.8614
vmu_top_eco,bench_rate_run16,1
vmu_top_eco,bench_rate_run64_demand,0.9552
vmu_top_eco,bench_rate_run8,0.6724
vmu_top_eco,cell_area_um2,4388.36
vmu_top_eco,core_area_um2,98972.1
vmu_top_eco,die_area_um2,99821.7
vmu_top_eco,excepted_endpoints,464
vmu_top_eco,exceptions,16
vmu_top_eco,hold_slack_ns,0.003936
vmu_top_eco,max_delays_ns,0.943
vmu_top_eco,period_ns,0.943
vmu_top_eco,power_mw,111.884
vmu_top_eco,setup_slack_ns,0.04627
vmu_top_eco,synth_cells,17772
vmu_top_eco,timed_endpoints,34590
vmu_top_eco,wire_length_um,419744

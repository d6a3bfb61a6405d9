name,figure,value
aachen_ldc,bench_cycles,13178
aachen_ldc,bench_hit_pixels_per_cycle,2
aachen_ldc,bench_idle_end_ns,20995
aachen_ldc,bench_idle_start_ns,995
aachen_ldc,bench_magnified_longest_rready_wait,9
aachen_ldc,bench_sheared_pixels_per_cycle,1.8889
aachen_ldc,bench_sustained_pixels_per_cycle,1.8237
aachen_ldc,bench_virus_cycles,13178
aachen_ldc,bench_virus_end_ns,13921
aachen_ldc,bench_virus_start_ns,744
aachen_ldc,cell_area_um2,23929.4
aachen_ldc,core_area_um2,70802.1
aachen_ldc,die_area_um2,73168.7
aachen_ldc,excepted_endpoints,8
aachen_ldc,exceptions,6
aachen_ldc,hold_slack_ns,0.005092
aachen_ldc,max_delays_ns,1
aachen_ldc,period_ns,1
aachen_ldc,power_mw,98.0638
aachen_ldc,setup_slack_ns,0.006168
aachen_ldc,synth_cells,173448
aachen_ldc,timed_endpoints,80460
aachen_ldc,wire_length_um,1.10308e+06

name,figure,value
aachen_ldc,bench_cycles,9016
aachen_ldc,bench_hit_pixels_per_cycle,2
aachen_ldc,bench_idle_end_ns,20995
aachen_ldc,bench_idle_start_ns,995
aachen_ldc,bench_magnified_longest_rready_wait,10
aachen_ldc,bench_sheared_pixels_per_cycle,2
aachen_ldc,bench_stripe_0_pixels_per_cycle,2
aachen_ldc,bench_stripe_1792_pixels_per_cycle,2
aachen_ldc,bench_stripe_3712_pixels_per_cycle,2
aachen_ldc,bench_sustained_pixels_per_cycle,2
aachen_ldc,bench_virus_cycles,9016
aachen_ldc,bench_virus_end_ns,9759
aachen_ldc,bench_virus_start_ns,744
aachen_ldc,bench_window_pixels_per_cycle,2
aachen_ldc,cell_area_um2,24774.5
aachen_ldc,core_area_um2,70802.1
aachen_ldc,die_area_um2,73168.7
aachen_ldc,excepted_endpoints,8
aachen_ldc,exceptions,6
aachen_ldc,hold_slack_ns,0.005041
aachen_ldc,max_delays_ns,1
aachen_ldc,period_ns,1
aachen_ldc,power_mw,101.347
aachen_ldc,setup_slack_ns,0.00714
aachen_ldc,synth_cells,176768
aachen_ldc,timed_endpoints,82356
aachen_ldc,wire_length_um,1.19088e+06

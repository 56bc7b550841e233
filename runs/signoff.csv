name,figure,value
mme_slice,bench_cycles,5912
mme_slice,bench_full_from_ns,1269
mme_slice,bench_full_to_ns,5658
mme_slice,bench_idle_from_ns,1339
mme_slice,bench_idle_to_ns,5611
mme_slice,bench_macs_per_cycle,382.506
mme_slice,cell_area_um2,4488.21
mme_slice,core_area_um2,7255.94
mme_slice,die_area_um2,7323.13
mme_slice,excepted_endpoints,0
mme_slice,exceptions,2
mme_slice,hold_slack_ns,0.002128
mme_slice,period_ns,1.0667
mme_slice,power_mw,10.5641
mme_slice,setup_slack_ns,0.038767
mme_slice,synth_cells,30021
mme_slice,timed_endpoints,19336
mme_slice,wire_length_um,140196
padang_mme,bench_cycles,5912
padang_mme,bench_full_from_ns,1269
padang_mme,bench_full_to_ns,5658
padang_mme,bench_idle_from_ns,1339
padang_mme,bench_idle_to_ns,5611
padang_mme,bench_macs_per_cycle,382.506
padang_mme,cell_area_um2,6229.51
padang_mme,core_area_um2,75309.8
padang_mme,die_area_um2,76619.9
padang_mme,excepted_endpoints,576
padang_mme,exceptions,16
padang_mme,hold_slack_ns,0.00483
padang_mme,max_delays_ns,1
padang_mme,period_ns,1.0667
padang_mme,power_mw,100.153
padang_mme,setup_slack_ns,0.024812
padang_mme,synth_cells,37331
padang_mme,timed_endpoints,35978
padang_mme,wire_length_um,381788
padang_mme_1_1,bench_cycles,5914
padang_mme_1_1,bench_idle_from_ns,1339
padang_mme_1_1,bench_idle_to_ns,5603
padang_mme_1_1,bench_macs_per_cycle,382.506
padang_mme_1_1,cell_area_um2,6215.59
padang_mme_1_1,core_area_um2,75309.8
padang_mme_1_1,die_area_um2,76619.9
padang_mme_1_1,excepted_endpoints,570
padang_mme_1_1,exceptions,14
padang_mme_1_1,hold_slack_ns,0.005004
padang_mme_1_1,max_delays_ns,1
padang_mme_1_1,period_ns,1.0667
padang_mme_1_1,power_mw,88.2916
padang_mme_1_1,setup_slack_ns,0.014216
padang_mme_1_1,synth_cells,37413
padang_mme_1_1,timed_endpoints,36106
padang_mme_1_1,wire_length_um,359108

name,figure,value
mme_slice,bench_cycles,5914
mme_slice,bench_idle_from_ns,1339
mme_slice,bench_idle_to_ns,5603
mme_slice,bench_macs_per_cycle,382.506
mme_slice,cell_area_um2,4488.21
mme_slice,core_area_um2,7255.94
mme_slice,die_area_um2,7323.13
mme_slice,excepted_endpoints,0
mme_slice,exceptions,2
mme_slice,hold_slack_ns,0.002128
mme_slice,period_ns,1.0667
mme_slice,power_mw,9.31393
mme_slice,setup_slack_ns,0.038767
mme_slice,synth_cells,30021
mme_slice,timed_endpoints,19336
mme_slice,wire_length_um,140196

name,figure,value
fpu_tile,bench_ack_offset_cycles,2
fpu_tile,bench_fma_latency_cycles,8
fpu_tile,bench_fma_per_cycle,16
fpu_tile,cell_area_um2,1366.16
fpu_tile,core_area_um2,1861.57
fpu_tile,die_area_um2,1961.88
fpu_tile,excepted_endpoints,0
fpu_tile,exceptions,2
fpu_tile,hold_slack_ns,0.006558
fpu_tile,period_ns,0.952
fpu_tile,power_mw,4.70417
fpu_tile,setup_slack_ns,0.025909
fpu_tile,synth_cells,9631
fpu_tile,timed_endpoints,4216
fpu_tile,wire_length_um,46903.2
smelt_fpu,bench_ack_offset_cycles,2
smelt_fpu,bench_fma_latency_cycles,8
smelt_fpu,bench_fma_per_cycle,16
smelt_fpu,cell_area_um2,8623.84
smelt_fpu,core_area_um2,55504.3
smelt_fpu,die_area_um2,56045.5
smelt_fpu,excepted_endpoints,0
smelt_fpu,exceptions,2
smelt_fpu,gflops,33.6134
smelt_fpu,hold_slack_ns,0.005687
smelt_fpu,period_ns,0.952
smelt_fpu,power_mw,111.477
smelt_fpu,setup_slack_ns,0.034073
smelt_fpu,synth_cells,34211
smelt_fpu,timed_endpoints,35976
smelt_fpu,wire_length_um,1.09464e+06

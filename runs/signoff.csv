name,figure,value
tmu_slice,bench_cycles,2944
tmu_slice,bench_drain_phase_throughput_pct,100.01
tmu_slice,bench_drain_throughput_pct,100.06
tmu_slice,bench_quad_throughput_pct,99.95
tmu_slice,cell_area_um2,9056.09
tmu_slice,core_area_um2,28004.1
tmu_slice,die_area_um2,28731.9
tmu_slice,excepted_endpoints,0
tmu_slice,exceptions,1
tmu_slice,hold_slack_ns,0.003188
tmu_slice,period_ns,0.888
tmu_slice,power_mw,55.4911
tmu_slice,setup_slack_ns,0.005891
tmu_slice,synth_cells,55841
tmu_slice,timed_endpoints,50898
tmu_slice,wire_length_um,470426

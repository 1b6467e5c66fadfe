name,figure,value
rxdsp,bench_decision_bits_per_cycle,200
rxdsp,bench_lane_skew_ns,55
rxdsp,bench_pe_latency_cycles,12
rxdsp,bench_slips,0
rxdsp,bench_workload_cycles,40000
rxdsp,cell_area_um2,2917.62
rxdsp,core_area_um2,91359.5
rxdsp,die_area_um2,92914
rxdsp,excepted_endpoints,2388
rxdsp,exceptions,17
rxdsp,hold_slack_ns,0.007434
rxdsp,max_delays_ns,0.7
rxdsp,period_ns,0.941
rxdsp,power_mw,185.306
rxdsp,setup_slack_ns,0.044781
rxdsp,synth_cells,13660
rxdsp,timed_endpoints,16510
rxdsp,wire_length_um,259990
rxdsp_lane,bench_decision_bits_per_cycle,200
rxdsp_lane,bench_lane_skew_ns,55
rxdsp_lane,bench_pe_latency_cycles,12
rxdsp_lane,bench_slips,0
rxdsp_lane,bench_workload_cycles,40000
rxdsp_lane,cell_area_um2,6568.44
rxdsp_lane,core_area_um2,9980.01
rxdsp_lane,die_area_um2,10416.2
rxdsp_lane,excepted_endpoints,1262
rxdsp_lane,exceptions,24
rxdsp_lane,hold_slack_ns,0.0133
rxdsp_lane,max_delays_ns,0.7
rxdsp_lane,period_ns,0.941
rxdsp_lane,power_mw,27.08
rxdsp_lane,setup_slack_ns,0.006353
rxdsp_lane,synth_cells,37556
rxdsp_lane,timed_endpoints,29710
rxdsp_lane,wire_length_um,208281

name,figure,value
rxdsp,bench_decision_bits_per_cycle,200
rxdsp,bench_lane_skew_ns,55
rxdsp,bench_pe_latency_cycles,12
rxdsp,bench_slips,0
rxdsp,bench_workload_cycles,40000
rxdsp,cell_area_um2,3247.04
rxdsp,core_area_um2,86340.7
rxdsp,die_area_um2,87851.8
rxdsp,excepted_endpoints,2388
rxdsp,exceptions,17
rxdsp,hold_slack_ns,0.014037
rxdsp,max_delays_ns,0.7
rxdsp,period_ns,0.941
rxdsp,power_mw,168.28
rxdsp,setup_slack_ns,0.039108
rxdsp,synth_cells,13714
rxdsp,timed_endpoints,16542
rxdsp,wire_length_um,265427
rxdsp_lane,bench_decision_bits_per_cycle,200
rxdsp_lane,bench_lane_skew_ns,55
rxdsp_lane,bench_pe_latency_cycles,12
rxdsp_lane,bench_slips,0
rxdsp_lane,bench_workload_cycles,40000
rxdsp_lane,cell_area_um2,6501.97
rxdsp_lane,core_area_um2,9343.16
rxdsp_lane,die_area_um2,9765.39
rxdsp_lane,excepted_endpoints,1262
rxdsp_lane,exceptions,24
rxdsp_lane,hold_slack_ns,0.012298
rxdsp_lane,max_delays_ns,0.7
rxdsp_lane,period_ns,0.941
rxdsp_lane,power_mw,22.5958
rxdsp_lane,setup_slack_ns,0.032233
rxdsp_lane,synth_cells,35703
rxdsp_lane,timed_endpoints,29812
rxdsp_lane,wire_length_um,204358

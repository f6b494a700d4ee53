name,figure,value
chambal_rsb,bench_completion_latency_cycles,7
chambal_rsb,bench_full_rate_from_ns,2468
chambal_rsb,bench_full_rate_to_ns,4468
chambal_rsb,bench_hop_latency_cycles,6
chambal_rsb,bench_responses_per_ring_cycle,1
chambal_rsb,bench_snoops_per_ring_cycle,1
chambal_rsb,cell_area_um2,1561.91
chambal_rsb,core_area_um2,40688.4
chambal_rsb,die_area_um2,41189.2
chambal_rsb,excepted_endpoints,532
chambal_rsb,exceptions,16
chambal_rsb,hold_slack_ns,0.012922
chambal_rsb,max_delays_ns,1
chambal_rsb,period_ns,1
chambal_rsb,power_mw,110.104
chambal_rsb,setup_slack_ns,0.018623
chambal_rsb,synth_cells,4550
chambal_rsb,timed_endpoints,10302
chambal_rsb,wire_length_um,179829
chambal_rsb_corridor,bench_completion_latency_cycles,7
chambal_rsb_corridor,bench_full_rate_from_ns,2468
chambal_rsb_corridor,bench_full_rate_to_ns,4468
chambal_rsb_corridor,bench_hop_latency_cycles,6
chambal_rsb_corridor,bench_responses_per_ring_cycle,1
chambal_rsb_corridor,bench_snoops_per_ring_cycle,1
chambal_rsb_corridor,cell_area_um2,1312.52
chambal_rsb_corridor,core_area_um2,40688.4
chambal_rsb_corridor,die_area_um2,41189.2
chambal_rsb_corridor,excepted_endpoints,452
chambal_rsb_corridor,exceptions,16
chambal_rsb_corridor,hold_slack_ns,0.010926
chambal_rsb_corridor,max_delays_ns,1
chambal_rsb_corridor,period_ns,1
chambal_rsb_corridor,power_mw,107.79
chambal_rsb_corridor,setup_slack_ns,0.025073
chambal_rsb_corridor,synth_cells,4235
chambal_rsb_corridor,timed_endpoints,9966
chambal_rsb_corridor,wire_length_um,145873
chambal_rsb_timeout,bench_completion_latency_cycles,7
chambal_rsb_timeout,bench_full_rate_from_ns,2468
chambal_rsb_timeout,bench_full_rate_to_ns,4468
chambal_rsb_timeout,bench_hop_latency_cycles,6
chambal_rsb_timeout,bench_responses_per_ring_cycle,1
chambal_rsb_timeout,bench_snoops_per_ring_cycle,1
chambal_rsb_timeout,cell_area_um2,1581.22
chambal_rsb_timeout,core_area_um2,40688.4
chambal_rsb_timeout,die_area_um2,41189.2
chambal_rsb_timeout,excepted_endpoints,532
chambal_rsb_timeout,exceptions,16
chambal_rsb_timeout,hold_slack_ns,0.011239
chambal_rsb_timeout,max_delays_ns,1
chambal_rsb_timeout,period_ns,1
chambal_rsb_timeout,power_mw,108.61
chambal_rsb_timeout,setup_slack_ns,0.011435
chambal_rsb_timeout,synth_cells,6123
chambal_rsb_timeout,timed_endpoints,11194
chambal_rsb_timeout,wire_length_um,161211
ring_stop,bench_completion_latency_cycles,7
ring_stop,bench_full_rate_from_ns,2468
ring_stop,bench_full_rate_to_ns,4468
ring_stop,bench_hop_latency_cycles,6
ring_stop,bench_responses_per_ring_cycle,1
ring_stop,bench_snoops_per_ring_cycle,1
ring_stop,cell_area_um2,3077.79
ring_stop,core_area_um2,6659.68
ring_stop,die_area_um2,7041.79
ring_stop,excepted_endpoints,0
ring_stop,exceptions,4
ring_stop,hold_slack_ns,0.015083
ring_stop,period_ns,1
ring_stop,power_mw,21.8898
ring_stop,setup_slack_ns,0.034756
ring_stop,synth_cells,18944
ring_stop,timed_endpoints,16638
ring_stop,wire_length_um,173905

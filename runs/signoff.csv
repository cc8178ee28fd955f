name,figure,value
amo_slice,bench_cycles,5673
amo_slice,bench_hot_rate_port0,0.2607
amo_slice,bench_hot_rate_port1,0.262
amo_slice,bench_idle_end_ns,5458.8
amo_slice,bench_idle_start_ns,458.8
amo_slice,bench_isolated_latency_cycles,16
amo_slice,bench_max_latency_cycles,19
amo_slice,bench_one_slice_max_latency_cycles,19
amo_slice,bench_requests_per_cycle,2
amo_slice,bench_spread_max_latency_cycles,16
amo_slice,bench_turns_slice0_lead_spread,1
amo_slice,bench_turns_slice1_lead_spread,1
amo_slice,bench_turns_slice2_lead_spread,1
amo_slice,bench_turns_slice3_lead_spread,1
amo_slice,bench_workload_end_ns,6633.8
amo_slice,bench_workload_start_ns,1633.8
amo_slice,cell_area_um2,7130.76
amo_slice,core_area_um2,20169.7
amo_slice,die_area_um2,20632.4
amo_slice,excepted_endpoints,0
amo_slice,exceptions,4
amo_slice,hold_slack_ns,0.000297
amo_slice,period_ns,1.25
amo_slice,power_mw,18.6737
amo_slice,setup_slack_ns,0.026959
amo_slice,synth_cells,48466
amo_slice,timed_endpoints,25532
amo_slice,wire_length_um,418267
amo_top,bench_cycles,5673
amo_top,bench_hot_rate_port0,0.2607
amo_top,bench_hot_rate_port1,0.262
amo_top,bench_idle_end_ns,5458.8
amo_top,bench_idle_start_ns,458.8
amo_top,bench_isolated_latency_cycles,16
amo_top,bench_max_latency_cycles,19
amo_top,bench_one_slice_max_latency_cycles,19
amo_top,bench_requests_per_cycle,2
amo_top,bench_spread_max_latency_cycles,16
amo_top,bench_turns_slice0_lead_spread,1
amo_top,bench_turns_slice1_lead_spread,1
amo_top,bench_turns_slice2_lead_spread,1
amo_top,bench_turns_slice3_lead_spread,1
amo_top,bench_workload_end_ns,6633.8
amo_top,bench_workload_start_ns,1633.8
amo_top,cell_area_um2,1815.94
amo_top,core_area_um2,97057.1
amo_top,die_area_um2,98408.7
amo_top,excepted_endpoints,0
amo_top,exceptions,4
amo_top,hold_slack_ns,0.009028
amo_top,period_ns,1.25
amo_top,power_mw,91.8703
amo_top,setup_slack_ns,0.062318
amo_top,synth_cells,10658
amo_top,timed_endpoints,7350
amo_top,wire_length_um,134087

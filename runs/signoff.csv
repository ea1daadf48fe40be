name,figure,value
honiton_noc,bench_request_flits_per_cycle,1
honiton_noc,bench_request_latency_cycles,6
honiton_noc,bench_response_flits_per_cycle,1
honiton_noc,bench_response_latency_cycles,2
honiton_noc,bench_stream_flits_per_cycle,1
honiton_noc,cell_area_um2,9038.07
honiton_noc,core_area_um2,22937.7
honiton_noc,die_area_um2,24568.3
honiton_noc,excepted_endpoints,28202
honiton_noc,exceptions,19
honiton_noc,hold_slack_ns,0.003216
honiton_noc,max_delays_ns,17.1765
honiton_noc,period_ns,1.1765
honiton_noc,power_mw,92.5228
honiton_noc,setup_slack_ns,0.006385
honiton_noc,synth_cells,55182
honiton_noc,timed_endpoints,55393
honiton_noc,wire_length_um,488169
honiton_noc_rev_b,bench_request_flits_per_cycle,1
honiton_noc_rev_b,bench_request_latency_cycles,6
honiton_noc_rev_b,bench_response_flits_per_cycle,1
honiton_noc_rev_b,bench_response_latency_cycles,2
honiton_noc_rev_b,bench_stream_flits_per_cycle,1
honiton_noc_rev_b,cell_area_um2,9193.64
honiton_noc_rev_b,core_area_um2,22937.7
honiton_noc_rev_b,die_area_um2,24568.3
honiton_noc_rev_b,excepted_endpoints,28202
honiton_noc_rev_b,exceptions,19
honiton_noc_rev_b,hold_slack_ns,0.00068
honiton_noc_rev_b,max_delays_ns,17.1765
honiton_noc_rev_b,period_ns,1.1765
honiton_noc_rev_b,power_mw,93.2645
honiton_noc_rev_b,setup_slack_ns,0.014385
honiton_noc_rev_b,synth_cells,55182
honiton_noc_rev_b,timed_endpoints,55393
honiton_noc_rev_b,wire_length_um,610911

name,figure,value
defrag,bench_cycles,6908
defrag,bench_egress_gbps,544.1
defrag,bench_latency_cycles,71
defrag,bench_steady_from_ns,3819
defrag,bench_steady_to_ns,6199
defrag,cell_area_um2,7204.91
defrag,core_area_um2,17006.1
defrag,die_area_um2,18083.9
defrag,excepted_endpoints,242
defrag,exceptions,20
defrag,hold_slack_ns,0.024004
defrag,max_delays_ns,6.941
defrag,period_ns,0.941
defrag,power_mw,119.276
defrag,setup_slack_ns,0.051983
defrag,synth_cells,38049
defrag,timed_endpoints,36126
defrag,wire_length_um,405805

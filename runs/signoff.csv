name,figure,value
defrag,bench_cycles,6908
defrag,bench_egress_gbps,544.1
defrag,bench_latency_cycles,71
defrag,bench_steady_from_ns,3819
defrag,bench_steady_to_ns,6199
defrag,cell_area_um2,6946.32
defrag,core_area_um2,17031.2
defrag,die_area_um2,17964
defrag,die_aspect,5
defrag,excepted_endpoints,242
defrag,exceptions,20
defrag,hold_slack_ns,0.017214
defrag,max_delays_ns,6.941
defrag,period_ns,0.941
defrag,power_mw,118.863
defrag,setup_slack_ns,0.037333
defrag,synth_cells,38049
defrag,timed_endpoints,36122
defrag,wire_length_um,409231

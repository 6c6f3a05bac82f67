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
defrag_1200,bench_cycles,7287
defrag_1200,bench_egress_gbps,614.8
defrag_1200,bench_latency_cycles,71
defrag_1200,bench_steady_from_ns,3651
defrag_1200,bench_steady_to_ns,5763
defrag_1200,cell_area_um2,7074.49
defrag_1200,core_area_um2,17031.2
defrag_1200,die_area_um2,17964
defrag_1200,die_aspect,5
defrag_1200,excepted_endpoints,242
defrag_1200,exceptions,20
defrag_1200,hold_slack_ns,0.01497
defrag_1200,max_delays_ns,6.833
defrag_1200,period_ns,0.833
defrag_1200,power_mw,134.097
defrag_1200,setup_slack_ns,0.025362
defrag_1200,synth_cells,38842
defrag_1200,timed_endpoints,36276
defrag_1200,wire_length_um,418958
defrag_1200_eco3,bench_cycles,7287
defrag_1200_eco3,bench_egress_gbps,614.8
defrag_1200_eco3,bench_latency_cycles,71
defrag_1200_eco3,bench_steady_from_ns,3651
defrag_1200_eco3,bench_steady_to_ns,5763
defrag_1200_eco3,cell_area_um2,7029.81
defrag_1200_eco3,core_area_um2,17031.2
defrag_1200_eco3,die_area_um2,17964
defrag_1200_eco3,die_aspect,5
defrag_1200_eco3,excepted_endpoints,364
defrag_1200_eco3,exceptions,20
defrag_1200_eco3,hold_slack_ns,0.008633
defrag_1200_eco3,max_delays_ns,6.833
defrag_1200_eco3,period_ns,0.833
defrag_1200_eco3,power_mw,76.7756
defrag_1200_eco3,setup_slack_ns,0.007757
defrag_1200_eco3,synth_cells,39528
defrag_1200_eco3,timed_endpoints,36378
defrag_1200_eco3,wire_length_um,439115
defrag_1200_lp,bench_cycles,7287
defrag_1200_lp,bench_egress_gbps,614.8
defrag_1200_lp,bench_latency_cycles,71
defrag_1200_lp,bench_steady_from_ns,3651
defrag_1200_lp,bench_steady_to_ns,5763
defrag_1200_lp,cell_area_um2,7113.23
defrag_1200_lp,core_area_um2,17031.2
defrag_1200_lp,die_area_um2,17964
defrag_1200_lp,die_aspect,5
defrag_1200_lp,excepted_endpoints,364
defrag_1200_lp,exceptions,20
defrag_1200_lp,hold_slack_ns,0.015849
defrag_1200_lp,max_delays_ns,6.833
defrag_1200_lp,period_ns,0.833
defrag_1200_lp,power_mw,76.9098
defrag_1200_lp,setup_slack_ns,0.03471
defrag_1200_lp,synth_cells,38900
defrag_1200_lp,timed_endpoints,36492
defrag_1200_lp,wire_length_um,424503
defrag_1200_lp_respin,bench_cycles,7287
defrag_1200_lp_respin,bench_egress_gbps,614.8
defrag_1200_lp_respin,bench_latency_cycles,71
defrag_1200_lp_respin,bench_steady_from_ns,3651
defrag_1200_lp_respin,bench_steady_to_ns,5763
defrag_1200_lp_respin,cell_area_um2,6923.56
defrag_1200_lp_respin,core_area_um2,17031.2
defrag_1200_lp_respin,die_area_um2,17964
defrag_1200_lp_respin,die_aspect,5
defrag_1200_lp_respin,excepted_endpoints,364
defrag_1200_lp_respin,exceptions,20
defrag_1200_lp_respin,hold_slack_ns,0.008949
defrag_1200_lp_respin,max_delays_ns,6.833
defrag_1200_lp_respin,period_ns,0.833
defrag_1200_lp_respin,power_mw,76.2633
defrag_1200_lp_respin,setup_slack_ns,0.004525
defrag_1200_lp_respin,synth_cells,38900
defrag_1200_lp_respin,timed_endpoints,36492
defrag_1200_lp_respin,wire_length_um,422768
defrag_eco1,bench_cycles,6908
defrag_eco1,bench_egress_gbps,544.1
defrag_eco1,bench_latency_cycles,71
defrag_eco1,bench_steady_from_ns,3819
defrag_eco1,bench_steady_to_ns,6199
defrag_eco1,cell_area_um2,7066.36
defrag_eco1,core_area_um2,17031.2
defrag_eco1,die_area_um2,17964
defrag_eco1,die_aspect,5
defrag_eco1,excepted_endpoints,242
defrag_eco1,exceptions,20
defrag_eco1,hold_slack_ns,0.017216
defrag_eco1,max_delays_ns,6.941
defrag_eco1,period_ns,0.941
defrag_eco1,power_mw,118.947
defrag_eco1,setup_slack_ns,0.022591
defrag_eco1,synth_cells,38948
defrag_eco1,timed_endpoints,36258
defrag_eco1,wire_length_um,429050
defrag_eco2,bench_cycles,6908
defrag_eco2,bench_egress_gbps,544.1
defrag_eco2,bench_latency_cycles,71
defrag_eco2,bench_steady_from_ns,3819
defrag_eco2,bench_steady_to_ns,6199
defrag_eco2,cell_area_um2,7066.36
defrag_eco2,core_area_um2,17031.2
defrag_eco2,die_area_um2,17964
defrag_eco2,die_aspect,5
defrag_eco2,excepted_endpoints,242
defrag_eco2,exceptions,20
defrag_eco2,hold_slack_ns,0.017216
defrag_eco2,max_delays_ns,6.941
defrag_eco2,period_ns,0.941
defrag_eco2,power_mw,118.949
defrag_eco2,setup_slack_ns,0.023105
defrag_eco2,synth_cells,39338
defrag_eco2,timed_endpoints,36258
defrag_eco2,wire_length_um,430345

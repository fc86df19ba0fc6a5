name,figure,value
tsn_bridge,bench_frame_cycles,28.49
tsn_bridge,bench_gate_latency_cycles,7
tsn_bridge,cell_area_um2,3.57513e+06
tsn_bridge,core_area_um2,7.49681e+06
tsn_bridge,die_area_um2,7.62414e+06
tsn_bridge,excepted_endpoints,17594
tsn_bridge,exceptions,16
tsn_bridge,hold_slack_ns,0.005327
tsn_bridge,max_delays_ns,48.333
tsn_bridge,period_ns,8.333
tsn_bridge,power_mw,207.405
tsn_bridge,setup_slack_ns,-0.791349
tsn_bridge,synth_cells,323315
tsn_bridge,timed_endpoints,140642
tsn_bridge,wire_length_um,1.75897e+07

name,figure,value
tsn_bridge,bench_frame_cycles,28.52
tsn_bridge,bench_gate_latency_cycles,7
tsn_bridge,cell_area_um2,3.65876e+06
tsn_bridge,core_area_um2,7.49681e+06
tsn_bridge,die_area_um2,7.62414e+06
tsn_bridge,excepted_endpoints,18188
tsn_bridge,exceptions,16
tsn_bridge,hold_slack_ns,-0.018396
tsn_bridge,max_delays_ns,48.333
tsn_bridge,period_ns,8.333
tsn_bridge,power_mw,200.18
tsn_bridge,setup_slack_ns,-0.289669
tsn_bridge,synth_cells,131269
tsn_bridge,timed_endpoints,153257
tsn_bridge,wire_length_um,1.59693e+07

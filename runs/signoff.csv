name,figure,value
vocoder,bench_cycles,242169
vocoder,bench_lane_busy_pct,87.7
vocoder,cell_area_um2,9162.52
vocoder,core_area_um2,31606.6
vocoder,die_area_um2,33184.2
vocoder,excepted_endpoints,308
vocoder,exceptions,14
vocoder,hold_slack_ns,0.012263
vocoder,max_delays_ns,1
vocoder,period_ns,1
vocoder,power_mw,54.3976
vocoder,setup_slack_ns,0.122183
vocoder,synth_cells,48389
vocoder,timed_endpoints,48154
vocoder,wire_length_um,484228
vocoder_1g1,bench_cycles,242180
vocoder_1g1,bench_lane_busy_pct,87.7
vocoder_1g1,cell_area_um2,9162.52
vocoder_1g1,core_area_um2,31606.6
vocoder_1g1,die_area_um2,33184.2
vocoder_1g1,excepted_endpoints,308
vocoder_1g1,exceptions,14
vocoder_1g1,hold_slack_ns,0.012263
vocoder_1g1,max_delays_ns,1.909
vocoder_1g1,period_ns,0.909
vocoder_1g1,power_mw,59.6372
vocoder_1g1,setup_slack_ns,0.031183
vocoder_1g1,synth_cells,48389
vocoder_1g1,timed_endpoints,48154
vocoder_1g1,wire_length_um,484228

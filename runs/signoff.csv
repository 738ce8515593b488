name,figure,value
vocoder,bench_cycles,242169
vocoder,bench_lane_busy_pct,87.7
vocoder,cell_area_um2,9164.33
vocoder,core_area_um2,39884.9
vocoder,die_area_um2,41654.6
vocoder,excepted_endpoints,308
vocoder,exceptions,14
vocoder,hold_slack_ns,0.008255
vocoder,max_delays_ns,1
vocoder,period_ns,1
vocoder,power_mw,72.5037
vocoder,setup_slack_ns,0.128892
vocoder,synth_cells,47911
vocoder,timed_endpoints,48134
vocoder,wire_length_um,462041
vocoder_1g1,bench_cycles,242180
vocoder_1g1,bench_lane_busy_pct,87.7
vocoder_1g1,cell_area_um2,9164.33
vocoder_1g1,core_area_um2,39884.9
vocoder_1g1,die_area_um2,41654.6
vocoder_1g1,excepted_endpoints,308
vocoder_1g1,exceptions,14
vocoder_1g1,hold_slack_ns,0.008255
vocoder_1g1,max_delays_ns,1.909
vocoder_1g1,period_ns,0.909
vocoder_1g1,power_mw,79.5458
vocoder_1g1,setup_slack_ns,0.037892
vocoder_1g1,synth_cells,47911
vocoder_1g1,timed_endpoints,48134
vocoder_1g1,wire_length_um,462041

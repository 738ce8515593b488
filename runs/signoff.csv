name,figure,value
vocoder,bench_cycles,242169
vocoder,bench_lane_busy_pct,87.7
vocoder,cell_area_um2,9147.73
vocoder,core_area_um2,31606.6
vocoder,die_area_um2,33184.2
vocoder,excepted_endpoints,308
vocoder,exceptions,14
vocoder,hold_slack_ns,0.012
vocoder,max_delays_ns,1
vocoder,period_ns,1
vocoder,power_mw,54.5927
vocoder,setup_slack_ns,0.198043
vocoder,synth_cells,47578
vocoder,timed_endpoints,48154
vocoder,wire_length_um,487337
vocoder_1g1,bench_cycles,242180
vocoder_1g1,bench_lane_busy_pct,87.7
vocoder_1g1,cell_area_um2,9147.73
vocoder_1g1,core_area_um2,31606.6
vocoder_1g1,die_area_um2,33184.2
vocoder_1g1,excepted_endpoints,308
vocoder_1g1,exceptions,14
vocoder_1g1,hold_slack_ns,0.012
vocoder_1g1,max_delays_ns,1.909
vocoder_1g1,period_ns,0.909
vocoder_1g1,power_mw,59.8478
vocoder_1g1,setup_slack_ns,0.107043
vocoder_1g1,synth_cells,47578
vocoder_1g1,timed_endpoints,48154
vocoder_1g1,wire_length_um,487337
vocoder_1g2,bench_cycles,242192
vocoder_1g2,bench_lane_busy_pct,87.7
vocoder_1g2,cell_area_um2,9147.73
vocoder_1g2,core_area_um2,31606.6
vocoder_1g2,die_area_um2,33184.2
vocoder_1g2,excepted_endpoints,308
vocoder_1g2,exceptions,14
vocoder_1g2,hold_slack_ns,0.012
vocoder_1g2,max_delays_ns,1.833
vocoder_1g2,period_ns,0.833
vocoder_1g2,power_mw,65.1333
vocoder_1g2,setup_slack_ns,0.031043
vocoder_1g2,synth_cells,47578
vocoder_1g2,timed_endpoints,48154
vocoder_1g2,wire_length_um,487337
vocoder_tall,bench_cycles,242169
vocoder_tall,bench_lane_busy_pct,87.7
vocoder_tall,cell_area_um2,9037.12
vocoder_tall,core_area_um2,31622.7
vocoder_tall,die_area_um2,33200.8
vocoder_tall,die_aspect_tall,1.40175
vocoder_tall,excepted_endpoints,308
vocoder_tall,exceptions,14
vocoder_tall,hold_slack_ns,0.012664
vocoder_tall,max_delays_ns,1
vocoder_tall,period_ns,1
vocoder_tall,power_mw,54.6661
vocoder_tall,setup_slack_ns,0.137213
vocoder_tall,synth_cells,47578
vocoder_tall,timed_endpoints,48154
vocoder_tall,wire_length_um,468149
vocoder_tall_1g1,bench_cycles,242180
vocoder_tall_1g1,bench_lane_busy_pct,87.7
vocoder_tall_1g1,cell_area_um2,9037.12
vocoder_tall_1g1,core_area_um2,31622.7
vocoder_tall_1g1,die_area_um2,33200.8
vocoder_tall_1g1,die_aspect_tall,1.40175
vocoder_tall_1g1,excepted_endpoints,308
vocoder_tall_1g1,exceptions,14
vocoder_tall_1g1,hold_slack_ns,0.012664
vocoder_tall_1g1,max_delays_ns,1.909
vocoder_tall_1g1,period_ns,0.909
vocoder_tall_1g1,power_mw,59.931
vocoder_tall_1g1,setup_slack_ns,0.046213
vocoder_tall_1g1,synth_cells,47578
vocoder_tall_1g1,timed_endpoints,48154
vocoder_tall_1g1,wire_length_um,468149

name,figure,value
cicely_trk,bench_core_cycles_per_sample,8
cicely_trk,cell_area_um2,1821.68
cicely_trk,core_area_um2,88670.1
cicely_trk,die_area_um2,90040.3
cicely_trk,excepted_endpoints,832
cicely_trk,exceptions,15
cicely_trk,hold_slack_ns,0.009591
cicely_trk,max_delays_ns,0.94117
cicely_trk,period_ns,0.94117
cicely_trk,power_mw,80.7502
cicely_trk,setup_slack_ns,0.134749
cicely_trk,synth_cells,7712
cicely_trk,timed_endpoints,10364
cicely_trk,wire_length_um,143167
cicely_trk_eco,bench_core_cycles_per_sample,8
cicely_trk_eco,cell_area_um2,1934.2
cicely_trk_eco,core_area_um2,88670.1
cicely_trk_eco,die_area_um2,90040.3
cicely_trk_eco,excepted_endpoints,996
cicely_trk_eco,exceptions,15
cicely_trk_eco,hold_slack_ns,0.009056
cicely_trk_eco,max_delays_ns,0.94117
cicely_trk_eco,period_ns,0.94117
cicely_trk_eco,power_mw,80.7583
cicely_trk_eco,setup_slack_ns,0.138723
cicely_trk_eco,synth_cells,8855
cicely_trk_eco,timed_endpoints,10914
cicely_trk_eco,wire_length_um,157309
cicely_trk_eco2,bench_core_cycles_per_sample,8
cicely_trk_eco2,cell_area_um2,1934.8
cicely_trk_eco2,core_area_um2,88670.1
cicely_trk_eco2,die_area_um2,90040.3
cicely_trk_eco2,excepted_endpoints,996
cicely_trk_eco2,exceptions,15
cicely_trk_eco2,hold_slack_ns,0.009132
cicely_trk_eco2,max_delays_ns,0.94117
cicely_trk_eco2,period_ns,0.94117
cicely_trk_eco2,power_mw,80.759
cicely_trk_eco2,setup_slack_ns,0.138672
cicely_trk_eco2,synth_cells,8828
cicely_trk_eco2,timed_endpoints,10914
cicely_trk_eco2,wire_length_um,157520
cicely_trk_lp,bench_core_cycles_per_sample,8
cicely_trk_lp,cell_area_um2,2026.27
cicely_trk_lp,core_area_um2,88670.1
cicely_trk_lp,die_area_um2,90040.3
cicely_trk_lp,excepted_endpoints,996
cicely_trk_lp,exceptions,15
cicely_trk_lp,hold_slack_ns,0.009812
cicely_trk_lp,max_delays_ns,0.94117
cicely_trk_lp,period_ns,0.94117
cicely_trk_lp,power_mw,36.2599
cicely_trk_lp,setup_slack_ns,0.090093
cicely_trk_lp,synth_cells,9087
cicely_trk_lp,timed_endpoints,10987
cicely_trk_lp,wire_length_um,151625
trk_lane,bench_core_cycles_per_sample,8
trk_lane,cell_area_um2,4452.32
trk_lane,core_area_um2,7583.47
trk_lane,die_area_um2,7965.11
trk_lane,excepted_endpoints,2540
trk_lane,exceptions,15
trk_lane,hold_slack_ns,0.008358
trk_lane,max_delays_ns,0.94117
trk_lane,period_ns,0.94117
trk_lane,power_mw,7.6033
trk_lane,setup_slack_ns,0.075118
trk_lane,synth_cells,24049
trk_lane,timed_endpoints,27318
trk_lane,wire_length_um,159314
trk_lane_lp,bench_core_cycles_per_sample,8
trk_lane_lp,cell_area_um2,4532.97
trk_lane_lp,core_area_um2,7583.47
trk_lane_lp,die_area_um2,7965.11
trk_lane_lp,excepted_endpoints,2540
trk_lane_lp,exceptions,15
trk_lane_lp,hold_slack_ns,0.006172
trk_lane_lp,max_delays_ns,0.94117
trk_lane_lp,period_ns,0.94117
trk_lane_lp,power_mw,2.731
trk_lane_lp,setup_slack_ns,0.058648
trk_lane_lp,synth_cells,24250
trk_lane_lp,timed_endpoints,27439
trk_lane_lp,wire_length_um,174675

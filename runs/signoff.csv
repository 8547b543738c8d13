name,figure,value
ocm,bench_lane_occupancy_permille,1000
ocm,bench_subcarriers_per_kcycle,2000
ocm,cell_area_um2,11963.5
ocm,core_area_um2,63827.2
ocm,die_area_um2,65170.9
ocm,excepted_endpoints,1350
ocm,exceptions,38
ocm,hold_slack_ns,0.005332
ocm,max_delays_ns,25
ocm,period_ns,1
ocm,power_mw,96.6987
ocm,setup_slack_ns,0.03812
ocm,synth_cells,63502
ocm,timed_endpoints,142848
ocm,wire_length_um,729251
ocm_eco1,bench_lane_occupancy_permille,1000
ocm_eco1,bench_subcarriers_per_kcycle,2000
ocm_eco1,cell_area_um2,11986.2
ocm_eco1,core_area_um2,63827.2
ocm_eco1,die_area_um2,65170.9
ocm_eco1,excepted_endpoints,1350
ocm_eco1,exceptions,38
ocm_eco1,hold_slack_ns,0.004387
ocm_eco1,max_delays_ns,25
ocm_eco1,period_ns,1
ocm_eco1,power_mw,96.7119
ocm_eco1,setup_slack_ns,0.038267
ocm_eco1,synth_cells,63372
ocm_eco1,timed_endpoints,142848
ocm_eco1,wire_length_um,736599
ocm_lanes2,bench_ingress_stall_cycles,0
ocm_lanes2,bench_lane_occupancy_permille,1000
ocm_lanes2,bench_subcarriers_per_kcycle,4000
ocm_lanes2,cell_area_um2,13053.7
ocm_lanes2,core_area_um2,65509
ocm_lanes2,die_area_um2,66870.1
ocm_lanes2,excepted_endpoints,1350
ocm_lanes2,exceptions,38
ocm_lanes2,hold_slack_ns,0.009342
ocm_lanes2,max_delays_ns,25
ocm_lanes2,period_ns,1
ocm_lanes2,power_mw,97.7849
ocm_lanes2,setup_slack_ns,0.04851
ocm_lanes2,synth_cells,69906
ocm_lanes2,timed_endpoints,150336
ocm_lanes2,wire_length_um,781461
ocm_lanes2_meco,bench_ingress_stall_cycles,0
ocm_lanes2_meco,bench_lane_occupancy_permille,1000
ocm_lanes2_meco,bench_subcarriers_per_kcycle,4000
ocm_lanes2_meco,cell_area_um2,13032
ocm_lanes2_meco,core_area_um2,65509
ocm_lanes2_meco,die_area_um2,66870.1
ocm_lanes2_meco,excepted_endpoints,1350
ocm_lanes2_meco,exceptions,38
ocm_lanes2_meco,hold_slack_ns,0.009373
ocm_lanes2_meco,max_delays_ns,25
ocm_lanes2_meco,period_ns,1
ocm_lanes2_meco,power_mw,97.4826
ocm_lanes2_meco,setup_slack_ns,0.037987
ocm_lanes2_meco,synth_cells,70182
ocm_lanes2_meco,timed_endpoints,150408
ocm_lanes2_meco,wire_length_um,782605
ocm_lanes2_spares,bench_ingress_stall_cycles,0
ocm_lanes2_spares,bench_lane_occupancy_permille,1000
ocm_lanes2_spares,bench_subcarriers_per_kcycle,4000
ocm_lanes2_spares,cell_area_um2,13384.7
ocm_lanes2_spares,core_area_um2,65509
ocm_lanes2_spares,die_area_um2,66870.1
ocm_lanes2_spares,excepted_endpoints,1228
ocm_lanes2_spares,exceptions,38
ocm_lanes2_spares,hold_slack_ns,0.009055
ocm_lanes2_spares,max_delays_ns,25
ocm_lanes2_spares,period_ns,1
ocm_lanes2_spares,power_mw,97.665
ocm_lanes2_spares,setup_slack_ns,0.037539
ocm_lanes2_spares,synth_cells,72241
ocm_lanes2_spares,timed_endpoints,151599
ocm_lanes2_spares,wire_length_um,797037

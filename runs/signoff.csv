name,figure,value
serpens_cpb,bench_cycles_per_cluster,48
serpens_cpb,cell_area_um2,20618.2
serpens_cpb,core_area_um2,73227.6
serpens_cpb,die_area_um2,74405.3
serpens_cpb,excepted_endpoints,1064
serpens_cpb,exceptions,10
serpens_cpb,hold_slack_ns,0.011
serpens_cpb,max_delays_ns,10.889
serpens_cpb,period_ns,0.889
serpens_cpb,power_mw,106.891
serpens_cpb,setup_slack_ns,0.035846
serpens_cpb,synth_cells,97836
serpens_cpb,timed_endpoints,104478
serpens_cpb,wire_length_um,1.365e+06
serpens_cpb_1200,bench_cycles_per_cluster,48
serpens_cpb_1200,cell_area_um2,21069.6
serpens_cpb_1200,core_area_um2,73227.6
serpens_cpb_1200,die_area_um2,74405.3
serpens_cpb_1200,excepted_endpoints,1064
serpens_cpb_1200,exceptions,10
serpens_cpb_1200,hold_slack_ns,0.013463
serpens_cpb_1200,max_delays_ns,10.833
serpens_cpb_1200,period_ns,0.833
serpens_cpb_1200,power_mw,114.524
serpens_cpb_1200,setup_slack_ns,0.006214
serpens_cpb_1200,synth_cells,98412
serpens_cpb_1200,timed_endpoints,104480
serpens_cpb_1200,wire_length_um,1.35637e+06
serpens_cpb_1200_bridge,bench_cycles_per_cluster,48
serpens_cpb_1200_bridge,cell_area_um2,21069.8
serpens_cpb_1200_bridge,core_area_um2,73227.6
serpens_cpb_1200_bridge,die_area_um2,74405.3
serpens_cpb_1200_bridge,excepted_endpoints,1064
serpens_cpb_1200_bridge,exceptions,10
serpens_cpb_1200_bridge,hold_slack_ns,0.013463
serpens_cpb_1200_bridge,max_delays_ns,10.833
serpens_cpb_1200_bridge,period_ns,0.833
serpens_cpb_1200_bridge,power_mw,114.523
serpens_cpb_1200_bridge,setup_slack_ns,0.006214
serpens_cpb_1200_bridge,synth_cells,99125
serpens_cpb_1200_bridge,timed_endpoints,104480
serpens_cpb_1200_bridge,wire_length_um,1.35643e+06
serpens_cpb_1200_eco1,bench_cycles_per_cluster,48
serpens_cpb_1200_eco1,cell_area_um2,21079.1
serpens_cpb_1200_eco1,core_area_um2,73227.6
serpens_cpb_1200_eco1,die_area_um2,74405.3
serpens_cpb_1200_eco1,excepted_endpoints,1064
serpens_cpb_1200_eco1,exceptions,10
serpens_cpb_1200_eco1,hold_slack_ns,0.013339
serpens_cpb_1200_eco1,max_delays_ns,10.833
serpens_cpb_1200_eco1,period_ns,0.833
serpens_cpb_1200_eco1,power_mw,114.525
serpens_cpb_1200_eco1,setup_slack_ns,0.006214
serpens_cpb_1200_eco1,synth_cells,98019
serpens_cpb_1200_eco1,timed_endpoints,104480
serpens_cpb_1200_eco1,wire_length_um,1.35747e+06
serpens_cpb_1200_eco1_bridge,bench_cycles_per_cluster,48
serpens_cpb_1200_eco1_bridge,cell_area_um2,20771.8
serpens_cpb_1200_eco1_bridge,core_area_um2,73227.6
serpens_cpb_1200_eco1_bridge,die_area_um2,74405.3
serpens_cpb_1200_eco1_bridge,excepted_endpoints,1064
serpens_cpb_1200_eco1_bridge,exceptions,10
serpens_cpb_1200_eco1_bridge,hold_slack_ns,0.01313
serpens_cpb_1200_eco1_bridge,max_delays_ns,10.833
serpens_cpb_1200_eco1_bridge,period_ns,0.833
serpens_cpb_1200_eco1_bridge,power_mw,113.908
serpens_cpb_1200_eco1_bridge,setup_slack_ns,0.018156
serpens_cpb_1200_eco1_bridge,synth_cells,98093
serpens_cpb_1200_eco1_bridge,timed_endpoints,104480
serpens_cpb_1200_eco1_bridge,wire_length_um,1.35391e+06
serpens_cpb_bridge,bench_cycles_per_cluster,48
serpens_cpb_bridge,cell_area_um2,20582.9
serpens_cpb_bridge,core_area_um2,73227.6
serpens_cpb_bridge,die_area_um2,74405.3
serpens_cpb_bridge,excepted_endpoints,1064
serpens_cpb_bridge,exceptions,10
serpens_cpb_bridge,hold_slack_ns,0.010522
serpens_cpb_bridge,max_delays_ns,10.889
serpens_cpb_bridge,period_ns,0.889
serpens_cpb_bridge,power_mw,106.837
serpens_cpb_bridge,setup_slack_ns,0.042779
serpens_cpb_bridge,synth_cells,97968
serpens_cpb_bridge,timed_endpoints,104480
serpens_cpb_bridge,wire_length_um,1.32385e+06
serpens_cpb_compact,bench_cycles_per_cluster,48
serpens_cpb_compact,cell_area_um2,20665.6
serpens_cpb_compact,core_area_um2,58408.6
serpens_cpb_compact,die_area_um2,59460.2
serpens_cpb_compact,excepted_endpoints,1064
serpens_cpb_compact,exceptions,10
serpens_cpb_compact,hold_slack_ns,0.013545
serpens_cpb_compact,max_delays_ns,10.889
serpens_cpb_compact,period_ns,0.889
serpens_cpb_compact,power_mw,107.152
serpens_cpb_compact,setup_slack_ns,0.021759
serpens_cpb_compact,synth_cells,97976
serpens_cpb_compact,timed_endpoints,104482
serpens_cpb_compact,wire_length_um,1.36787e+06
serpens_cpb_compact_bridge,bench_cycles_per_cluster,48
serpens_cpb_compact_bridge,cell_area_um2,20936.9
serpens_cpb_compact_bridge,core_area_um2,58408.6
serpens_cpb_compact_bridge,die_area_um2,59460.2
serpens_cpb_compact_bridge,excepted_endpoints,1064
serpens_cpb_compact_bridge,exceptions,10
serpens_cpb_compact_bridge,hold_slack_ns,0.010443
serpens_cpb_compact_bridge,max_delays_ns,10.889
serpens_cpb_compact_bridge,period_ns,0.889
serpens_cpb_compact_bridge,power_mw,107.622
serpens_cpb_compact_bridge,setup_slack_ns,0.05014
serpens_cpb_compact_bridge,synth_cells,98867
serpens_cpb_compact_bridge,timed_endpoints,104482
serpens_cpb_compact_bridge,wire_length_um,1.35473e+06
serpens_cpb_compact_eco2,bench_cycles_per_cluster,48
serpens_cpb_compact_eco2,cell_area_um2,20665.6
serpens_cpb_compact_eco2,core_area_um2,58408.6
serpens_cpb_compact_eco2,die_area_um2,59460.2
serpens_cpb_compact_eco2,excepted_endpoints,1064
serpens_cpb_compact_eco2,exceptions,10
serpens_cpb_compact_eco2,hold_slack_ns,0.013546
serpens_cpb_compact_eco2,max_delays_ns,10.889
serpens_cpb_compact_eco2,period_ns,0.889
serpens_cpb_compact_eco2,power_mw,107.152
serpens_cpb_compact_eco2,setup_slack_ns,0.021759
serpens_cpb_compact_eco2,synth_cells,98772
serpens_cpb_compact_eco2,timed_endpoints,104482
serpens_cpb_compact_eco2,wire_length_um,1.36791e+06
serpens_cpb_compact_eco2_bridge,bench_cycles_per_cluster,48
serpens_cpb_compact_eco2_bridge,cell_area_um2,21050.7
serpens_cpb_compact_eco2_bridge,core_area_um2,58408.6
serpens_cpb_compact_eco2_bridge,die_area_um2,59460.2
serpens_cpb_compact_eco2_bridge,excepted_endpoints,1064
serpens_cpb_compact_eco2_bridge,exceptions,10
serpens_cpb_compact_eco2_bridge,hold_slack_ns,0.013487
serpens_cpb_compact_eco2_bridge,max_delays_ns,10.889
serpens_cpb_compact_eco2_bridge,period_ns,0.889
serpens_cpb_compact_eco2_bridge,power_mw,107.613
serpens_cpb_compact_eco2_bridge,setup_slack_ns,0.040899
serpens_cpb_compact_eco2_bridge,synth_cells,98599
serpens_cpb_compact_eco2_bridge,timed_endpoints,104482
serpens_cpb_compact_eco2_bridge,wire_length_um,1.38033e+06
serpens_cpb_compact_lp,bench_cycles_per_cluster,48
serpens_cpb_compact_lp,cell_area_um2,20815
serpens_cpb_compact_lp,core_area_um2,58408.6
serpens_cpb_compact_lp,die_area_um2,59460.2
serpens_cpb_compact_lp,excepted_endpoints,1064
serpens_cpb_compact_lp,exceptions,10
serpens_cpb_compact_lp,hold_slack_ns,0.009391
serpens_cpb_compact_lp,max_delays_ns,10.889
serpens_cpb_compact_lp,period_ns,0.889
serpens_cpb_compact_lp,power_mw,88.1178
serpens_cpb_compact_lp,setup_slack_ns,0.03625
serpens_cpb_compact_lp,synth_cells,98211
serpens_cpb_compact_lp,timed_endpoints,104504
serpens_cpb_compact_lp,wire_length_um,1.34956e+06
serpens_cpb_compact_lp_bridge,bench_cycles_per_cluster,48
serpens_cpb_compact_lp_bridge,cell_area_um2,20947.2
serpens_cpb_compact_lp_bridge,core_area_um2,58408.6
serpens_cpb_compact_lp_bridge,die_area_um2,59460.2
serpens_cpb_compact_lp_bridge,excepted_endpoints,1064
serpens_cpb_compact_lp_bridge,exceptions,10
serpens_cpb_compact_lp_bridge,hold_slack_ns,0.012575
serpens_cpb_compact_lp_bridge,max_delays_ns,10.889
serpens_cpb_compact_lp_bridge,period_ns,0.889
serpens_cpb_compact_lp_bridge,power_mw,88.3517
serpens_cpb_compact_lp_bridge,setup_slack_ns,0.029282
serpens_cpb_compact_lp_bridge,synth_cells,99640
serpens_cpb_compact_lp_bridge,timed_endpoints,104496
serpens_cpb_compact_lp_bridge,wire_length_um,1.36745e+06
serpens_cpb_eco1,bench_cycles_per_cluster,48
serpens_cpb_eco1,cell_area_um2,20627.7
serpens_cpb_eco1,core_area_um2,73227.6
serpens_cpb_eco1,die_area_um2,74405.3
serpens_cpb_eco1,excepted_endpoints,1064
serpens_cpb_eco1,exceptions,10
serpens_cpb_eco1,hold_slack_ns,0.010481
serpens_cpb_eco1,max_delays_ns,10.889
serpens_cpb_eco1,period_ns,0.889
serpens_cpb_eco1,power_mw,106.892
serpens_cpb_eco1,setup_slack_ns,0.030805
serpens_cpb_eco1,synth_cells,98862
serpens_cpb_eco1,timed_endpoints,104478
serpens_cpb_eco1,wire_length_um,1.3659e+06
serpens_cpb_eco1_bridge,bench_cycles_per_cluster,48
serpens_cpb_eco1_bridge,cell_area_um2,20480.7
serpens_cpb_eco1_bridge,core_area_um2,73227.6
serpens_cpb_eco1_bridge,die_area_um2,74405.3
serpens_cpb_eco1_bridge,excepted_endpoints,1064
serpens_cpb_eco1_bridge,exceptions,10
serpens_cpb_eco1_bridge,hold_slack_ns,0.013376
serpens_cpb_eco1_bridge,max_delays_ns,10.889
serpens_cpb_eco1_bridge,period_ns,0.889
serpens_cpb_eco1_bridge,power_mw,107.059
serpens_cpb_eco1_bridge,setup_slack_ns,0.05424
serpens_cpb_eco1_bridge,synth_cells,98050
serpens_cpb_eco1_bridge,timed_endpoints,104480
serpens_cpb_eco1_bridge,wire_length_um,1.32424e+06

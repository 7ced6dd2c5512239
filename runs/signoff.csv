name,figure,value
brambling,bench_beat_rate_gbps,609.52
brambling,bench_cycles,4416
brambling,bench_head_rate_mpps,595.24
brambling,bench_verdict_latency_cycles,14
brambling,bench_window_end_ns,3700.2
brambling,bench_window_start_ns,676.2
brambling,cell_area_um2,12826.8
brambling,core_area_um2,32895.5
brambling,die_area_um2,33732.4
brambling,excepted_endpoints,0
brambling,exceptions,7
brambling,hold_slack_ns,0.004854
brambling,period_ns,0.84
brambling,power_mw,176.637
brambling,setup_slack_ns,0.030375
brambling,synth_cells,67452
brambling,timed_endpoints,127591
brambling,wire_length_um,740025
brambling_1250,bench_beat_rate_gbps,640
brambling_1250,bench_cycles,4416
brambling_1250,bench_head_rate_mpps,625
brambling_1250,bench_verdict_latency_cycles,14
brambling_1250,bench_window_end_ns,3524
brambling_1250,bench_window_start_ns,644
brambling_1250,cell_area_um2,12868.2
brambling_1250,core_area_um2,32895.5
brambling_1250,die_area_um2,33732.4
brambling_1250,excepted_endpoints,0
brambling_1250,exceptions,7
brambling_1250,hold_slack_ns,0.007563
brambling_1250,period_ns,0.8
brambling_1250,power_mw,182.968
brambling_1250,setup_slack_ns,0.030554
brambling_1250,synth_cells,67514
brambling_1250,timed_endpoints,127591
brambling_1250,wire_length_um,733869
brambling_eco,bench_beat_rate_gbps,609.52
brambling_eco,bench_cycles,4416
brambling_eco,bench_head_rate_mpps,595.24
brambling_eco,bench_verdict_latency_cycles,14
brambling_eco,bench_window_end_ns,3700.2
brambling_eco,bench_window_start_ns,676.2
brambling_eco,cell_area_um2,12847.7
brambling_eco,core_area_um2,32895.5
brambling_eco,die_area_um2,33732.4
brambling_eco,eco_cells_added_or_moved,182
brambling_eco,excepted_endpoints,0
brambling_eco,exceptions,7
brambling_eco,hold_slack_ns,0.004863
brambling_eco,period_ns,0.84
brambling_eco,power_mw,176.723
brambling_eco,setup_slack_ns,0.027752
brambling_eco,synth_cells,66491
brambling_eco,timed_endpoints,127743
brambling_eco,wire_length_um,746340
brambling_lp,bench_beat_rate_gbps,609.52
brambling_lp,bench_cycles,4416
brambling_lp,bench_head_rate_mpps,595.24
brambling_lp,bench_verdict_latency_cycles,14
brambling_lp,bench_window_end_ns,3700.2
brambling_lp,bench_window_start_ns,676.2
brambling_lp,cell_area_um2,12929.4
brambling_lp,core_area_um2,32895.5
brambling_lp,die_area_um2,33732.4
brambling_lp,excepted_endpoints,0
brambling_lp,exceptions,7
brambling_lp,hold_slack_ns,0.007446
brambling_lp,period_ns,0.84
brambling_lp,power_mw,157.583
brambling_lp,setup_slack_ns,0.015471
brambling_lp,synth_cells,66636
brambling_lp,timed_endpoints,127646
brambling_lp,wire_length_um,743248
brambling_meco,bench_beat_rate_gbps,609.52
brambling_meco,bench_cycles,4416
brambling_meco,bench_head_rate_mpps,595.24
brambling_meco,bench_verdict_latency_cycles,14
brambling_meco,bench_window_end_ns,3700.2
brambling_meco,bench_window_start_ns,676.2
brambling_meco,cell_area_um2,12826.8
brambling_meco,core_area_um2,32895.5
brambling_meco,die_area_um2,33732.4
brambling_meco,excepted_endpoints,0
brambling_meco,exceptions,7
brambling_meco,hold_slack_ns,0.004854
brambling_meco,meco_cells_added,0
brambling_meco,meco_cells_moved,0
brambling_meco,meco_cells_removed,0
brambling_meco,meco_cells_resized,0
brambling_meco,period_ns,0.84
brambling_meco,power_mw,176.647
brambling_meco,setup_slack_ns,0.030272
brambling_meco,synth_cells,66648
brambling_meco,timed_endpoints,127600
brambling_meco,wire_length_um,740861

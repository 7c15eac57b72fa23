name,figure,value
fbr_band,bench_cycles,3126
fbr_band,bench_impulse_latency,138
fbr_band,bench_output_samples_per_cycle,2
fbr_band,cell_area_um2,3187.41
fbr_band,cell_power_mw,4.34154
fbr_band,core_area_um2,5393.43
fbr_band,die_area_um2,5715.36
fbr_band,excepted_endpoints,0
fbr_band,exceptions,2
fbr_band,hold_slack_ns,0.010267
fbr_band,period_ns,0.888
fbr_band,power_mw,12.2015
fbr_band,setup_slack_ns,0.00376
fbr_band,synth_cells,18750
fbr_band,timed_endpoints,12860
fbr_band,wire_length_um,77046.6
fbr_synth,bench_cycles,3126
fbr_synth,bench_impulse_latency,138
fbr_synth,bench_output_samples_per_cycle,2
fbr_synth,cell_area_um2,9915.57
fbr_synth,cell_power_mw,16.8976
fbr_synth,core_area_um2,20200.6
fbr_synth,die_area_um2,20891.1
fbr_synth,excepted_endpoints,0
fbr_synth,exceptions,2
fbr_synth,hold_slack_ns,0.005509
fbr_synth,period_ns,0.888
fbr_synth,power_mw,45.3738
fbr_synth,setup_slack_ns,0.000292
fbr_synth,synth_cells,65323
fbr_synth,timed_endpoints,24332
fbr_synth,wire_length_um,318471
fbr_top,bench_cycles,3126
fbr_top,bench_impulse_latency,138
fbr_top,bench_output_samples_per_cycle,2
fbr_top,cell_area_um2,2061.55
fbr_top,cell_power_mw,5.88784
fbr_top,core_area_um2,73228.5
fbr_top,die_area_um2,74539.6
fbr_top,excepted_endpoints,744
fbr_top,exceptions,10
fbr_top,hold_slack_ns,0.005342
fbr_top,max_delays_ns,0.888
fbr_top,multicycles,3
fbr_top,period_ns,0.888
fbr_top,power_mw,100.063
fbr_top,setup_slack_ns,0.02158
fbr_top,synth_cells,7126
fbr_top,timed_endpoints,9966
fbr_top,wire_length_um,137653
fbr_top_eco1,bench_cycles,3126
fbr_top_eco1,bench_impulse_latency,138
fbr_top_eco1,bench_output_samples_per_cycle,2
fbr_top_eco1,cell_area_um2,1980.91
fbr_top_eco1,core_area_um2,73228.5
fbr_top_eco1,die_area_um2,74539.6
fbr_top_eco1,excepted_endpoints,744
fbr_top_eco1,exceptions,10
fbr_top_eco1,hold_slack_ns,0.015691
fbr_top_eco1,max_delays_ns,0.888
fbr_top_eco1,multicycles,3
fbr_top_eco1,period_ns,0.888
fbr_top_eco1,power_mw,106.293
fbr_top_eco1,setup_slack_ns,0.023275
fbr_top_eco1,synth_cells,9666
fbr_top_eco1,timed_endpoints,9820
fbr_top_eco1,wire_length_um,130363

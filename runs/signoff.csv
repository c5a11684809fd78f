name,figure,value
merrick_sau-base,bench_drain_cycles,256
merrick_sau-base,bench_idle_end_ns,7798.75
merrick_sau-base,bench_idle_start_ns,5298.75
merrick_sau-base,bench_load_end_ns,5218.12
merrick_sau-base,bench_load_start_ns,216.875
merrick_sau-base,bench_peak_updates_per_cycle,2
merrick_sau-base,bench_sustained_updates_per_cycle,2
merrick_sau-base,cell_area_um2,1336.91
merrick_sau-base,core_area_um2,16587.2
merrick_sau-base,die_area_um2,17157.8
merrick_sau-base,excepted_endpoints,12
merrick_sau-base,exceptions,6
merrick_sau-base,hold_slack_ns,0.003578
merrick_sau-base,max_delays_ns,11.25
merrick_sau-base,period_ns,1.25
merrick_sau-base,power_mw,52.7146
merrick_sau-base,setup_slack_ns,0.042335
merrick_sau-base,synth_cells,5222
merrick_sau-base,timed_endpoints,11240
merrick_sau-base,wire_length_um,77243.6
merrick_sau-base_eco1,bench_drain_cycles,256
merrick_sau-base_eco1,bench_idle_end_ns,7798.75
merrick_sau-base_eco1,bench_idle_start_ns,5298.75
merrick_sau-base_eco1,bench_load_end_ns,5218.12
merrick_sau-base_eco1,bench_load_start_ns,216.875
merrick_sau-base_eco1,bench_peak_updates_per_cycle,2
merrick_sau-base_eco1,bench_sustained_updates_per_cycle,2
merrick_sau-base_eco1,cell_area_um2,1344.55
merrick_sau-base_eco1,core_area_um2,16587.2
merrick_sau-base_eco1,die_area_um2,17157.8
merrick_sau-base_eco1,excepted_endpoints,12
merrick_sau-base_eco1,exceptions,6
merrick_sau-base_eco1,hold_slack_ns,0.009812
merrick_sau-base_eco1,max_delays_ns,11.25
merrick_sau-base_eco1,period_ns,1.25
merrick_sau-base_eco1,power_mw,52.7215
merrick_sau-base_eco1,setup_slack_ns,0.003937
merrick_sau-base_eco1,synth_cells,5302
merrick_sau-base_eco1,timed_endpoints,11240
merrick_sau-base_eco1,wire_length_um,78762.2
merrick_sau-base_spare,bench_drain_cycles,256
merrick_sau-base_spare,bench_idle_end_ns,7798.75
merrick_sau-base_spare,bench_idle_start_ns,5298.75
merrick_sau-base_spare,bench_load_end_ns,5218.12
merrick_sau-base_spare,bench_load_start_ns,216.875
merrick_sau-base_spare,bench_peak_updates_per_cycle,2
merrick_sau-base_spare,bench_sustained_updates_per_cycle,2
merrick_sau-base_spare,cell_area_um2,1370.3
merrick_sau-base_spare,core_area_um2,16587.2
merrick_sau-base_spare,die_area_um2,17157.8
merrick_sau-base_spare,excepted_endpoints,12
merrick_sau-base_spare,exceptions,6
merrick_sau-base_spare,hold_slack_ns,0.008549
merrick_sau-base_spare,max_delays_ns,11.25
merrick_sau-base_spare,period_ns,1.25
merrick_sau-base_spare,power_mw,52.757
merrick_sau-base_spare,setup_slack_ns,0.024051
merrick_sau-base_spare,synth_cells,5222
merrick_sau-base_spare,timed_endpoints,11260
merrick_sau-base_spare,wire_length_um,78742.8
merrick_sau-base_spare_eco1,bench_drain_cycles,256
merrick_sau-base_spare_eco1,bench_idle_end_ns,7798.75
merrick_sau-base_spare_eco1,bench_idle_start_ns,5298.75
merrick_sau-base_spare_eco1,bench_load_end_ns,5218.12
merrick_sau-base_spare_eco1,bench_load_start_ns,216.875
merrick_sau-base_spare_eco1,bench_peak_updates_per_cycle,2
merrick_sau-base_spare_eco1,bench_sustained_updates_per_cycle,2
merrick_sau-base_spare_eco1,cell_area_um2,1370.3
merrick_sau-base_spare_eco1,core_area_um2,16587.2
merrick_sau-base_spare_eco1,die_area_um2,17157.8
merrick_sau-base_spare_eco1,excepted_endpoints,12
merrick_sau-base_spare_eco1,exceptions,6
merrick_sau-base_spare_eco1,hold_slack_ns,0.009645
merrick_sau-base_spare_eco1,max_delays_ns,11.25
merrick_sau-base_spare_eco1,period_ns,1.25
merrick_sau-base_spare_eco1,power_mw,52.7577
merrick_sau-base_spare_eco1,setup_slack_ns,0.024221
merrick_sau-base_spare_eco1,synth_cells,5287
merrick_sau-base_spare_eco1,timed_endpoints,11260
merrick_sau-base_spare_eco1,wire_length_um,79173.2
merrick_sau-final,bench_drain_cycles,256
merrick_sau-final,bench_idle_end_ns,7807.5
merrick_sau-final,bench_idle_start_ns,5307.5
merrick_sau-final,bench_load_end_ns,5226.88
merrick_sau-final,bench_load_start_ns,225.625
merrick_sau-final,bench_peak_updates_per_cycle,2
merrick_sau-final,bench_sustained_updates_per_cycle,2
merrick_sau-final,cell_area_um2,1338.65
merrick_sau-final,core_area_um2,16587.2
merrick_sau-final,die_area_um2,17157.8
merrick_sau-final,excepted_endpoints,12
merrick_sau-final,exceptions,6
merrick_sau-final,hold_slack_ns,0.001039
merrick_sau-final,max_delays_ns,11.25
merrick_sau-final,period_ns,1.25
merrick_sau-final,power_mw,53.3188
merrick_sau-final,setup_slack_ns,0.035093
merrick_sau-final,synth_cells,5280
merrick_sau-final,timed_endpoints,11280
merrick_sau-final,wire_length_um,78593
merrick_sau-final_eco1,bench_drain_cycles,256
merrick_sau-final_eco1,bench_idle_end_ns,7807.5
merrick_sau-final_eco1,bench_idle_start_ns,5307.5
merrick_sau-final_eco1,bench_load_end_ns,5226.88
merrick_sau-final_eco1,bench_load_start_ns,225.625
merrick_sau-final_eco1,bench_peak_updates_per_cycle,2
merrick_sau-final_eco1,bench_sustained_updates_per_cycle,2
merrick_sau-final_eco1,cell_area_um2,1344.19
merrick_sau-final_eco1,core_area_um2,16587.2
merrick_sau-final_eco1,die_area_um2,17157.8
merrick_sau-final_eco1,excepted_endpoints,12
merrick_sau-final_eco1,exceptions,6
merrick_sau-final_eco1,hold_slack_ns,0.010014
merrick_sau-final_eco1,max_delays_ns,11.25
merrick_sau-final_eco1,period_ns,1.25
merrick_sau-final_eco1,power_mw,53.3244
merrick_sau-final_eco1,setup_slack_ns,0.034642
merrick_sau-final_eco1,synth_cells,5297
merrick_sau-final_eco1,timed_endpoints,11280
merrick_sau-final_eco1,wire_length_um,79891.3
merrick_sau-final_spare,bench_drain_cycles,256
merrick_sau-final_spare,bench_idle_end_ns,7807.5
merrick_sau-final_spare,bench_idle_start_ns,5307.5
merrick_sau-final_spare,bench_load_end_ns,5226.88
merrick_sau-final_spare,bench_load_start_ns,225.625
merrick_sau-final_spare,bench_peak_updates_per_cycle,2
merrick_sau-final_spare,bench_sustained_updates_per_cycle,2
merrick_sau-final_spare,cell_area_um2,1391.43
merrick_sau-final_spare,core_area_um2,16587.2
merrick_sau-final_spare,die_area_um2,17157.8
merrick_sau-final_spare,excepted_endpoints,12
merrick_sau-final_spare,exceptions,6
merrick_sau-final_spare,hold_slack_ns,0.009583
merrick_sau-final_spare,max_delays_ns,11.25
merrick_sau-final_spare,period_ns,1.25
merrick_sau-final_spare,power_mw,53.4524
merrick_sau-final_spare,setup_slack_ns,0.020905
merrick_sau-final_spare,synth_cells,5280
merrick_sau-final_spare,timed_endpoints,11300
merrick_sau-final_spare,wire_length_um,80540.6
merrick_sau-final_spare_eco1,bench_drain_cycles,256
merrick_sau-final_spare_eco1,bench_idle_end_ns,7807.5
merrick_sau-final_spare_eco1,bench_idle_start_ns,5307.5
merrick_sau-final_spare_eco1,bench_load_end_ns,5226.88
merrick_sau-final_spare_eco1,bench_load_start_ns,225.625
merrick_sau-final_spare_eco1,bench_peak_updates_per_cycle,2
merrick_sau-final_spare_eco1,bench_sustained_updates_per_cycle,2
merrick_sau-final_spare_eco1,cell_area_um2,1391.43
merrick_sau-final_spare_eco1,core_area_um2,16587.2
merrick_sau-final_spare_eco1,die_area_um2,17157.8
merrick_sau-final_spare_eco1,excepted_endpoints,12
merrick_sau-final_spare_eco1,exceptions,6
merrick_sau-final_spare_eco1,hold_slack_ns,0.009583
merrick_sau-final_spare_eco1,max_delays_ns,11.25
merrick_sau-final_spare_eco1,period_ns,1.25
merrick_sau-final_spare_eco1,power_mw,53.4536
merrick_sau-final_spare_eco1,setup_slack_ns,0.020802
merrick_sau-final_spare_eco1,synth_cells,5310
merrick_sau-final_spare_eco1,timed_endpoints,11300
merrick_sau-final_spare_eco1,wire_length_um,81337.3
merrick_sau_900-base,bench_drain_cycles,256
merrick_sau_900-base,bench_idle_end_ns,6937.77
merrick_sau_900-base,bench_idle_start_ns,4713.77
merrick_sau_900-base,bench_load_end_ns,4642.04
merrick_sau_900-base,bench_load_start_ns,192.932
merrick_sau_900-base,bench_peak_updates_per_cycle,2
merrick_sau_900-base,bench_sustained_updates_per_cycle,2
merrick_sau_900-base,cell_area_um2,1350.62
merrick_sau_900-base,core_area_um2,16587.2
merrick_sau_900-base,die_area_um2,17157.8
merrick_sau_900-base,excepted_endpoints,12
merrick_sau_900-base,exceptions,6
merrick_sau_900-base,hold_slack_ns,0.009306
merrick_sau_900-base,max_delays_ns,11.111
merrick_sau_900-base,period_ns,1.111
merrick_sau_900-base,power_mw,57.1916
merrick_sau_900-base,setup_slack_ns,0.033388
merrick_sau_900-base,synth_cells,5302
merrick_sau_900-base,timed_endpoints,11240
merrick_sau_900-base,wire_length_um,79211
merrick_sau_900-final,bench_drain_cycles,256
merrick_sau_900-final,bench_idle_end_ns,6945.55
merrick_sau_900-final,bench_idle_start_ns,4721.55
merrick_sau_900-final,bench_load_end_ns,4649.83
merrick_sau_900-final,bench_load_start_ns,200.716
merrick_sau_900-final,bench_peak_updates_per_cycle,2
merrick_sau_900-final,bench_sustained_updates_per_cycle,2
merrick_sau_900-final,cell_area_um2,1361.86
merrick_sau_900-final,core_area_um2,16587.2
merrick_sau_900-final,die_area_um2,17157.8
merrick_sau_900-final,excepted_endpoints,12
merrick_sau_900-final,exceptions,6
merrick_sau_900-final,hold_slack_ns,0.009269
merrick_sau_900-final,max_delays_ns,11.111
merrick_sau_900-final,period_ns,1.111
merrick_sau_900-final,power_mw,57.884
merrick_sau_900-final,setup_slack_ns,0.005422
merrick_sau_900-final,synth_cells,5297
merrick_sau_900-final,timed_endpoints,11280
merrick_sau_900-final,wire_length_um,79559.3
sau_bank-base,bench_drain_cycles,256
sau_bank-base,bench_idle_end_ns,7798.75
sau_bank-base,bench_idle_start_ns,5298.75
sau_bank-base,bench_load_end_ns,5218.12
sau_bank-base,bench_load_start_ns,216.875
sau_bank-base,bench_peak_updates_per_cycle,2
sau_bank-base,bench_sustained_updates_per_cycle,2
sau_bank-base,cell_area_um2,1522.97
sau_bank-base,core_area_um2,2983.94
sau_bank-base,die_area_um2,3244.17
sau_bank-base,excepted_endpoints,0
sau_bank-base,exceptions,2
sau_bank-base,hold_slack_ns,0.011854
sau_bank-base,period_ns,1.25
sau_bank-base,power_mw,12.7738
sau_bank-base,setup_slack_ns,0.009449
sau_bank-base,synth_cells,9931
sau_bank-base,timed_endpoints,6832
sau_bank-base,wire_length_um,63897.5
sau_bank-base_spare,bench_drain_cycles,256
sau_bank-base_spare,bench_idle_end_ns,7798.75
sau_bank-base_spare,bench_idle_start_ns,5298.75
sau_bank-base_spare,bench_load_end_ns,5218.12
sau_bank-base_spare,bench_load_start_ns,216.875
sau_bank-base_spare,bench_peak_updates_per_cycle,2
sau_bank-base_spare,bench_sustained_updates_per_cycle,2
sau_bank-base_spare,cell_area_um2,1527.85
sau_bank-base_spare,core_area_um2,2983.94
sau_bank-base_spare,die_area_um2,3244.17
sau_bank-base_spare,excepted_endpoints,0
sau_bank-base_spare,exceptions,2
sau_bank-base_spare,hold_slack_ns,0.009271
sau_bank-base_spare,period_ns,1.25
sau_bank-base_spare,power_mw,12.7669
sau_bank-base_spare,setup_slack_ns,0.014633
sau_bank-base_spare,synth_cells,9931
sau_bank-base_spare,timed_endpoints,6844
sau_bank-base_spare,wire_length_um,63835.3
sau_bank-final,bench_drain_cycles,256
sau_bank-final,bench_idle_end_ns,7807.5
sau_bank-final,bench_idle_start_ns,5307.5
sau_bank-final,bench_load_end_ns,5226.88
sau_bank-final,bench_load_start_ns,225.625
sau_bank-final,bench_peak_updates_per_cycle,2
sau_bank-final,bench_sustained_updates_per_cycle,2
sau_bank-final,cell_area_um2,1658.75
sau_bank-final,core_area_um2,2983.94
sau_bank-final,die_area_um2,3244.17
sau_bank-final,excepted_endpoints,0
sau_bank-final,exceptions,2
sau_bank-final,hold_slack_ns,0.012278
sau_bank-final,period_ns,1.25
sau_bank-final,power_mw,12.9191
sau_bank-final,setup_slack_ns,0.003141
sau_bank-final,synth_cells,10843
sau_bank-final,timed_endpoints,7040
sau_bank-final,wire_length_um,68720.9
sau_bank-final_spare,bench_drain_cycles,256
sau_bank-final_spare,bench_idle_end_ns,7807.5
sau_bank-final_spare,bench_idle_start_ns,5307.5
sau_bank-final_spare,bench_load_end_ns,5226.88
sau_bank-final_spare,bench_load_start_ns,225.625
sau_bank-final_spare,bench_peak_updates_per_cycle,2
sau_bank-final_spare,bench_sustained_updates_per_cycle,2
sau_bank-final_spare,cell_area_um2,1668.39
sau_bank-final_spare,core_area_um2,2983.94
sau_bank-final_spare,die_area_um2,3244.17
sau_bank-final_spare,excepted_endpoints,0
sau_bank-final_spare,exceptions,2
sau_bank-final_spare,hold_slack_ns,0.013119
sau_bank-final_spare,period_ns,1.25
sau_bank-final_spare,power_mw,12.9279
sau_bank-final_spare,setup_slack_ns,0.001752
sau_bank-final_spare,synth_cells,10843
sau_bank-final_spare,timed_endpoints,7052
sau_bank-final_spare,wire_length_um,68678.7
sau_bank_900-base,bench_drain_cycles,256
sau_bank_900-base,bench_idle_end_ns,6937.77
sau_bank_900-base,bench_idle_start_ns,4713.77
sau_bank_900-base,bench_load_end_ns,4642.04
sau_bank_900-base,bench_load_start_ns,192.932
sau_bank_900-base,bench_peak_updates_per_cycle,2
sau_bank_900-base,bench_sustained_updates_per_cycle,2
sau_bank_900-base,cell_area_um2,1521.85
sau_bank_900-base,core_area_um2,2983.94
sau_bank_900-base,die_area_um2,3244.17
sau_bank_900-base,excepted_endpoints,0
sau_bank_900-base,exceptions,2
sau_bank_900-base,hold_slack_ns,0.007362
sau_bank_900-base,period_ns,1.111
sau_bank_900-base,power_mw,13.8431
sau_bank_900-base,setup_slack_ns,0.028402
sau_bank_900-base,synth_cells,9931
sau_bank_900-base,timed_endpoints,6832
sau_bank_900-base,wire_length_um,63721.9
sau_bank_900-final,bench_drain_cycles,256
sau_bank_900-final,bench_idle_end_ns,6945.55
sau_bank_900-final,bench_idle_start_ns,4721.55
sau_bank_900-final,bench_load_end_ns,4649.83
sau_bank_900-final,bench_load_start_ns,200.716
sau_bank_900-final,bench_peak_updates_per_cycle,2
sau_bank_900-final,bench_sustained_updates_per_cycle,2
sau_bank_900-final,cell_area_um2,1659.32
sau_bank_900-final,core_area_um2,2983.94
sau_bank_900-final,die_area_um2,3244.17
sau_bank_900-final,excepted_endpoints,0
sau_bank_900-final,exceptions,2
sau_bank_900-final,hold_slack_ns,0.01263
sau_bank_900-final,period_ns,1.111
sau_bank_900-final,power_mw,14.0084
sau_bank_900-final,setup_slack_ns,0.002444
sau_bank_900-final,synth_cells,10843
sau_bank_900-final,timed_endpoints,7040
sau_bank_900-final,wire_length_um,68630

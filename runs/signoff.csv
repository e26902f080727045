name,figure,value
duc,bench_band_samples_per_cycle,0.5
duc,bench_cycles,5600
duc,bench_dac_samples_per_cycle,4
duc,cell_area_um2,8850.26
duc,core_area_um2,20978.1
duc,die_area_um2,22274
duc,excepted_endpoints,1268
duc,exceptions,16
duc,hold_slack_ns,0.009323
duc,max_delays_ns,1.48889
duc,period_ns,0.88889
duc,power_mw,42.1696
duc,setup_slack_ns,0.108329
duc,synth_cells,49601
duc,timed_endpoints,44928
duc,wire_length_um,213594
duc_1g25,bench_band_samples_per_cycle,0.5
duc_1g25,bench_cycles,5600
duc_1g25,bench_dac_samples_per_cycle,4
duc_1g25,cell_area_um2,8850.26
duc_1g25,core_area_um2,20978.1
duc_1g25,die_area_um2,22274
duc_1g25,excepted_endpoints,1268
duc_1g25,exceptions,16
duc_1g25,hold_slack_ns,0.009323
duc_1g25,max_delays_ns,1.4
duc_1g25,period_ns,0.8
duc_1g25,power_mw,45.3337
duc_1g25,setup_slack_ns,0.019439
duc_1g25,synth_cells,49601
duc_1g25,timed_endpoints,44928
duc_1g25,wire_length_um,213594
duc_1g25_recovered,bench_band_samples_per_cycle,0.5
duc_1g25_recovered,bench_cycles,5600
duc_1g25_recovered,bench_dac_samples_per_cycle,4
duc_1g25_recovered,cell_area_um2,8850.26
duc_1g25_recovered,core_area_um2,20978.1
duc_1g25_recovered,die_area_um2,22274
duc_1g25_recovered,excepted_endpoints,1268
duc_1g25_recovered,exceptions,16
duc_1g25_recovered,hold_slack_ns,0.009323
duc_1g25_recovered,max_delays_ns,1.4
duc_1g25_recovered,period_ns,0.8
duc_1g25_recovered,power_mw,45.1558
duc_1g25_recovered,setup_slack_ns,0.012847
duc_1g25_recovered,synth_cells,49601
duc_1g25_recovered,timed_endpoints,44928
duc_1g25_recovered,wire_length_um,213594
duc_eco,bench_band_samples_per_cycle,0.5
duc_eco,bench_cycles,5600
duc_eco,bench_dac_samples_per_cycle,4
duc_eco,cell_area_um2,8973.01
duc_eco,core_area_um2,20978.1
duc_eco,die_area_um2,22274
duc_eco,excepted_endpoints,1428
duc_eco,exceptions,16
duc_eco,hold_slack_ns,0.009651
duc_eco,max_delays_ns,1.48889
duc_eco,period_ns,0.88889
duc_eco,power_mw,56.9635
duc_eco,setup_slack_ns,0.013886
duc_eco,synth_cells,51187
duc_eco,timed_endpoints,44858
duc_eco,wire_length_um,222818
duc_recovered,bench_band_samples_per_cycle,0.5
duc_recovered,bench_cycles,5600
duc_recovered,bench_dac_samples_per_cycle,4
duc_recovered,cell_area_um2,8850.26
duc_recovered,core_area_um2,20978.1
duc_recovered,die_area_um2,22274
duc_recovered,excepted_endpoints,1268
duc_recovered,exceptions,16
duc_recovered,hold_slack_ns,0.009323
duc_recovered,max_delays_ns,1.48889
duc_recovered,period_ns,0.88889
duc_recovered,power_mw,42.0036
duc_recovered,setup_slack_ns,0.101737
duc_recovered,synth_cells,49601
duc_recovered,timed_endpoints,44928
duc_recovered,wire_length_um,213594

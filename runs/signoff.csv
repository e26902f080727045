name,figure,value
duc,bench_band_samples_per_cycle,0.5
duc,bench_cycles,5600
duc,bench_dac_samples_per_cycle,4
duc,cell_area_um2,8901.45
duc,core_area_um2,20978.1
duc,die_area_um2,22274
duc,excepted_endpoints,1420
duc,exceptions,16
duc,hold_slack_ns,0.009929
duc,max_delays_ns,1.48889
duc,period_ns,0.88889
duc,power_mw,57.0599
duc,setup_slack_ns,0.028423
duc,synth_cells,51109
duc,timed_endpoints,44718
duc,wire_length_um,220056
duc_recovered,bench_band_samples_per_cycle,0.5
duc_recovered,bench_cycles,5600
duc_recovered,bench_dac_samples_per_cycle,4
duc_recovered,cell_area_um2,8901.45
duc_recovered,core_area_um2,20978.1
duc_recovered,die_area_um2,22274
duc_recovered,excepted_endpoints,1420
duc_recovered,exceptions,16
duc_recovered,hold_slack_ns,0.009929
duc_recovered,max_delays_ns,1.48889
duc_recovered,period_ns,0.88889
duc_recovered,power_mw,56.7433
duc_recovered,setup_slack_ns,0.014029
duc_recovered,synth_cells,51109
duc_recovered,timed_endpoints,44718
duc_recovered,wire_length_um,220056

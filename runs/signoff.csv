name,figure,value
penobscot_sqm,bench_channel_msps,51.151
penobscot_sqm,bench_cycles,89999
penobscot_sqm,bench_lost_results,0
penobscot_sqm,cell_area_um2,1.40126e+06
penobscot_sqm,core_area_um2,5.00354e+06
penobscot_sqm,die_area_um2,5.09908e+06
penobscot_sqm,excepted_endpoints,840
penobscot_sqm,exceptions,23
penobscot_sqm,hold_slack_ns,0.084142
penobscot_sqm,max_delays_ns,8
penobscot_sqm,period_ns,9.775
penobscot_sqm,power_mw,141.878
penobscot_sqm,setup_slack_ns,0.18721
penobscot_sqm,synth_cells,89622
penobscot_sqm,timed_endpoints,120384
penobscot_sqm,wire_length_um,5.49517e+06
penobscot_sqm-eco,bench_channel_msps,51.151
penobscot_sqm-eco,bench_cycles,89999
penobscot_sqm-eco,bench_lost_results,0
penobscot_sqm-eco,cell_area_um2,1.40352e+06
penobscot_sqm-eco,core_area_um2,5.00354e+06
penobscot_sqm-eco,die_area_um2,5.09908e+06
penobscot_sqm-eco,excepted_endpoints,838
penobscot_sqm-eco,exceptions,23
penobscot_sqm-eco,hold_slack_ns,0.084142
penobscot_sqm-eco,max_delays_ns,8
penobscot_sqm-eco,period_ns,9.775
penobscot_sqm-eco,power_mw,157.733
penobscot_sqm-eco,setup_slack_ns,0.127574
penobscot_sqm-eco,synth_cells,89812
penobscot_sqm-eco,timed_endpoints,120384
penobscot_sqm-eco,wire_length_um,5.52938e+06

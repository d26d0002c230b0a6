name,figure,value
penobscot_sqm,bench_channel_msps,51.151
penobscot_sqm,bench_cycles,89999
penobscot_sqm,bench_lost_results,0
penobscot_sqm,cell_area_um2,1.39667e+06
penobscot_sqm,core_area_um2,5.00354e+06
penobscot_sqm,die_area_um2,5.09908e+06
penobscot_sqm,excepted_endpoints,838
penobscot_sqm,exceptions,23
penobscot_sqm,hold_slack_ns,0.086867
penobscot_sqm,max_delays_ns,8
penobscot_sqm,period_ns,9.775
penobscot_sqm,power_mw,138.89
penobscot_sqm,setup_slack_ns,0.3276
penobscot_sqm,synth_cells,89492
penobscot_sqm,timed_endpoints,121186
penobscot_sqm,wire_length_um,5.5003e+06

name,figure,value
malatya_bist,bench_dwell_cycles,2109
malatya_bist,bench_mission_latency_cycles,3
malatya_bist,cell_area_um2,16065.8
malatya_bist,core_area_um2,47632.9
malatya_bist,die_area_um2,49576.1
malatya_bist,excepted_endpoints,320
malatya_bist,exceptions,19
malatya_bist,hold_slack_ns,0.001913
malatya_bist,max_delays_ns,1
malatya_bist,multicycles,-1
malatya_bist,period_ns,1
malatya_bist,power_mw,143.696
malatya_bist,setup_slack_ns,0.001799
malatya_bist,synth_cells,125801
malatya_bist,timed_endpoints,56949
malatya_bist,wire_length_um,533715

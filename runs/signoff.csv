name,figure,value
akeley_asrc,bench_cycles,39168
akeley_asrc,cell_area_um2,1.19487e+06
akeley_asrc,core_area_um2,4.105e+06
akeley_asrc,die_area_um2,7.7841e+06
akeley_asrc,excepted_endpoints,17334
akeley_asrc,exceptions,16
akeley_asrc,hold_slack_ns,0.044812
akeley_asrc,max_delays_ns,72.36
akeley_asrc,multicycles,3
akeley_asrc,period_ns,8.68
akeley_asrc,power_mw,72.7766
akeley_asrc,setup_slack_ns,0.172389
akeley_asrc,synth_cells,65463
akeley_asrc,timed_endpoints,54460
akeley_asrc,wire_length_um,5.49225e+06

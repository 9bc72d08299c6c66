name,figure,value
akeley_asrc,bench_cycles,39168
akeley_asrc,cell_area_um2,1.36729e+06
akeley_asrc,core_area_um2,4.22845e+06
akeley_asrc,die_area_um2,7.7841e+06
akeley_asrc,excepted_endpoints,19662
akeley_asrc,exceptions,16
akeley_asrc,hold_slack_ns,0.063263
akeley_asrc,max_delays_ns,72.36
akeley_asrc,multicycles,3
akeley_asrc,period_ns,8.68
akeley_asrc,power_mw,87.6791
akeley_asrc,setup_slack_ns,0.100647
akeley_asrc,synth_cells,74469
akeley_asrc,timed_endpoints,61786
akeley_asrc,wire_length_um,6.41499e+06

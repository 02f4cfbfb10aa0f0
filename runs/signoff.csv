name,figure,value
mudet,bench_first_llr_cycles,41
mudet,bench_tone_cycles,7
mudet,cell_area_um2,22221.9
mudet,core_area_um2,93802.9
mudet,die_area_um2,96576.2
mudet,excepted_endpoints,4270
mudet,exceptions,16
mudet,hold_slack_ns,0.007254
mudet,max_delays_ns,10.893
mudet,period_ns,0.893
mudet,power_mw,55.7594
mudet,setup_slack_ns,0.006216
mudet,synth_cells,147533
mudet,timed_endpoints,61052
mudet,wire_length_um,828581

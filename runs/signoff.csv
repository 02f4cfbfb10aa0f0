name,figure,value
mudet,bench_first_llr_cycles,41
mudet,bench_tone_cycles,7
mudet,cell_area_um2,22267.4
mudet,core_area_um2,93802.9
mudet,die_area_um2,96576.2
mudet,excepted_endpoints,6162
mudet,exceptions,16
mudet,hold_slack_ns,0.00884
mudet,max_delays_ns,10.893
mudet,period_ns,0.893
mudet,power_mw,55.7492
mudet,setup_slack_ns,0.024966
mudet,synth_cells,155099
mudet,timed_endpoints,64150
mudet,wire_length_um,815497

name,figure,value
yice_chan,bench_latency_cycles,26
yice_chan,bench_pass_cycles,4096
yice_chan,cell_area_um2,5280.45
yice_chan,core_area_um2,39518.1
yice_chan,die_area_um2,39560
yice_chan,excepted_endpoints,8
yice_chan,exceptions,4
yice_chan,hold_slack_ns,0.014651
yice_chan,period_ns,0.976562
yice_chan,power_mw,81.437
yice_chan,setup_slack_ns,0.058186
yice_chan,synth_cells,27970
yice_chan,timed_endpoints,32692
yice_chan,wire_length_um,329452
yice_top,bench_latency_cycles,26
yice_top,bench_pass_cycles,4096
yice_top,cell_area_um2,1820.36
yice_top,core_area_um2,187938
yice_top,die_area_um2,189448
yice_top,excepted_endpoints,510
yice_top,exceptions,22
yice_top,hold_slack_ns,0.008466
yice_top,max_delays_ns,10.9766
yice_top,period_ns,9.76562
yice_top,power_mw,334.092
yice_top,setup_slack_ns,0.154182
yice_top,synth_cells,6754
yice_top,timed_endpoints,14092
yice_top,wire_length_um,159458

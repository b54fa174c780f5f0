name,figure,value
yice_chan,bench_latency_cycles,28
yice_chan,bench_pass_cycles,4096
yice_chan,cell_area_um2,5836.69
yice_chan,core_area_um2,42880.6
yice_chan,die_area_um2,42880.6
yice_chan,excepted_endpoints,8
yice_chan,exceptions,4
yice_chan,hold_slack_ns,0.000899
yice_chan,period_ns,0.976562
yice_chan,power_mw,82.5923
yice_chan,setup_slack_ns,0.054108
yice_chan,synth_cells,31858
yice_chan,timed_endpoints,33664
yice_chan,wire_length_um,347490
yice_chan-1v1,bench_latency_cycles,28
yice_chan-1v1,bench_pass_cycles,4096
yice_chan-1v1,cell_area_um2,5842.99
yice_chan-1v1,core_area_um2,42880.6
yice_chan-1v1,die_area_um2,42880.6
yice_chan-1v1,excepted_endpoints,8
yice_chan-1v1,exceptions,4
yice_chan-1v1,hold_slack_ns,0.009768
yice_chan-1v1,period_ns,0.976562
yice_chan-1v1,power_mw,82.5987
yice_chan-1v1,setup_slack_ns,0.054108
yice_chan-1v1,synth_cells,31800
yice_chan-1v1,timed_endpoints,33678
yice_chan-1v1,wire_length_um,347808
yice_chan-1v2,bench_latency_cycles,28
yice_chan-1v2,bench_pass_cycles,4096
yice_chan-1v2,cell_area_um2,5531.39
yice_chan-1v2,core_area_um2,42880.6
yice_chan-1v2,die_area_um2,42880.6
yice_chan-1v2,excepted_endpoints,8
yice_chan-1v2,exceptions,4
yice_chan-1v2,hold_slack_ns,0.005886
yice_chan-1v2,period_ns,0.976562
yice_chan-1v2,power_mw,80.42
yice_chan-1v2,setup_slack_ns,0.045133
yice_chan-1v2,synth_cells,29303
yice_chan-1v2,timed_endpoints,33858
yice_chan-1v2,wire_length_um,341506
yice_chan-1v3,bench_latency_cycles,28
yice_chan-1v3,bench_pass_cycles,4096
yice_chan-1v3,cell_area_um2,5581.19
yice_chan-1v3,core_area_um2,42880.6
yice_chan-1v3,die_area_um2,42880.6
yice_chan-1v3,excepted_endpoints,8
yice_chan-1v3,exceptions,4
yice_chan-1v3,hold_slack_ns,0.005886
yice_chan-1v3,period_ns,0.976562
yice_chan-1v3,power_mw,80.4204
yice_chan-1v3,setup_slack_ns,0.045133
yice_chan-1v3,synth_cells,29303
yice_chan-1v3,timed_endpoints,33858
yice_chan-1v3,wire_length_um,341691
yice_chan-1v5,bench_latency_cycles,28
yice_chan-1v5,bench_pass_cycles,4096
yice_chan-1v5,cell_area_um2,5601.72
yice_chan-1v5,core_area_um2,42880.6
yice_chan-1v5,die_area_um2,42880.6
yice_chan-1v5,excepted_endpoints,8
yice_chan-1v5,exceptions,4
yice_chan-1v5,hold_slack_ns,0.004025
yice_chan-1v5,period_ns,0.976562
yice_chan-1v5,power_mw,79.6911
yice_chan-1v5,setup_slack_ns,0.05442
yice_chan-1v5,synth_cells,30007
yice_chan-1v5,timed_endpoints,34230
yice_chan-1v5,wire_length_um,337616
yice_top,bench_latency_cycles,28
yice_top,bench_pass_cycles,4096
yice_top,cell_area_um2,1884.65
yice_top,core_area_um2,202419
yice_top,die_area_um2,204004
yice_top,excepted_endpoints,594
yice_top,exceptions,22
yice_top,hold_slack_ns,0.012434
yice_top,max_delays_ns,10.9766
yice_top,period_ns,9.76562
yice_top,power_mw,338.76
yice_top,setup_slack_ns,0.097746
yice_top,synth_cells,6794
yice_top,timed_endpoints,14098
yice_top,wire_length_um,164536
yice_top-1v1,bench_latency_cycles,28
yice_top-1v1,bench_pass_cycles,4096
yice_top-1v1,cell_area_um2,1893.99
yice_top-1v1,core_area_um2,202419
yice_top-1v1,die_area_um2,204004
yice_top-1v1,excepted_endpoints,594
yice_top-1v1,exceptions,22
yice_top-1v1,hold_slack_ns,0.012593
yice_top-1v1,max_delays_ns,10.9766
yice_top-1v1,period_ns,9.76562
yice_top-1v1,power_mw,338.806
yice_top-1v1,setup_slack_ns,0.077069
yice_top-1v1,synth_cells,6856
yice_top-1v1,timed_endpoints,14154
yice_top-1v1,wire_length_um,167110
yice_top-1v2,bench_latency_cycles,28
yice_top-1v2,bench_pass_cycles,4096
yice_top-1v2,cell_area_um2,1893.99
yice_top-1v2,core_area_um2,202419
yice_top-1v2,die_area_um2,204004
yice_top-1v2,excepted_endpoints,594
yice_top-1v2,exceptions,22
yice_top-1v2,hold_slack_ns,0.012593
yice_top-1v2,max_delays_ns,10.9766
yice_top-1v2,period_ns,9.76562
yice_top-1v2,power_mw,330.091
yice_top-1v2,setup_slack_ns,0.077069
yice_top-1v2,synth_cells,6856
yice_top-1v2,timed_endpoints,14154
yice_top-1v2,wire_length_um,167110
yice_top-1v3,bench_latency_cycles,28
yice_top-1v3,bench_pass_cycles,4096
yice_top-1v3,cell_area_um2,1968.69
yice_top-1v3,core_area_um2,202419
yice_top-1v3,die_area_um2,204004
yice_top-1v3,excepted_endpoints,594
yice_top-1v3,exceptions,22
yice_top-1v3,hold_slack_ns,0.0126
yice_top-1v3,max_delays_ns,10.9766
yice_top-1v3,period_ns,9.76562
yice_top-1v3,power_mw,330.093
yice_top-1v3,setup_slack_ns,0.077038
yice_top-1v3,synth_cells,6856
yice_top-1v3,timed_endpoints,14154
yice_top-1v3,wire_length_um,167417
yice_top-1v4,bench_latency_cycles,28
yice_top-1v4,bench_pass_cycles,4096
yice_top-1v4,cell_area_um2,1968.69
yice_top-1v4,core_area_um2,202419
yice_top-1v4,die_area_um2,204004
yice_top-1v4,excepted_endpoints,594
yice_top-1v4,exceptions,22
yice_top-1v4,hold_slack_ns,0.0126
yice_top-1v4,max_delays_ns,10.9766
yice_top-1v4,period_ns,9.76562
yice_top-1v4,power_mw,330.121
yice_top-1v4,setup_slack_ns,0.073495
yice_top-1v4,synth_cells,6880
yice_top-1v4,timed_endpoints,14202
yice_top-1v4,wire_length_um,168778
yice_top-1v5,bench_latency_cycles,28
yice_top-1v5,bench_pass_cycles,4096
yice_top-1v5,cell_area_um2,1935.9
yice_top-1v5,core_area_um2,202419
yice_top-1v5,die_area_um2,204004
yice_top-1v5,excepted_endpoints,598
yice_top-1v5,exceptions,22
yice_top-1v5,hold_slack_ns,0.011326
yice_top-1v5,max_delays_ns,10.9766
yice_top-1v5,period_ns,9.76562
yice_top-1v5,power_mw,326.814
yice_top-1v5,setup_slack_ns,0.074342
yice_top-1v5,synth_cells,6941
yice_top-1v5,timed_endpoints,14200
yice_top-1v5,wire_length_um,164608

name,figure,value
tca_cluster,bench_scan_fill_from_ns,48
tca_cluster,bench_scan_fill_to_ns,4048
tca_cluster,bench_tile_probes_per_kcycle,3143
tca_cluster,cell_area_um2,6684.46
tca_cluster,core_area_um2,119701
tca_cluster,die_area_um2,119807
tca_cluster,excepted_endpoints,15832
tca_cluster,exceptions,16
tca_cluster,hold_slack_ns,0.001752
tca_cluster,max_delays_ns,1
tca_cluster,multicycles,18
tca_cluster,period_ns,1
tca_cluster,power_mw,149.97
tca_cluster,setup_slack_ns,0
tca_cluster,synth_cells,27117
tca_cluster,timed_endpoints,61493
tca_cluster,wire_length_um,654252
tca_tile,bench_port_to_count_cycles,7
tca_tile,bench_tile_probes_per_kcycle,3149
tca_tile,cell_area_um2,4920.53
tca_tile,core_area_um2,9032.6
tca_tile,die_area_um2,9447.84
tca_tile,excepted_endpoints,0
tca_tile,exceptions,6
tca_tile,hold_slack_ns,0.013574
tca_tile,period_ns,1
tca_tile,power_mw,13.1925
tca_tile,setup_slack_ns,0.016501
tca_tile,synth_cells,28875
tca_tile,timed_endpoints,36345
tca_tile,wire_length_um,203070

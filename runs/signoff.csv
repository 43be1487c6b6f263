name,figure,value
te_tile,bench_busy_cycles,1847
te_tile,bench_cycles,18444
te_tile,bench_mac_lanes,16
te_tile,bench_products_per_cycle,128
te_tile,bench_steady_from_ns,2112.7
te_tile,bench_steady_to_ns,3511.4
te_tile,bench_wait_cycles,0
te_tile,cell_area_um2,4250.65
te_tile,core_area_um2,6982.65
te_tile,die_area_um2,7185.02
te_tile,excepted_endpoints,0
te_tile,exceptions,2
te_tile,hold_slack_ns,0.008765
te_tile,period_ns,0.8928
te_tile,power_mw,14.8185
te_tile,setup_slack_ns,0.066073
te_tile,synth_cells,28336
te_tile,timed_endpoints,15634
te_tile,wire_length_um,188753
te_top,bench_busy_cycles,1847
te_top,bench_cycles,18444
te_top,bench_mac_lanes,16
te_top,bench_products_per_cycle,128
te_top,bench_steady_from_ns,2112.7
te_top,bench_steady_to_ns,3511.4
te_top,bench_wait_cycles,0
te_top,cell_area_um2,7838.92
te_top,core_area_um2,223163
te_top,die_area_um2,225220
te_top,excepted_endpoints,32
te_top,exceptions,4
te_top,hold_slack_ns,-0.009073
te_top,period_ns,0.8928
te_top,power_mw,261.176
te_top,products_per_lane_cycle,8
te_top,setup_slack_ns,0.012304
te_top,synth_cells,33130
te_top,timed_endpoints,64010
te_top,wire_length_um,1.31741e+06

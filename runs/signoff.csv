name,figure,value
xbar_row,bench_cycles,5017
xbar_row,bench_output_link_rate_long_packets,0.933
xbar_row,bench_output_link_rate_min,0.976
xbar_row,cell_area_um2,6477.53
xbar_row,core_area_um2,150011
xbar_row,die_area_um2,152214
xbar_row,excepted_endpoints,446
xbar_row,exceptions,16
xbar_row,hold_slack_ns,0.001316
xbar_row,max_delays_ns,7.6664
xbar_row,period_ns,0.8888
xbar_row,power_mw,96.926
xbar_row,setup_slack_ns,0.011219
xbar_row,synth_cells,17079
xbar_row,timed_endpoints,70449
xbar_row,wire_length_um,2.34645e+06
xbar_row_freeze,bench_cycles,4983
xbar_row_freeze,bench_output_link_rate_long_packets,0.9437
xbar_row_freeze,bench_output_link_rate_min,0.9913
xbar_row_freeze,cell_area_um2,6976.09
xbar_row_freeze,core_area_um2,150011
xbar_row_freeze,die_area_um2,152214
xbar_row_freeze,excepted_endpoints,426
xbar_row_freeze,exceptions,16
xbar_row_freeze,hold_slack_ns,0.000967
xbar_row_freeze,max_delays_ns,7.6664
xbar_row_freeze,period_ns,0.8888
xbar_row_freeze,power_mw,99.2608
xbar_row_freeze,setup_slack_ns,0.004006
xbar_row_freeze,synth_cells,17016
xbar_row_freeze,timed_endpoints,70537
xbar_row_freeze,wire_length_um,2.29268e+06
xbar_tile,bench_cycles,5017
xbar_tile,bench_output_link_rate_long_packets,0.933
xbar_tile,bench_output_link_rate_min,0.976
xbar_tile,cell_area_um2,4716.06
xbar_tile,core_area_um2,8132.43
xbar_tile,die_area_um2,8526.68
xbar_tile,excepted_endpoints,0
xbar_tile,exceptions,2
xbar_tile,hold_slack_ns,0.00908
xbar_tile,period_ns,0.8888
xbar_tile,power_mw,7.86935
xbar_tile,setup_slack_ns,0.012439
xbar_tile,synth_cells,22912
xbar_tile,timed_endpoints,47507
xbar_tile,wire_length_um,169652

name,figure,value
fbc_lane,bench_msps,5.882
fbc_lane,cell_area_um2,117731
fbc_lane,core_area_um2,298723
fbc_lane,die_area_um2,308956
fbc_lane,excepted_endpoints,0
fbc_lane,exceptions,2
fbc_lane,hold_slack_ns,0.077463
fbc_lane,period_ns,8.5
fbc_lane,power_mw,7.66803
fbc_lane,setup_slack_ns,0.835948
fbc_lane,synth_cells,5627
fbc_lane,timed_endpoints,7863
fbc_lane,wire_length_um,313647

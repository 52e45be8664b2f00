name,figure,value
doune_fbc,bench_msps,5.882
doune_fbc,cell_area_um2,443214
doune_fbc,core_area_um2,1.95558e+06
doune_fbc,die_area_um2,4.59897e+06
doune_fbc,excepted_endpoints,5762
doune_fbc,exceptions,15
doune_fbc,hold_slack_ns,0.077204
doune_fbc,max_delays_ns,118.5
doune_fbc,period_ns,8.5
doune_fbc,power_mw,33.8668
doune_fbc,setup_slack_ns,1.0733
doune_fbc,synth_cells,22390
doune_fbc,timed_endpoints,24520
doune_fbc,wire_length_um,1.46122e+06
doune_fbc10,bench_msps,11.765
doune_fbc10,cell_area_um2,495779
doune_fbc10,core_area_um2,3.31888e+06
doune_fbc10,die_area_um2,6.59401e+06
doune_fbc10,excepted_endpoints,6418
doune_fbc10,exceptions,15
doune_fbc10,hold_slack_ns,0.071422
doune_fbc10,max_delays_ns,98.5
doune_fbc10,period_ns,8.5
doune_fbc10,power_mw,57.4034
doune_fbc10,setup_slack_ns,1.09306
doune_fbc10,synth_cells,21252
doune_fbc10,timed_endpoints,27746
doune_fbc10,wire_length_um,2.17163e+06
doune_fbc3,bench_msps,5.882
doune_fbc3,cell_area_um2,444599
doune_fbc3,core_area_um2,2.26316e+06
doune_fbc3,die_area_um2,5.06412e+06
doune_fbc3,excepted_endpoints,5792
doune_fbc3,exceptions,15
doune_fbc3,hold_slack_ns,0.049883
doune_fbc3,max_delays_ns,118.5
doune_fbc3,period_ns,8.5
doune_fbc3,power_mw,28.9732
doune_fbc3,setup_slack_ns,1.02946
doune_fbc3,synth_cells,20428
doune_fbc3,timed_endpoints,25101
doune_fbc3,wire_length_um,1.56156e+06
doune_fbc3_eco,bench_msps,5.882
doune_fbc3_eco,cell_area_um2,444575
doune_fbc3_eco,core_area_um2,2.26316e+06
doune_fbc3_eco,die_area_um2,5.06412e+06
doune_fbc3_eco,excepted_endpoints,5768
doune_fbc3_eco,exceptions,15
doune_fbc3_eco,hold_slack_ns,0.068672
doune_fbc3_eco,max_delays_ns,118.5
doune_fbc3_eco,period_ns,8.5
doune_fbc3_eco,power_mw,28.9621
doune_fbc3_eco,setup_slack_ns,0.347169
doune_fbc3_eco,synth_cells,20334
doune_fbc3_eco,timed_endpoints,25065
doune_fbc3_eco,wire_length_um,1.60109e+06
doune_fbc4,bench_msps,5.882
doune_fbc4,cell_area_um2,460333
doune_fbc4,core_area_um2,2.61702e+06
doune_fbc4,die_area_um2,5.58736e+06
doune_fbc4,excepted_endpoints,5838
doune_fbc4,exceptions,15
doune_fbc4,hold_slack_ns,0.084756
doune_fbc4,max_delays_ns,118.5
doune_fbc4,period_ns,8.5
doune_fbc4,power_mw,35.2036
doune_fbc4,setup_slack_ns,1.21511
doune_fbc4,synth_cells,20270
doune_fbc4,timed_endpoints,25601
doune_fbc4,wire_length_um,1.92699e+06
doune_fbc4_133,bench_msps,5.882
doune_fbc4_133,cell_area_um2,459987
doune_fbc4_133,core_area_um2,2.61702e+06
doune_fbc4_133,die_area_um2,5.58736e+06
doune_fbc4_133,excepted_endpoints,5844
doune_fbc4_133,exceptions,15
doune_fbc4_133,hold_slack_ns,0.053215
doune_fbc4_133,max_delays_ns,117.5
doune_fbc4_133,period_ns,7.5
doune_fbc4_133,power_mw,36.5247
doune_fbc4_133,setup_slack_ns,0.336346
doune_fbc4_133,synth_cells,20807
doune_fbc4_133,timed_endpoints,25583
doune_fbc4_133,wire_length_um,1.8871e+06
doune_fbc4_eco,bench_msps,5.882
doune_fbc4_eco,cell_area_um2,455984
doune_fbc4_eco,core_area_um2,2.61702e+06
doune_fbc4_eco,die_area_um2,5.58736e+06
doune_fbc4_eco,excepted_endpoints,5886
doune_fbc4_eco,exceptions,15
doune_fbc4_eco,hold_slack_ns,0.030978
doune_fbc4_eco,max_delays_ns,118.5
doune_fbc4_eco,period_ns,8.5
doune_fbc4_eco,power_mw,35.0967
doune_fbc4_eco,setup_slack_ns,0.545546
doune_fbc4_eco,synth_cells,20290
doune_fbc4_eco,timed_endpoints,25565
doune_fbc4_eco,wire_length_um,1.95063e+06
doune_fbc_eco,bench_msps,5.882
doune_fbc_eco,cell_area_um2,448641
doune_fbc_eco,core_area_um2,1.95558e+06
doune_fbc_eco,die_area_um2,4.59897e+06
doune_fbc_eco,excepted_endpoints,5686
doune_fbc_eco,exceptions,15
doune_fbc_eco,hold_slack_ns,0.04967
doune_fbc_eco,max_delays_ns,118.5
doune_fbc_eco,period_ns,8.5
doune_fbc_eco,power_mw,34.285
doune_fbc_eco,setup_slack_ns,0.178785
doune_fbc_eco,synth_cells,22396
doune_fbc_eco,timed_endpoints,24484
doune_fbc_eco,wire_length_um,1.51827e+06
fbc_lane,bench_msps,5.882
fbc_lane,cell_area_um2,117379
fbc_lane,core_area_um2,298723
fbc_lane,die_area_um2,308956
fbc_lane,excepted_endpoints,0
fbc_lane,exceptions,2
fbc_lane,hold_slack_ns,0.07535
fbc_lane,period_ns,8.5
fbc_lane,power_mw,7.49281
fbc_lane,setup_slack_ns,0.715655
fbc_lane,synth_cells,5627
fbc_lane,timed_endpoints,7863
fbc_lane,wire_length_um,312913
fbc_lane10,bench_msps,11.765
fbc_lane10,cell_area_um2,164466
fbc_lane10,core_area_um2,371009
fbc_lane10,die_area_um2,383259
fbc_lane10,excepted_endpoints,0
fbc_lane10,exceptions,2
fbc_lane10,hold_slack_ns,0.086059
fbc_lane10,period_ns,8.5
fbc_lane10,power_mw,8.56292
fbc_lane10,setup_slack_ns,0.491964
fbc_lane10,synth_cells,9296
fbc_lane10,timed_endpoints,9183
fbc_lane10,wire_length_um,515750
fbc_lane_133,bench_msps,5.882
fbc_lane_133,cell_area_um2,119017
fbc_lane_133,core_area_um2,298723
fbc_lane_133,die_area_um2,308956
fbc_lane_133,excepted_endpoints,0
fbc_lane_133,exceptions,2
fbc_lane_133,hold_slack_ns,0.086667
fbc_lane_133,period_ns,7.5
fbc_lane_133,power_mw,4.94676
fbc_lane_133,setup_slack_ns,0.629547
fbc_lane_133,synth_cells,5758
fbc_lane_133,timed_endpoints,8250
fbc_lane_133,wire_length_um,346613
fbc_lane_lp,bench_msps,5.882
fbc_lane_lp,cell_area_um2,118558
fbc_lane_lp,core_area_um2,298723
fbc_lane_lp,die_area_um2,308956
fbc_lane_lp,excepted_endpoints,0
fbc_lane_lp,exceptions,2
fbc_lane_lp,hold_slack_ns,0.073698
fbc_lane_lp,period_ns,8.5
fbc_lane_lp,power_mw,4.80503
fbc_lane_lp,setup_slack_ns,0.964686
fbc_lane_lp,synth_cells,5612
fbc_lane_lp,timed_endpoints,8250
fbc_lane_lp,wire_length_um,348905

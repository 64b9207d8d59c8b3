name,figure,value
rfu_eval,bench_treelet_cycles,2454
rfu_eval,cell_area_um2,9532.13
rfu_eval,core_area_um2,18699.7
rfu_eval,die_area_um2,19317.9
rfu_eval,excepted_endpoints,0
rfu_eval,exceptions,4
rfu_eval,hold_slack_ns,0.007435
rfu_eval,period_ns,1
rfu_eval,power_mw,8.5498
rfu_eval,setup_slack_ns,-0.09023
rfu_eval,synth_cells,60324
rfu_eval,timed_endpoints,28984
rfu_eval,wire_length_um,682527
rfu_slice,bench_treelet_cycles,2466
rfu_slice,cell_area_um2,5214.74
rfu_slice,core_area_um2,14010.8
rfu_slice,die_area_um2,14556.7
rfu_slice,excepted_endpoints,0
rfu_slice,exceptions,4
rfu_slice,hold_slack_ns,0.007413
rfu_slice,period_ns,1
rfu_slice,power_mw,25.6773
rfu_slice,setup_slack_ns,0.001224
rfu_slice,synth_cells,35068
rfu_slice,timed_endpoints,20450
rfu_slice,wire_length_um,287292

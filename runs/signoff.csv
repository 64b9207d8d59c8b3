name,figure,value
rfu_eval,bench_treelet_cycles,2466
rfu_eval,cell_area_um2,9587.36
rfu_eval,core_area_um2,17531
rfu_eval,die_area_um2,18135.2
rfu_eval,excepted_endpoints,0
rfu_eval,exceptions,4
rfu_eval,hold_slack_ns,0.00562
rfu_eval,period_ns,1
rfu_eval,power_mw,8.44885
rfu_eval,setup_slack_ns,-0.256863
rfu_eval,synth_cells,63767
rfu_eval,timed_endpoints,28522
rfu_eval,wire_length_um,715430
rfu_slice,bench_treelet_cycles,2491
rfu_slice,cell_area_um2,5689.09
rfu_slice,core_area_um2,15029.8
rfu_slice,die_area_um2,15601.8
rfu_slice,excepted_endpoints,0
rfu_slice,exceptions,4
rfu_slice,hold_slack_ns,0.00958
rfu_slice,period_ns,1
rfu_slice,power_mw,26.0496
rfu_slice,setup_slack_ns,0.004564
rfu_slice,synth_cells,37664
rfu_slice,timed_endpoints,23942
rfu_slice,wire_length_um,287628

name,figure,value
rfu_slice,bench_treelet_cycles,2454
rfu_slice,cell_area_um2,5348.2
rfu_slice,core_area_um2,14011
rfu_slice,die_area_um2,14557
rfu_slice,excepted_endpoints,0
rfu_slice,exceptions,4
rfu_slice,hold_slack_ns,0.009454
rfu_slice,period_ns,1
rfu_slice,power_mw,25.883
rfu_slice,setup_slack_ns,0.002493
rfu_slice,synth_cells,34489
rfu_slice,timed_endpoints,20450
rfu_slice,wire_length_um,286150

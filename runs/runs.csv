run,commit,level,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,note
t1-slice-synth,74947f2,rfu_slice,synthesis,,,,,,32394,,,"first synthesis, 3,587 flops, 39 clock gates"
t1-eval-synth,74947f2,rfu_eval,synthesis,,,,,,92894,10847,,"first synthesis, 9,545 flops; estimate was 19,000 cells"
t1-slice-place,74947f2,rfu_slice,placement,-246.6,-107.3,-63.6,,,41081,5027,53.7,"outline from the plan's estimate; scan_en unbuffered"
t2-slice-place,74947f2,rfu_slice,placement,-225.5,-124.3,-9.3,,,41469,5118,46.4,"outline 168.5 x 85.3 um sized from the first placement"
t3-slice-place,3eec9c7,rfu_slice,placement,-184.9,-218.9,-9.4,,,41182,5126,46.5,"repair_design with scan_en free"
t1-eval-place,74947f2,rfu_eval,placement,-935.8,-3335.7,1.3,,,103617,12908,51.1,"outline 81.6 x 320.2 um"
t2-eval-place,3eec9c7,rfu_eval,placement,-462.4,-733.6,-1.3,,,106787,12997,51.4,"same RTL with lane select flops"
t1-eval-synth2,e2c489a,rfu_eval,synthesis,,,,,,64605,8511,,"candidates formed at the area units; 7,710 flops"
t4-slice-place,e2c489a,rfu_slice,placement,-191.9,-247.4,-9.3,,,40289,5101,46.3,"emitter spare slot; 4,197 flops"
t3-eval-place,e2c489a,rfu_eval,placement,-367.7,-230.2,-5.5,,,73014,10058,50.8,"outline 112.0 x 182.5 um spanning both slice rows"
t1-top-place,b294579,rfu_top,placement,-664.8,-800.0,-7.6,,,32136,4890,25.9,"die 471.7 x 205.7 um, channels 11.2 to 11.8 um, on placed partition views"
t1-top-cts,90ab7ef,rfu_top,clock tree,-363.2,-572.0,10.0,,,37603,5599,29.7,"placed partition views; clk skew 222 ps (slow); 4,107 hold buffers; 16 unconstrained endpoints"
t1-top-grt,90ab7ef,rfu_top,global route,,,,605859,,37603,5599,29.7,"probe at the setup's 0.25 adjustments, 21.5 min; overflow mostly over the partitions; not detail routed"

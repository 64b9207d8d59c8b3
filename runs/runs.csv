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
t4r-slice-place,392a124,rfu_slice,placement,-191.9,-247.4,-9.3,,,40289,5101,46.3,"rerun of the e2c489a slice RTL as the reference for the fixes below; same figures as t4"
t5-slice-place,946f70e,rfu_slice,placement,-217.9,-50.6,-9.4,,,39727,5041,45.7,"duplicate kill looked up on the lane ports: dirty and queue ends -192 -> -23 ps, but wr_addr -> record_kill is now worst at -218 ps"
t6-slice-place,cc5f07f,rfu_slice,placement,-276.6,-121.0,-9.4,,,41549,5265,47.8,"per-source overflow lookup: err_addr -183 -> -103 ps for 1,822 more cells; record_kill port path -277 ps; backed out"
t7-slice-place,8c3434a,rfu_slice,placement,-200.0,-24.2,-9.4,,,38287,4974,45.1,"split duplicate lookup, tree pick, held area in the queue; left: error flags from the increment merge (-200 ps at the err_addr clock gate) and rfu_area stage 1 (-162 ps)"
t8-slice-place,5d2fdc5,rfu_slice,placement,-173.8,-26.8,-9.4,,,36942,4916,44.6,"overflow bits registered before the error search; slice's own ends -18 ps or better, all worse ends in rfu_area (-174 ps stage 1)"
t1-area-synth,e2c489a,rfu_area,synthesis,-66.2,-3.2,,,,13318,1523,,"standalone, no wires, no scan; worst in stage 1 (far_upper)"
t2-area-synth,3d675ee,rfu_area,synthesis,-77.7,-2.9,,,,12852,1440,,"standalone; round-up bits in the multiplier, one far adder; worst in stage 2"
t3-area-synth,876bcf8,rfu_area,synthesis,-43.0,-0.7,,,,12075,1355,,"standalone; far window handed to stage 2"
t4-area-synth,d05bdd0,rfu_area,synthesis,-4.4,,,,,12719,1434,,"standalone; lost bits beside the adders, extent source in flops"
t3-eval-synth,f32d9a2,rfu_eval,synthesis,,,,,,55932,7121,,"one-sided operand sets, one feed; 5,928 flops; 49,966 by the size check"
t4-eval-place,f32d9a2,rfu_eval,placement,-324.4,-187.4,-2.9,,,64858,8518,43.0,"launch paths gone; worst select_old to res_y_box"
t4-eval-synth,58441c3,rfu_eval,synthesis,,,,,,53481,6914,,"lane_last, two-cycle select, area unit rework; 47,614 by the size check"
t5-eval-synth,876bcf8,rfu_eval,synthesis,,,,,,51871,6718,,"savings at old's scale; 5,876 flops; 46,167 by the size check"
t5-eval-place,876bcf8,rfu_eval,placement,-168.8,-58.8,-2.9,,,59001,7975,40.3,"worst in area stage 1 near path, then stage 2"
t6-eval-synth,d05bdd0,rfu_eval,synthesis,,,,,,51601,6648,,"45,908 by the size check"
t6-eval-place,d05bdd0,rfu_eval,placement,-215.6,-81.6,1.4,,,58976,7912,39.9,"far-path adder mapped as a ripple chain; worst area stage 1 far_window"
t5-area-synth,6bdf584,rfu_area,synthesis,7.0,,,,,13194,1475,,"standalone; carry-select far sum and product; every stage meets 1.0 ns without wires"
t7-eval-synth,6bdf584,rfu_eval,synthesis,,,,,,52148,6708,,"carry-select far sum and product; 46,418 by the size check"
t7-eval-place,6bdf584,rfu_eval,placement,-188.5,-55.1,4.5,,,58901,7922,40.0,"lane_last constrained (a6db530); worst area stage 1 near path, launch paths +9.5 ps"
t8-eval-synth,db51286,rfu_eval,synthesis,,,,,,53581,6898,,"zero counts as trees; 47,705 by the size check; +11.1 ps without wires"
t8-eval-place,db51286,rfu_eval,placement,-106.0,-25.9,8.0,,,59935,8075,40.8,"worst area stage 2 product, then lane_tag to operand clock gates -105.2"
t2-top-place,cfde4eb,rfu_top,placement,-479.8,-788.7,-5.8,,,31770,4851,25.7,"output grant from registered priority masks; synthesis 25,562 cells; worst path nbox_index into the result queue"
t3-top-place,69191d8,rfu_top,placement,-653.1,-248.6,-8.5,,,30214,4737,25.1,"registered output select, circular result queue, NBOX flop; synthesis 22,591 cells; worst path rd_room into issue_link"
t4-top-place,eed1734,rfu_top,placement,-914.5,-372.1,-8.5,,,32420,5241,27.8,"issue and control on flops, input pointers, select copies; synthesis 22,020 cells; routability loop ran 30 passes, worst path commit_valid into inc_addr"
t5-top-place,ccb749b,rfu_top,placement,-385.8,-45.6,-7.0,,,28635,4636,24.6,"leaf increments through two flops; synthesis 22,243 cells; worst path urgency counters into the output select copies"
t6-top-place,3ce987e,rfu_top,placement,-375.8,-134.6,-8.0,,,30492,4895,26.0,"next select without out_ready, input ready and end without in_valid; synthesis 22,118 cells; routability loop 29 passes; worst path res_rotated into the lane box select"
t1-top-cts,90ab7ef,rfu_top,clock tree,-363.2,-572.0,10.0,,,37603,5599,29.7,"placed partition views; clk skew 222 ps (slow); 4,107 hold buffers; 16 unconstrained endpoints"
t1-top-grt,90ab7ef,rfu_top,global route,,,,605859,,37603,5599,29.7,"probe at the setup's 0.25 adjustments, 21.5 min; overflow mostly over the partitions; not detail routed"
t9-eval-synth,2e40fab,rfu_eval,synthesis,,,,,,53922,6956,,"slot_arrive flags from the top; 48,017 by the size check; 5,876 flops"
t9-eval-place,2e40fab,rfu_eval,placement,-132.1,-32.2,-8.7,,,60187,8140,41.1,"slot_arrive to operand clock gates +193.1 (lane tags were -105.2); lane_last in lane groups -97.1 at the launch clock gate; worst area stage 2 product"
t6-area-synth,f56a243,rfu_area,synthesis,54.3,,,,,13765,1558,,"standalone, no wires, no scan, no input delay; thirteen-row product tree, stage 2 +33.5 -> +54.3 against db51286 in the same setup"
t10-eval-synth,7272c43,rfu_eval,synthesis,,,,,,54398,6994,,"product tree, early-union pick, area mux after the choice; 48,399 by the size check; 5,865 flops"
t10-eval-place,aba9c8c,rfu_eval,placement,-96.5,-50.1,-9.3,,,59534,8103,40.9,"RTL of 7272c43, lane_last on the north edge; worst nbox_box -96.5, launch clock gate -84.2, operand_box -78.6; area stage 2 -46.1"
t11-eval-synth,9da23b7,rfu_eval,synthesis,,,,,,56027,7128,,"near path for both alignments, kept side registered; 49,859 by the size check; 5,873 flops"
t11-eval-place,9da23b7,rfu_eval,placement,-246.2,-34.5,-4.8,,,63191,8377,42.3,"lane_link to the registered kept side -246.2; clock gates +58.9; near path -100.4, far -110.8; both changes backed out"
t12-eval-synth,d7ddf4c,rfu_eval,synthesis,,,,,,54643,6987,,"48,613 by the size check; 5,866 flops"
t12-eval-place,d7ddf4c,rfu_eval,placement,-87.4,-30.9,-9.3,,,61197,8211,41.4,"clock gates +97.0, launch +6.4; worst area stage 3 first_man -87.4, stage 2 -87.0, near -82.5, far -76.6, unit_box -74.8, nbox_box -55.5, savings -31.9"
t7-top-place,288d819,rfu_top,placement,-348.8,-93.7,-8.1,,,30418,4873.0,25.8,"06704d4 with the west reset copy named for scan stitching; synthesis 22,365 cells; routability loop 26 passes, +126% inflation; worst path rec_valid into the output select copies, reset paths gone"
t8-top-place,288d819,rfu_top,placement,-523.7,-228.8,-8.7,,,31950,4993.5,26.5,"uncommitted: every lane select split into queued and arriving copies; synthesis 23,966 cells; routability loop 26 passes; backed out"
t9-top-place,a451746,rfu_top,placement,-304.1,-8.9,4.0,,,26128,4372.3,23.2,"routability mode off, same netlist as t7; worst path res_rotated into the lane box select (26 endpoints)"
t10-top-place,48acf61,rfu_top,placement,-175.9,-6.6,-10.8,,,26007,4320.0,22.9,"box lane select of an arriving result from the evaluator's ports alone; synthesis 22,494 cells; worst path res_rotated into the lane box select (86 endpoints), then scan_out ports -111"
t11-top-place,48acf61,rfu_top,placement,-286.3,-8.3,0.4,,,26390,4360.9,23.1,"uncommitted: box lane select last before the flops; synthesis 22,507 cells; its gates placed about 330 ps of wire from the flops; backed out"
t12-top-place,48acf61,rfu_top,placement,-314.0,-7.6,-10.9,,,25976,4295.3,22.8,"t10 netlist at PLACE_DENSITY 0.65; worst path res_rotated into the lane box select; density kept at 0.55"
t13-top-place,ce2b25d,rfu_top,placement,-175.9,-6.6,-10.8,,,26007,4320.0,22.9,"repeat of the committed state (same RTL and settings as t10); identical figures"
t13-top-grt,ce2b25d,rfu_top,global route,,,,494908,,26007,4320.0,22.9,"probe on the t13 placement, ideal clock, 3 repair iterations (468,795 at 0); 1,196 nets across the evaluator"
t13-eval-synth,2753a31,rfu_eval,synthesis,,,,,,54148,6908,,"results and early union on a west and an east port copy from the same flops; pick_rotated and pick_y_slice a cycle ahead"
t13-eval-place,e8f7957,rfu_eval,placement,-120.0,-36.7,-3.7,,,61186,8142.0,51.4,"copies on the middle of the side edges; worst paths inside rfu_area (unchanged); new ports 205 to 240 ps clock to output"
t14-top-place,814a451,rfu_top,placement,-74.0,-0.3,-8.9,,,28421,5100.8,27.8,"write lanes in a west and an east half; synthesis 25,709 cells; wr_box +79.0 ps; worst tl_start into rotate_enable, then scan_out[14] -58.4"
t14-top-grt,814a451,rfu_top,global route,,,,368956,,28421,5100.8,27.8,"probe, ideal clock, 3 repair iterations (329,247 at 0); 729 nets across the evaluator"
t15-top-place,75b4411,rfu_top,placement,-32.4,-0.6,-8.8,,,28441,5100.5,27.8,"top scan ports under the evaluator; worst u_control error flags; slice scan_out -2.7 ps worst (was -111.0)"
t15-top-grt,75b4411,rfu_top,global route,,,,375181,,28441,5100.5,27.8,"probe, ideal clock, 3 repair iterations (334,312 at 0); 754 nets across the evaluator, mostly input and output records; vertical channels full"
t16-top-place,f02f196,rfu_top,placement,-186.2,-1.7,-8.9,,,28320,5106.7,27.8,"Y's area sign bit not queued; synthesis 25,655 cells; worst out_ready into the output clock gate (-116.2 in plain timing), wr_box +50.5"
t16-top-grt,f02f196,rfu_top,global route,,,,372494,,28320,5106.7,27.8,"probe, ideal clock, 3 repair iterations; 15 iterations on t15 stopped at GRT-0229 after nine"
b1-slice-cts,4c5bad5,rfu_slice,clock tree,-110.1,-13.9,-113.2,,,45355,5577.7,50.6,"SRAMs R90; SRAM clock pins on the nearest leaf net, 271 ps slew at the pin; hold stops at SRAM wd_in"
b2-slice-cts,b8f2281,rfu_slice,clock tree,-111.2,-19.5,4.2,,,44113,5484.7,49.8,"SRAM clock through a buffer chain; hold with plain buffers only (2,777), over the 44,000-cell bound"
b3-slice-cts,b8f2281,rfu_slice,clock tree,-110.8,-19.7,10.0,,,43039,5456.0,49.5,"hold with delay cells; 15.4 min on 6 threads, 1.7 GB"
b3-slice-grt,b8f2281,rfu_slice,global route,,,,,,43039,,,"stopped at pin access: DRT-0073 on all three R90 SRAMs"
b4-slice-place,8dce2e7,rfu_slice,placement,-281.7,-348.5,-9.3,,,40994,5182.2,46.3,"SRAMs upright, die 168.48 x 86.40 um; read data crosses from the west"
b4-slice-cts,8dce2e7,rfu_slice,clock tree,-142.0,-53.1,4.2,,,43734,5543.2,49.5,"28.7 min on 2 threads, 1.6 GB"
b4-slice-grt,54f30a9,rfu_slice,global route,-189.7,-126.4,10.0,0,,43850,5556.1,49.6,"setup repair capped at 300 moves; no antenna violation; 15.4 min on 2 threads, 2.3 GB"
b4-slice-route,c0349b1,rfu_slice,detailed route,,,,,,,,,"terminated at 60% of the first pass (5,488 markers); later 6-thread run held at 30% for 20 min"
b1-eval-cts,b8f2281,rfu_eval,clock tree,-200.0,-224.4,10.0,,,80401,10953.0,55.3,"5,563 hold cells; 32.5 min on 4 threads, 2.2 GB"
b1-eval-grt,54f30a9,rfu_eval,global route,-294.5,-429.9,-14.4,0,,81409,11068.3,55.9,"FF setup -45.9 and hold -14.4 on one operand flop behind a 92 ps gated-branch buffer; 25.8 min, 3.8 GB"
b1-eval-route,c0349b1,rfu_eval,detailed route,,,,,,,,,"terminated at 30% of the first pass (11,851 markers, 18.6 GB)"
r1-slice-place,83f9ab8,rfu_slice,placement,-105.4,-7.0,-11.7,,,37478,5056.3,45.1,"SRAMs upright, die 168.5 x 86.4 um; area unit's own box copy"
r1-slice-cts,83f9ab8,rfu_slice,clock tree,-21.6,-0.21,10.0,,,40214,5412.2,48.3,"SRAM clocks on the register tree; hold FF, setup and hold repaired at both corners"
r1-slice-grt,83f9ab8,rfu_slice,global route,-22.5,-0.39,5.3,0,,40583,5446.8,48.6,"30% of routing resources"
r1-eval-place,ea5629f,rfu_eval,placement,-140.1,-53.7,-4.4,,,59500,8023.1,50.7,"outline 90.0 x 182.5 um; evaluator RTL of db51286"
r1-eval-cts,ea5629f,rfu_eval,clock tree,-78.0,-38.5,10.0,,,64884,8680.8,54.8,"hold FF"
r1-eval-grt,ea5629f,rfu_eval,global route,-73.5,-37.7,10.0,0,,65168,8714.7,55.0,"37% of routing resources; detailed route stopped twice (out of memory, then a signal) and not finished"
r1-slice-route,83f9ab8,rfu_slice,detailed route,-79.9,-1.0,4.4,,0,40583,5446.8,48.6,"router passes 13,972 -> 2,415 -> 1,982 -> 115 -> 1 -> 0 markers in 71 min, 14.9 GB; final figures on the flow's own extraction; worst paths are inputs into the area unit's box copy"
r1-slice-signoff,d7448ca,rfu_slice,sign-off,-96.2,-4.0,4.4,,0,40583,5392.1,48.6,"SIGNOFF FAIL: slack, electrical (slew, port buffers), gatesim, mutants 23 of 30, record; IR 0.38%, DRC and LVS pass, skew 71 ps"
r2-slice-place,d5d33e5,rfu_slice,placement,-0.2,-0.0002,-11.7,,,38056,5056.6,45.1,"port buffers (303 in, 588 out) and setup repair at placement"
r2-eval-place,d5d33e5,rfu_eval,placement,-29.2,-3.67,0.4,,,62911,8270.7,52.2,"54,877 synthesized; port buffers (935 in, 1,150 out) and setup repair at placement"
r2-slice-cts,d5d33e5,rfu_slice,clock tree,-8.8,-0.03,10.0,,,40757,5406.8,48.3,"hold FF +10.0, slow +19.3; SLVT 14.9%"
r2-slice-grt,d5d33e5,rfu_slice,global route,-23.7,-0.40,0.7,0,,41094,,48.6,"31% of routing resources; hold FF +0.7 on the routed estimate"
r2-eval-cts,d5d33e5,rfu_eval,clock tree,-50.7,-7.09,8.4,,,68197,,56.4,"hold FF +8.4, slow +14.9"
r2-eval-grt,d5d33e5,rfu_eval,global route,-45.1,-12.55,6.3,0,,68607,,56.7,"42% of routing resources, M3 at 53%"
t17-top-place,d1695e0,rfu_top,placement,-145.7,-0.57,-8.5,,,27816,5077.6,27.1,"committed state on placed views of the slice and the evaluator; worst path the control's empty_seen"
t17-top-grt,d1695e0,rfu_top,global route,,,,346226,,27816,5077.6,27.1,"probe, ideal clock, 3 repair iterations (312,412 at 0); 684 nets over the evaluator, channel cuts 529 and 508 on average"
t18-top-place,dc6b1a1,rfu_top,placement,-98.3,-2.02,-10.0,,,27715,5049.1,27.0,"new slice and evaluator pin scripts re-placed on the placed partition databases (partitions not rebuilt); worst path empty_seen"
t18-top-grt,dc6b1a1,rfu_top,global route,,,,223276,,27715,5049.1,27.0,"probe, 3 repair iterations (205,676 at 0); 613 nets over the evaluator, channel cuts 459 and 393 on average"
r2-slice-route,d5d33e5,rfu_slice,detailed route,-9.6,-0.03,4.9,,0,41094,5443.8,48.6,"router passes 14,382 -> 2,664 -> 1,891 -> 88 -> 8 -> 3 -> 2 ... -> 0 markers in 167 min at 4 threads on a loaded machine, 15.2 GB; final figures on the flow's own extraction"
r2-slice-signoff,f26f87d,rfu_slice,sign-off,-24.6,-0.50,4.9,,0,41094,5389.1,48.6,"database of d5d33e5; SIGNOFF FAIL: 24 pass (mutants 28 of 30, gatesim 21 of 22, DRC, LVS, IR, equivalence, clocks, power 25.8 mW); slack -24.6 ps, slew 1 pin at 323 ps, final-netlist resets run; recorded in runs/signoff.csv"
t19-top-place,ac43739,rfu_top,placement,-41.7,-0.15,1.3,,,27682,4967.4,26.5,"port buffers on the chip ports and setup repair after legal placement; worst the slices' scan_out ports (-41.7, -40.0), control flags and increments pass"
t19-top-grt,ac43739,rfu_top,global route,,,,222623,,27682,4967.4,26.5,"probe, 3 repair iterations (205,303 at 0); WNS on the 0-iteration estimate -46.4 (out_valid)"
t20-top-grt,683c2d8,rfu_top,global route,,,,181435,,27651,,,"probe, routing band of 32.4 um across the evaluator on M4 and M6 (not landed); 180,496 at 0 iterations; WNS at placement -63.2"
t21a-eval-place,a7755e7,rfu_eval,placement,-58.3,-17.77,0.8,,,65459,8539.6,49.8,"first variant of the crossings through the evaluator (249 and 248 bits), branch build"
t21a-top-grt,a7755e7,rfu_top,global route,,,,176205,,28845,5138.8,27.3,"probe on placed views, 171,833 at 0 iterations; 173 nets over the evaluator; WNS at placement -52.6"
t21b-eval-place,1368696,rfu_eval,placement,-24.7,-1.38,0.1,,,64128,,49.1,"crossings of 231 and 247 bits; synthesis 55,318 cells; floorplan check 18 of 18"
t21b-top-place,1368696,rfu_top,placement,-54.3,-0.61,1.0,,,29144,,27.5,"on placed views of the slice (1842385) and the evaluator (t21b)"
t21b-top-grt,1368696,rfu_top,global route,,,,173202,,29144,,27.5,"probe, 168,443 at 0 iterations; 180 nets over the evaluator, 585 across the north gap (388 the sequencer's), mid-height channel cuts 738 and 775 (west) against about 430 tracks"
r3-eval-place,88c0632,rfu_eval,placement,-28.0,-3.55,0.4,,,63541,8346.9,48.7,"core 95.04 um wide (87.8 before); data inputs no earlier than 25 ps"
r3-eval-cts,88c0632,rfu_eval,clock tree,-29.6,-4.57,10.0,,,68497,8961.1,52.3,"hold at FF; 20 min at 8 threads"
r3-eval-grt,1842385,rfu_eval,global route,-46.2,-7.14,9.7,0,,69244,9040.9,52.7,"database from floorplan to tree of 88c0632; SLVT 24.9%; 32 min at 8 threads"
r3-slice-place,1842385,rfu_slice,placement,1.8,,-11.3,,,,,45.3,"pins of f26f87d, clock gates on scan_en"
r3-slice-cts,1842385,rfu_slice,clock tree,-12.7,-0.05,10.0,,,40355,5402.3,48.2,"hold at FF"
r3-slice-grt,1842385,rfu_slice,global route,-13.9,,,,,,,,"stopped in the last incremental route after timing repair (GRT-0232) after 96 min; 19 gcells over by 1 to 3 at the south-east pin corner"
r3-eval-route,1842385,rfu_eval,detailed route,,,,,8195,,,,"stopped after three router passes (33,207 -> 8,979 -> 8,195), 47 to 52 min each at 8 threads, 25 GB; two thirds on M2, mostly eolKeepOut"
r4-slice-place,7e33b0c,rfu_slice,placement,1.2,0.0,-11.5,,,37768,5066.0,45.2,"write-lane and record pins over 30 um of the edge (was 22.5)"
r4-slice-cts,7e33b0c,rfu_slice,clock tree,-11.5,-0.05,10.0,,,40082,5375.9,48.0,"hold at FF; SLVT 14.0%"
r4-slice-grt,7e33b0c,rfu_slice,global route,-20.9,-0.10,10.0,0,,40209,5390.5,48.1,"31% of routing resources; 7 min at 6 threads"
r4-slice-route,7e33b0c,rfu_slice,detailed route,-9.5,-0.13,-7.0,,0,40209,,48.1,"14,212 -> 2,875 -> ... -> 0 markers in 47 min at 6 threads, 15.4 GB; extracted figures, hold at FF"
r4-slice-eco2,7e33b0c,rfu_slice,routed repair,-29.0,-0.38,8.8,,0,40329,5402.9,48.2,"second version: every wire routed again (14,212 -> ... -> 0 markers, 49 min); database written after extraction, sign-off found thousands of DRC markers; replaced"
r4-slice-eco3,e76ff26,rfu_slice,routed repair,-3.1,-0.01,9.5,,0,,,48.2,"third version: extraction in its own session, 137 new or resized cells, 171 nets routed again (594 -> 345 -> 346 -> 1 -> 0 markers, 29 min at 6 threads)"
r4-eval-place,7e33b0c,rfu_eval,placement,-36.4,-9.36,0.5,,,65640,8538.9,49.8,"one free site beside each cell; crossings in"
r4-eval-cts,7e33b0c,rfu_eval,clock tree,-39.5,-8.42,10.0,,,70694,9170.6,53.5,"hold at FF; 9 min at 8 threads"
r4-eval-grt,7e33b0c,rfu_eval,global route,-103.9,-10.56,10.0,0,,71170,9227.3,53.8,"M2 adjustment 0.5; 55.5% of routing resources; repair reached -38.1 ps before 347 hold buffers"
r4-eval-route,7e33b0c,rfu_eval,detailed route,,,,,8714,,,,"33,044 -> 8,714 markers in the first two passes, about 60 min each at 4 threads"
t22a-top-place,7e33b0c,rfu_top,placement,-55.4,-0.52,1.1,,,29130,5181.7,27.5,"on placed views of this pass; worst the north slices' scan_out in func mode"
t22b-top-place,324ca5d,rfu_top,placement,-17.7,-0.07,0.8,,,29114,,27.5,"scan outputs untimed in func mode; worst rd_room of slice 2 into a sequencer clock gate"
t22b-top-grt,324ca5d,rfu_top,global route,,,,177161,,29114,,27.5,"probe, 0 repair iterations"
t23-top-grt,probe,rfu_top,global route,,,,80344,,14416,,,"side branch wt-arch: write crossbar and output stage inside the evaluator (core 124.848 um); 68,227 at 3 iterations; not merged"
r4-slice-eco4,e76ff26 with margin 10,rfu_slice,routed repair,-20.4,-0.08,9.5,,0,40332,,48.2,"setup repair aimed 10 ps past zero: 171 cells changed, 267 nets routed again; worse than the third version, not kept"
r5-slice-vt,e76ff26 with the swap stage,rfu_slice,threshold swaps,2.4,0.0,9.5,,0,40329,5402.9,48.2,"23 cells RVT to SLVT on the routed repair's database, no wire changed; sign-off +2.5 ps setup, +9.5 ps hold at FF: SIGNOFF PASS"
r5-eval-synth,4bc74d8 with the pin-access cells barred,rfu_eval,synthesis,,,,,,60644,7412.3,,"AO221, AO222, OA33, AO33 and OA222 barred; 53,354 cells without buffers and ties (55,318 with them at 7e33b0c)"
r5-eval-place,4bc74d8 with the pin-access cells barred,rfu_eval,placement,-40.2,-8.12,0.7,,,69216,8756.1,51.1,"no cell padding, M2 adjustment 0.25"
r5-eval-cts,4bc74d8 with the pin-access cells barred,rfu_eval,clock tree,-49.8,-15.11,10.0,,,74268,9386.7,54.8,"hold at FF; 9 min at 8 threads"
r5-eval-grt,4bc74d8 with the pin-access cells barred,rfu_eval,global route,-353.7,-33.82,10.0,0,,74601,9427.4,55.0,"49.8% of routing resources (55.5% at r4), M3 64.1%; 13 min at 8 threads; repair read -89.8 ps before the last incremental route, whose detours took a west-and-east result copy net (115 um between its pins) to -353.7 ps"
r5-eval-route,806ae30,rfu_eval,detailed route,-258.9,-52.50,1.1,,0,74601,9427.4,55.0,"31,407 -> 6,927 -> 5,740 -> 538 -> ... -> 0 markers in 62 min at 12 threads, 28.5 GB; extracted figures, hold the lower of both corners"
r5-eval-eco,806ae30,rfu_eval,routed repair,-476.0,-153.38,8.3,,0,,,,"1,726 new or resized cells, 3,983 nets routed again (20,172 -> 1,556 -> 977 -> 28 -> 3 -> 0 markers, 48 min at 12 threads, 31.7 GB); the new wires' detours cost 217 ps"
r5-eval-vt,806ae30,rfu_eval,threshold swaps,-411.5,-79.71,7.3,,0,74775,9457.6,55.2,"1,932 cells to a faster flavor; SLVT 25.4%; worst a result flop to its east and west port copies through a 82 fF net"
r5b-eval-eco,806ae30 with routed setup repair off,rfu_eval,routed repair,-506.1,-65.38,8.8,,0,,,,"slew and hold only: 142 new or resized cells, 143 nets routed again (4,826 -> 525 -> 398 -> 42 -> 23 -> 1 ... -> 0 markers, 55 min at 8 threads, 30.2 GB)"
r5b-eval-vt,806ae30 with routed setup repair off,rfu_eval,threshold swaps,-441.3,-18.82,6.9,,0,74739,9439.9,55.1,"1,759 cells to a faster flavor, SLVT 23.4%; 590 endpoints miss (780 after r5-eval-vt), worst again a result flop to its two port copies"
r5b-eval-signoff,cd20564,rfu_eval,sign-off,-440.5,,-303.4,,0,74739,9371.6,55.1,"SIGNOFF FAIL, 22 passed; setup inside -149.1 ps (408 endpoints), hold behind three tied clock gates, 68 slew pins and clock skew open; mutants 21 of 30"
r6-eval-synth,8fb404c,rfu_eval,synthesis,,,,,,60324,7410.8,,"east copies of the result and early-union flops; 192 box flops in each copy"
r6-eval-place,8fb404c,rfu_eval,placement,-59.9,-22.26,0.6,,,70737,8978.6,48.0,"core 103.68 um wide; three tied clock gates removed at the floorplan; 10 threads"
r6-eval-cts,8fb404c,rfu_eval,clock tree,-69.9,-38.92,10.0,,,75216,9535.9,51.0,"hold at FF; leaf clusters at most 20 um, 595 clock buffers; 10 min at 10 threads"
r6-eval-grt,8fb404c,rfu_eval,global route,-216.3,-67.75,-17.4,0,,75723,9609.5,51.4,"every net routed again after repair; 47.6% of routing resources; worst the feed select (feed_step) into unit_box; 15.5 min"
r6-eval-route,8fb404c,rfu_eval,detailed route,-218.6,,-18.0,,0,75723,9609.5,51.4,"28,690 -> 5,616 -> 4,707 -> 196 -> ... -> 0 markers, 52 min at 10 threads, 28.3 GB; extracted figures"
r6-eval-eco,8fb404c,rfu_eval,routed repair,-218.5,,9.7,,0,,,,"slew and hold only: 89 nets buffered, 98 hold buffers; 3,626 -> 438 -> 348 -> 5 -> 0 markers, 32 min, 31.2 GB"
r6-eval-vt,8fb404c,rfu_eval,threshold swaps,-67.6,-10.22,5.4,,0,75895,9625.4,51.5,"2,568 cells to a faster flavor, SLVT 23.6%; worst inside the area units' first stage"
r6-eval-signoff,8fb404c,rfu_eval,sign-off,-67.6,,5.4,,0,75895,9547.4,51.5,"SIGNOFF FAIL, 21 passed; hold, DRC, LVS, IR, routing, gate-level runs pass; setup -67.6 ps (329 endpoints), crossings -27.7 ps, 37 slew pins, clock slew 94.5 ps, port skew 62.9 ps on 2 registers, mutants 22 of 30 (29 of 30 with the candidates run)"
r6-top-place,8fb404c,rfu_top,placement,-51.8,-0.36,,188494,,29341,,27.2,"on the final evaluator's views (105.84 um wide) and the slice's placed views; die 465.3 x 208.2 um (2.24:1); overflow of the 0-iteration routing probe"
r7-top-place,82a09bf,rfu_top,placement,-138.4,-0.94,-19.7,,,29202,5180.4,27.2,"first top on the slice's routed views (signed-off database) and the evaluator's final views of 8fb404c; worst out_ready into the output stage's clock gate"
r7-top-cts,82a09bf,rfu_top,clock tree,-447.6,-68.57,-71.6,,,39320,6417.4,33.7,"register tree 660 ps, partitions' taps delayed to about 434 ps; hold at FF after 319 hold buffers (6,246 endpoints before)"
r7-top-grt,82a09bf,rfu_top,global route,-606.1,-244.19,-185.2,343200,,39320,6417.4,33.7,"three repair passes; repair after routing skipped on the congested route; 1,779 slew violations"
r7-top-droute,82a09bf,rfu_top,detailed route,,,,,,39320,,,"stopped in the first pass (DRT-0255) along slice 3's edge: the flipped slices' 583 M6 lane pins lie 8 nm off the top's tracks; 10.5 min, 16.8 GB"
r8-slice-place,56131d6,rfu_slice,placement,0.3,0.0,-11.4,,,37890,5075.6,45.3,"M4 and M6 tracks at half a pitch; all 915 signal pins on them; 6 threads beside the evaluator's build"
r8-slice-cts,56131d6,rfu_slice,clock tree,0.0,0.0,10.0,,,40424,5407.8,48.3,"hold at FF; SLVT 14.4%"
r8-slice-grt,56131d6,rfu_slice,global route,-23.4,-0.40,10.0,0,,40493,5417.7,48.4,"31.5% of routing resources; 8.4 min"
r8-slice-route,56131d6,rfu_slice,detailed route,,,,,0,40493,,48.4,"14,209 -> 2,511 -> 2,000 -> 50 -> 15 -> 8 -> 8 -> 0 markers in 66 min at 6 threads beside the evaluator's route, 16.5 GB"
r8-eval-place,56131d6,rfu_eval,placement,-59.4,-20.56,0.6,,,70675,8980.0,48.0,"M4 and M6 tracks at half a pitch; all 3,108 M4 and M6 pins on them; 8 threads"
r8-eval-cts,56131d6,rfu_eval,clock tree,-89.2,-34.16,-14.6,,,75154,9540.8,51.0,"hold at FF"
r8-eval-grt,56131d6,rfu_eval,global route,-168.8,-38.47,2.9,0,,75556,9595.3,51.3,"47.4% of routing resources; 18.5 min"
r8-eval-route,56131d6,rfu_eval,detailed route,,,,,0,75556,,51.3,"28,074 -> 4,853 -> 4,086 -> 111 -> 9 -> 6 -> 6 -> 0 markers in 79 min at 8 threads beside the slice's route, 28.3 GB"
r8-slice-eco1,56131d6,rfu_slice,routed repair,,,,,,,,,"stopped in the router's first pass: DRT-1231, no access point on _62575_/SE (65 new or resized cells, 82 nets taken up)"
r8-slice-eco2,f1c5cb1,rfu_slice,routed repair,,,,,,,,,"the same stop, then a second route in the same session with that pin's net taken up: it routed every net again (14,240 markers after its first pass); stopped by hand, and the stage now runs again in a new session instead (0b12c6f)"
r8-top-place,56131d6,rfu_top,placement,-98.2,-0.40,-19.7,,,29329,5193.6,27.3,"partitions' pins from their new placed databases, their obstructions and Liberty from the previous final views; every partition pin on the top's tracks; 2 threads"
r8-top-cts,56131d6,rfu_top,clock tree,-214.3,-23.38,-4.1,,,39542,6433.3,33.8,"hold at FF; register tree 657 ps, partitions' taps at about 434 ps; 3,559 hold buffers (RSZ-0064)"
r8-top-grt,56131d6,rfu_top,global route,-521.0,-181.85,-235.1,345149,,39542,6433.3,33.8,"three repair passes; repair after routing skipped on the congested route; 1,795 slew violations; 21.6 min at 2 threads"
r8-slice-eco3,24fe7d2,rfu_slice,routed repair,,,,,,,,,"with the nets of 48 cells beside the 65 changed ones also taken up (151 nets) the route still stopped on _62575_/SE (DRT-1231)"
r8-slice-eco4,6742f83,rfu_slice,routed repair,,,,,0,,,,"from -11.0 ps setup and +4.9 ps hold: 3 slew buffers, 11 cells resized, 53 hold buffers; every signal wire taken up (40,474 nets) and routed again on the guides: 14,200 -> 2,429 -> 1,885 -> 77 -> 12 -> 6 -> 6 -> 0 markers, 68.7 min with the repair at 6 threads, 18.3 GB"
r8-slice-vt,6742f83,rfu_slice,threshold swaps,5.1,0.0,9.2,,0,40549,5424.3,48.4,"66 cells to a faster flavor, no wire changed; SLVT 17.2%; final database, GDS and views"
r8-slice-signoff,6742f83,rfu_slice,sign-off,5.1,,9.2,,0,40549,5369.6,48.4,"SIGNOFF PASS, 26 passed, on the half-pitch grid; power 25.83 mW, IR 0.38%, clock skew 62.5 ps, mutants 28 of 30; 12 min at 12 jobs"
r8-top-droute,56131d6,rfu_top,detailed route,,,,,2830244,39542,,,"first pass: 2,830,244 markers in 91.5 min at 8 threads, 29.3 GB; no pin without access (no DRT-0419); stopped by hand in the second pass to free memory for the slice's repair"
r8-eval-eco1,6742f83,rfu_eval,routed repair,,,,,,,,,"from -203.9 ps setup and +2.4 ps hold: 59 slew buffers, 92 hold buffers, 155 new or resized cells; incremental route 5,701 -> 504 markers, then DRT-1231 on set_family[2][5]$_DFFE_PP_/SE; the run with every net routed again was stopped at the session's end"
r9-eval-eco,6742f83,rfu_eval,routed repair,-124.4,-70.68,8.5,,0,,,,"started with every signal wire taken up (ECO_REROUTE_ALL = 1): 59 slew buffers, 92 hold buffers; 27,752 -> 4,771 -> 3,684 -> 143 -> 17 -> 7 -> 6 -> 6 -> 0 markers; 74.5 min at 10 threads, 31.9 GB; slack extracted after the repair"
r9-eval-vt1,6742f83,rfu_eval,threshold swaps,,,,,,,,,"stopped by the stage's layout check: the swap made hold31395 a BUFx4 from an HB4xp67"
r9-eval-vt2,768c72b,rfu_eval,threshold swaps,-90.2,-9.02,7.4,,0,75707,9610.2,51.4,"3,813 hold buffers left alone, 2,192 swaps; SLVT 23.1%; final database, GDS and views (typical, slow, fast, one session each)"
r9-eval-signoff,768c72b,rfu_eval,sign-off,-90.2,,7.4,,0,75707,9532.1,51.4,"SIGNOFF OPEN, 22 passed; open: slack (area units -90.2 ps, crossings -21.6 ps), clocks (port skew 66.7 ps, clock slew 77.4 ps), electrical (9 slew pins to 0.335 ns), control mutants 10 of 20; 8.55 mW, hold +7.4 ps at FF; 24 min at 8 jobs"
r9-top-place,7cda178,rfu_top,placement,-86.7,-0.17,-19.1,,,29302,5187.3,27.2,"slice's final views of 6742f83, the evaluator's LEF (equal to its new final LEF) and its Liberty of 8fb404c; 4 threads"
r9-top-cts,7cda178,rfu_top,clock tree,-207.0,-39.02,-64.0,,,39402,6415.5,33.7,"hold at FF; 535 hold buffers (RSZ-0064); register tree 500 to 806 ps at SS"
r9-top-grt,7cda178,rfu_top,global route,-459.1,-217.32,-198.7,348177,,39402,6415.5,33.7,"three repair passes, repair after routing skipped; 2,045 slew violations; 31 min at 4 threads"
r9-top-droute,7cda178,rfu_top,detailed route,,,,,3089716,39402,,,"first pass only (DROUTE_END_ITER = 0): 72.6 min at 12 threads, 31.5 GB; shorts and end-of-line keep-outs on M4 to M7 over the partitions"
r9-top-final,46c311b,rfu_top,final,-737.4,-473.22,-295.6,,3089716,39402,6415.5,33.7,"evaluator's final Liberty of 768c72b; 3,287 slew violations; IR drop 1.77% VDD and 1.83% VSS against 1.4%; GDS merged with both partitions' GDS"
r9-area-probe,6b322ee,rfu_eval,placement,2.1,0.0,0.2,,,68523,,47.5,"area unit with a shorter first stage, same latency: 63,093 cells synthesized (60,324); worst path now the through_record crossing; 4 threads"
r9-area-probe-slice,6b322ee,rfu_slice,placement,4.1,0.0,-11.8,,,35901,4892.6,43.7,"the same area unit in the slice: +4.1 ps (+0.3 at 56131d6), 35,901 cells (37,890); 4 threads"
r9-area-probe-cts,6b322ee,rfu_eval,clock tree,-19.6,-0.92,10.0,,,73055,9440.1,50.5,"shorter area unit; hold at FF; worst path now the area unit's second stage (far_window into the product); 4 threads"
r9-area-probe-grt,8e5844b,rfu_eval,global route,,,,120,,,,,"120 overflows of 1 to 4 tracks at the east result pins; with overflow allowed the incremental route after the slew repair had not ended after 23 minutes on one core and was stopped; the stage stops on overflow again (97dc6f1)"
r9-area-probe-slice-grt,6b322ee,rfu_slice,global route,-1.0,-0.00,9.4,0,,38439,5226.7,46.7,"shorter area unit; tree -6.3 ps; hold at FF; 3 threads"
r10-probe-queue2,34f0829,rfu_top,placement,,,,174521,,,,,"probe only, not a design: write queue of two entries on the ninth pass's floorplan; global-route probe at 0 repair iterations (196,647 with five entries); 4 threads"
r10-n20-place,9f760e1,rfu_top,placement,-90.5,-0.58,1.2,186473,,30339,5419.9,20.4,"write halves in 20 um strips along the north and south edges, write-lane and record pins moved, narrow slice ports still on the east edge; overflow from the probe at 0 iterations (164,447 at 3); 8 threads"
r10-slice-place,9f760e1,rfu_slice,placement,1.4,0.0,,,,36478,4908.6,43.8,"narrow ports and write lane on the outer edge, records on the middle-channel edge, shorter area unit; 4 threads"
r10-eval-place,9f760e1,rfu_eval,placement,-0.5,-0.00,5.4,,,69033,8975.8,48.0,"result copies on the north and south edges, input crossing removed; 4 threads"
r10-top-place,9f760e1,rfu_top,placement,-46.0,-0.34,2.4,177387,,30321,5394.1,20.4,"committed state on placed partition views; overflow from the probe at 0 iterations (160,679 at 3); 8 threads"
r10-top-fence,9f760e1,rfu_top,placement,-281.0,,0.9,272261,,31882,,,"vertical channels blocked for all but the read-lane flops during placement; overflow from the probe at 3 iterations; not kept"
r10-top-copies,9f760e1,rfu_top,placement,-57.8,,2.7,188377,,30671,,,"slices' copy of the returning tag and children on the outer edge for the sequencer; overflow from the probe at 0 iterations; not kept"
r10-top-density,9f760e1,rfu_top,placement,-221.0,,,200761,,31444,,,"placement density 0.35 in place of 0.55; overflow from the probe at 0 iterations; not kept"
r10-top-cts,9f760e1,rfu_top,clock tree,-114.0,-6.20,-50.4,,,39701,6560.7,24.7,"hold at FF; placed partition views; 12.4 min at 3 threads"
r10-top-grt,9f760e1,rfu_top,global route,-462.0,-154.19,-208.0,194253,,39701,6560.7,24.7,"three repair passes, repair after routing skipped on overflow (348,177 at 7cda178); hold at FF; 25.7 min at 3 threads"
r10-slice-cts,9f760e1,rfu_slice,clock tree,-4.0,,12.4,,,38926,,46.7,"3 threads"
r10-slice-grt,9f760e1,rfu_slice,global route,-9.1,-0.03,10.0,0,,39007,5242.2,46.8,"hold at FF; 8.8 min at 3 threads"
r10-eval-cts,9f760e1,rfu_eval,clock tree,-21.3,-2.78,10.0,,,73787,9561.2,51.1,"hold at FF; 9.7 min at 6 threads"
r10-eval-grt,9f760e1,rfu_eval,global route,-63.6,-23.31,-3.2,0,,74219,9621.8,51.5,"no overflow (120 at the east result pins in the ninth pass's probe); hold at FF before the routed repair; 17.6 min at 6 threads"
r10-top-input-copies,9f760e1,rfu_top,placement,-57.0,,,200792,,31825,,,"input buffer's entries kept once for each write half; both copies placed in the west vertical channel; overflow from the probe at 0 iterations; not kept"
r10-top-input-held,9f760e1,rfu_top,placement,-66.8,,,205608,,32001,,,"both input copies held by the west port during placement; 188,737 at 3 iterations, M7 15% used; not kept"
r10-eval-route,9f760e1,rfu_eval,detailed route,,,,,0,,,,"new pins and shorter area unit: 0 markers after the last iteration (9 before it), 103 min at 6 threads, 30.9 GB; routed repair started after it"
r10-eval-eco,9f760e1,rfu_eval,routed repair,-122.5,-58.43,-7.7,,,,,,"slack read at the start on the routed database's extracted parasitics, both corners; the incremental route found no access point on operand_box[3][677]/SI and the stage started again with every signal wire taken up, which was still running at the session's end"
r10-slice-route,9f760e1,rfu_slice,detailed route,,,,,,,,,"killed for memory 11 minutes in (3,266 to 6,387 markers), beside the evaluator's repair and a CI run; to run again"
r11-slice-route,9f760e1,rfu_slice,detailed route,,,,,0,,,,"new pins and shorter area unit: 0 markers after the last iteration, 71 min at 6 threads, 16.8 GB"
r11-slice-eco,9f760e1,rfu_slice,routed repair,,,,,,,,,"incremental route of the repaired nets found every access point on its first try; 45 min at 6 threads, 18.4 GB"
r11-slice-final,65e84a6,rfu_slice,final,5.3,0.00,9.1,,,39073,5249.4,46.9,"hold at FF; SLVT 14.8%"
r11-slice-signoff,65e84a6,rfu_slice,sign-off,5.2,,9.1,,0,,5194.7,,"SIGNOFF PASS, 27 checks; IR 0.38%; mutants 27 of 30 and 18 of 20"
r11-eval-grt-band,65e84a6,rfu_eval,global route,-66.5,-28.39,0.4,0,,74239,9625.8,51.5,"M6 band of 40.32 um kept free for the top, from the clock tree of 9f760e1 (record pins still on M6, moved after); M6 15.7% used"
r11-top-probe-views,9f760e1,rfu_top,global route probe,,,,90628,,,,,"placement i2 of the tenth pass with routing views (obstructions to M5, M6 as a region adjustment): M7 2,210,880 track segments against 561,744; 63,993 at 3 passes, 22,512 at 15"
r11-top-probe-band,9f760e1,rfu_top,global route probe,,,,21840,,,,,"same placement with a 40.32 um M6 band through the evaluator, 3 passes; 7,361 at 15 passes, 6,520 of them on M6"
r11-eval-place,65e84a6,rfu_eval,placement,0.6,,,,,68635,,47.8,"record pins on M4 only, off the band"
r11-eval-grt,65e84a6,rfu_eval,global route,-245.8,-56.30,-80.8,0,,73673,,51.2,"hold at FF (-61.1 at SS); M6 band kept free; worst setup net laid 72 um along the band on M2 and M4, worst hold on a clock leaf net of 144.8 ps; detailed route stopped after a minute for memory"
r11-top-place,65e84a6,rfu_top,placement,-119.3,-0.95,,,,30240,,20.3,"on the evaluator's new placed views; worst path u_slice3/commit_valid to u_increments.inc_addr[158] (-46.0 ps at 9f760e1 on the old views)"
r11-top-cts,65e84a6,rfu_top,clock tree,-161.0,-2.59,1.4,,,39047,,24.4,"hold at FF"
r11-top-grt,ef50521,rfu_top,global route,-1563.4,-548.90,-279.9,7534,,39047,,,"routing views, crossing band, 15 passes, clock nets on the default rule: 6,699 overflows on M6, over slices 0 and 2 by the middle channel and over the evaluator outside the band; repair skipped on overflow, so long detoured nets are unbuffered (148.9 fF into u_output.select_low[2]); 15 min at 6 threads"
r11-top-route,ef50521,rfu_top,detailed route,,,,,24097,,,,"four passes (175,965, 45,813, 38,073, 24,097 markers); 3,995 over the evaluator outside the band, 3,552 and 2,919 over slices 2 and 0, 3,169 in the west vertical channel; 89 min at 12 threads, 27.6 GB"
r12-top-probe-c16,ef50521,rfu_top,global route probe,,,,2054,,,,,"M6 corridors of 16 um along the channel edges of the slices and the evaluator, on the clock tree of ef50521 with the placed views of 65e84a6, 15 passes; 1,203 overflows over the slices, 532 over the evaluator"
r12-top-probe-s28,ef50521,rfu_top,global route probe,,,,1728,,,,,"corridors of 28 um on the slices only: 543 over the slices, 850 over the evaluator next to the channels"
r12-top-probe-c28,ef50521,rfu_top,global route probe,,,,1064,,,,,"corridors of 28 um on the slices and the evaluator: 564 over the slices, 224 over the evaluator; wirelength 889,426 um against 960,512"
r12-top-probe-s40e16,ef50521,rfu_top,global route probe,,,,1169,,,,,"corridors of 40 um on the slices, 16 um on the evaluator"
r12-top-probe-s40e28,ef50521,rfu_top,global route probe,,,,874,,,,,"corridors of 40 um on the slices, 28 um on the evaluator: the overflow left lies at the corridors' inner edges"
r12-slice-place,39339cc,rfu_slice,placement,1.7,0.00,,,,36651,4918.1,43.9,"east-edge pins on M4 only; 6 threads"
r12-slice-cts,39339cc,rfu_slice,clock tree,-12.5,-0.03,10.0,,,39178,5246.8,46.8,"hold at FF"
r12-slice-grt,39339cc,rfu_slice,global route,-14.5,-0.03,10.0,0,,39274,5258.9,46.9,"hold at FF; M6 corridor of 32 um kept free along the east edge, M6 34.2% of the rest used; -9.1 ps at 9f760e1 without it"
r12-slice-route,39339cc,rfu_slice,detailed route,,,,,0,,,,"0 markers after the last iteration"
r12-eval-place,39339cc,rfu_eval,placement,-6.2,-0.01,2.5,,,69302,8986.1,51.3,"core 97.2 um wide (103.68 before); side-edge pins on M4 only; 8 threads"
r12-eval-cts,39339cc,rfu_eval,clock tree,-37.0,-0.69,9.7,,,73989,9560.7,,"hold at FF"
r12-eval-grt,39339cc,rfu_eval,global route,-198.1,-32.85,-16.7,0,,74607,9654.6,55.1,"hold at FF; band and two 24 um corridors kept free on M6 (19.0% of the rest used, M3 at 74.9%); repair_timing ended at -58.3 ps, and the incremental route after it lost the rest; worst path from lane_box[108] through an input buffer with 49.2 fF"
r12-top-place,39339cc,rfu_top,placement,-53.4,-0.32,1.9,,,30205,5369.8,20.4,"die 459.2 x 224.1 um on the partitions' new placed views"
r12-top-cts,39339cc,rfu_top,clock tree,-76.0,-2.02,4.0,,,39246,,24.7,"hold at FF; worst path from u_slice3/commit_ctx, whose clock pin sees 1,289 ps of slew on the placed view"
r12-top-grt,39339cc,rfu_top,global route,-764.4,-75.29,-220.7,972,,39246,,24.7,"hold at FF; corridors in the views: 765 overflows on M6, at the corridors' inner edges; repair skipped on overflow; 11.7 min at 8 threads"
r12-top-probe-repair,39339cc,rfu_top,global route probe,,,,972,,,,,"the same stage with its repair forced on the route with 857 congested cells: repair_design made no progress in 12 minutes and was stopped"
r12-top-route-a,39339cc,rfu_top,detailed route,,,,,155093,,,,"first pass 155,093 markers (175,965 at ef50521), stopped in the second pass for memory beside the slice's routed repair (24.9 GB at 8 threads)"
r12-slice-eco,39339cc,rfu_slice,routed repair,0.4,,,,0,,,,"-17.7 ps before; 99 hold buffers; the incremental route stopped on a pin without access point, so every net was routed again from the guides: 0 markers, 54 min at 6 threads, 17.0 GB"
r12-slice-final,2fdf14d,rfu_slice,final,1.2,0.00,7.4,,,39375,5269.4,47.0,"hold at FF; SLVT 15.0%; three cells that the threshold swaps sized up keep their routed masters (+5.1 ps with them)"
r12-slice-signoff,2fdf14d,rfu_slice,sign-off,1.2,,7.4,,0,,5214.7,,"SIGNOFF PASS, 27 checks; IR 0.39%; mutants 28 of 30 and 18 of 20"
r12-eval-grt-steps,2fdf14d,rfu_eval,global route,-20.6,-0.83,7.3,0,,,,,"resistance-aware global route and no route of every net after the repairs, on the clock tree of 39339cc at 4 threads, 27 min; -252.9 ps with the route of every net kept"
r12-eval-grt,2fdf14d,rfu_eval,global route,-20.6,-0.83,7.3,0,,74429,9620.9,54.9,"hold at FF (+21.4 at SS); resistance-aware, no route of every net after the repairs; rebuilt from synthesis on the committed settings, the same figures as the reading's run; 20 min at 6 threads"
r12-top-route,39339cc,rfu_top,detailed route,,,,,6696,,,,"four passes (155,093, 21,267, 16,501, 6,696 markers); north strip 1,776, south strip 1,286, west vertical channel 1,228, 947 over the partitions; 77 min at 8 threads, 25.6 GB"
r12-top-place-final-slice,39618b9,rfu_top,placement,-92.3,-0.33,-25.8,,,30461,5399.2,20.5,"on the slice's routed views of 2fdf14d and the evaluator's placed views; partitions stepped onto tracks by signal pins"
r12-top-cts-final-slice,39618b9,rfu_top,clock tree,-161.1,-13.13,-23.0,,,39373,6517.4,24.8,"hold at FF; worst path u_slice3/commit_ctx[1] through the increment network to u_increments.inc_addr[118]"
r12-top-grt-final-slice,39618b9,rfu_top,global route,-891.4,-243.71,-349.0,1072,,39373,,24.8,"hold at FF; repair skipped on overflow; 11 min at 6 threads"
r12-top-probe-density,39618b9,rfu_top,global route probe,,,-39.0,1562,,,,,"placement density 0.45 instead of 0.55, to thin the top's cells in the strips and channels where most markers lie: placement -75.0 ps, clock tree -144.9 ps, hold -39.0 ps at FF, 1,562 overflows against 1,072; not adopted, its detailed route not run"
r13-top-cts-sinkclust,1061ad3,rfu_top,clock tree probe,-163.2,-5.65,10.0,,,36241,6123.7,23.3,"on the placement of 39618b9 (slice's routed views, evaluator's placed views); one register tree with sink clustering, built across the partitions and legalized, no dummy loads; hold at FF"
r13-top-grt-sinkclust,1061ad3,rfu_top,global route probe,-578.1,-285.16,-356.7,981,,36241,,23.3,"same clock tree; registers' latency spreads over 552 ps at global route, a level of the tree drives 935 um of detoured wire; hold at FF -356.7, at SS -384.5; repair skipped on overflow"
r13-top-cts-regions,cca297e,rfu_top,clock tree probe,-283.1,-26.57,10.0,,,37550,6298.9,23.9,"on the placement of 39618b9; a register tree per channel region on its own trunk, 35 clock gates copied into further regions; worst paths through the old increment network"
r13-top-grt-regions,cca297e,rfu_top,global route probe,-503.8,-70.60,-14.6,1076,,37550,,23.9,"registers' latency spreads over 235 ps at global route; hold +4.3 ps at SS; worst path a detoured net left unbuffered, since repair is skipped on overflow"
r13-top-place,eefe8e8,rfu_top,placement,-43.4,-0.40,-29.6,,,32298,5703.1,21.7,"context table per parent slice; evaluator's placed views; 8,582 flops, 138 clock gates"
r13-top-cts-landing,eefe8e8,rfu_top,clock tree,-188.3,-42.96,10.0,,,39970,6692.5,25.4,"region trees of cca297e; hold at FF; worst path u_slice2/commit_ctx to the landing table of slice 2 through a linear pick chain; 310 sequencer pending_addr endpoints from the slices' rd_room"
r13-top-place-tree,8de7b98,rfu_top,placement,-7.3,-0.01,-29.3,,,32097,,,"landing tables pick by a tree of selects, sequencer entries written for every new read"
r13-top-cts-tree,8de7b98,rfu_top,clock tree,-183.9,-8.90,10.0,,,39851,6741.1,25.6,"hold at FF; worst path u_slice0/commit_ctx (435 ps after the slice's clock pin) to the landing table of slice 2; then clock-gate enables from the landing tables' busy bits through the issue arbiter"
r13-top-grt-tree,8de7b98,rfu_top,global route,-760.4,-238.52,-27.9,1115,,39851,,25.6,"hold at FF (-2.7 at SS); 859 of the overflows on M6, most within 8 um of the corridors' inner edges; latency spread 264.5 ps; repair skipped on overflow; 10 min at 3 threads"
r13-eval-route,99eda85,rfu_eval,detailed route,,,,,0,,,,"on the global route of 2fdf14d with corridors and the narrower outline; 33,067 markers after the first pass, 0 after the fourteenth; 117 min at 8 threads, 28.6 GB"
r13-eval-eco,99eda85,rfu_eval,routed repair,-72.9,,-3.2,,0,,,,"slack read at the start on the routed database's extracted parasitics; 127 slew buffers in 134 nets and 130 hold buffers, 874 nets taken up; incremental route 19,700 markers after its first pass, 0 after its fifteenth; 87 min, 31.4 GB"
r13-eval-final,99eda85,rfu_eval,final,-394.8,-107.35,5.8,,,74686,9647.3,55.0,"hold at FF; worst paths lane_box inputs into the operand stores through a slew buffer of the routed repair (BUFx2, wire25068) that drives 70 fF after the incremental route, 561.7 ps on the next stage; SLVT 20.4%"
r13-top-place-final-views,8de7b98,rfu_top,placement,-21.2,-0.02,-28.9,,,32044,,,"on the routed views of the slice (2fdf14d) and of the evaluator (final of this pass)"
r13-top-cts-final-views,8de7b98,rfu_top,clock tree,-142.4,-4.30,10.0,,,39240,6689.6,25.4,"hold at FF; latency spread 124.8 ps; worst paths u_slice commit_ctx to g_landing[2].inc_valid, the output stage select (-111.4 ps) and a clock-gate enable (-107.2 ps)"
r13-top-grt-final-views,8de7b98,rfu_top,global route,-713.8,-157.90,-49.8,936,,39240,,25.4,"hold at FF (-23.1 at SS); latency spread 290.5 ps; repair skipped on overflow; 11 min at 3 threads"
r13-top-route-probe,8de7b98,rfu_top,detailed route probe,,,,,6878,,,,"on the global route of 8de7b98 with the evaluator's placed views (1,115 overflows); 124,543, 20,686, 17,144 and 6,878 markers after four passes; after the third: north strip 5,241, west channel 3,765, south strip 3,329, 1,100 over the partitions; stopped in its fifth pass; 6 threads, about 23 GB in use"
r14-eval-eco,790e342,rfu_eval,routed repair,-315.9,-169.07,9.9,,0,,,,"drivers of 43 slew nets sized up in four rounds, 99 buffers of BUFx8 or more in 117 nets, 130 hold buffers; 976 nets taken up; 14 passes, 87 min, 31.3 GB; timing extracted before the Vt swaps (hold at SS)"
r14-eval-final,0ec7df6,rfu_eval,final,-256.3,-81.58,5.6,,,74658,9655.6,55.1,"hold at FF; 2,336 Vt swaps; worst path lane_box[113] through wire9579 (BUFx24), whose net the routed repair laid again at 59.2 fF against 42.4; SLVT 21.1%; sign-off OPEN on setup, output setup, 480 slew pins and one clock pin"
r14-top-place-spread,54ff874,rfu_top,placement probe,-21.2,-0.04,-19.8,,,32748,5778.9,22.0,"density 0.45 and one site of padding; north mid strip 40.0% dense against 51.1%"
r14-top-cts-spread,54ff874,rfu_top,clock tree probe,-164.5,-17.20,10.0,,,40395,6757.9,25.7,"hold at FF; same probe"
r14-top-grt-spread,54ff874,rfu_top,global route probe,-954.2,-224.23,-12.4,3842,,40395,,25.7,"hold at FF; same probe; 3,289 overflows on M6 against 752; not taken into the flow"
r14-top-grt-50,54ff874,rfu_top,global route probe,-2109.9,-1377.48,-600.4,101,,39240,,25.4,"hold at FF; the flow's clock tree of 8de7b98 with 50 rip-up passes in place of 15; 82 min at 2 threads"
r14-eco-hysteresis,1a8e16f,rfu_eval,hysteresis ECO,-257.2,-82.10,5.6,,0,74726,9663.2,55.1,"hold at FF; on the final database of 0ec7df6; 71 cells added, 3 removed, none moved; 256 nets routed (187 taken up); 5 passes (383, 162, 161, 6, 0), 41 min, 30.2 GB; the select path to pick_second reads -73.3 ps"
r14-top-route-probe-50,54ff874,rfu_top,detailed route probe,,,,,82805,,,,"on the 50-pass global route (101 overflows); stopped in its first pass at 90% with 82,805 markers; 6 threads beside a sign-off run"

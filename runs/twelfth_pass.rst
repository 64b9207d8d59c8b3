Twelfth pass: M6 corridors along the vertical channels
=====================================================

The eleventh pass left the top's global route at 7,534 overflows, 6,699
of them on M6 over the partitions. This pass finds where that demand comes
from, gives the top M6 corridors over the partitions beside the vertical
channels, and narrows the evaluator to its utilization target. Top figures
rest on the partitions' placed views and their typical-corner SRAM models,
so all top figures are estimates.

Cause
-----

Binned by 10 um, the overflow of the eleventh pass's global route
(``build/rfu_top/reports/global_route_congestion.rpt`` of ef50521) lay
within 30 um of the west vertical channel over slices 0 and 2, along
their whole height (x from 140 to 170 um, y from 30 to 200 um), and within
20 um of both vertical channels over the evaluator. Over the slices it was
horizontal and on cells of no capacity, so on M6, where the slices'
obstruction stands.

Each vertical channel is 11.2 um wide and carries M3, M5 and M7. The
global router takes M7 over the partitions for the rest of the north-south
demand, which is free, but a wire in the channel reaches such an M7 track
and comes back only through a horizontal jog, and over a partition the
only horizontal layer left to the top is M6. Wherever the router laid M7
beside the channel, it laid these jogs over the partition's obstruction.

Fix
---

The partitions leave M6 to the top along their channel edges, as the
evaluator already does in its band. A crossing is now a list of boxes
(``flow/LEVEL/crossing.tcl``). Each box is an M6 obstruction in the
partition's own global route, is left out of the M6 obstruction in its
abstract, and may hold no signal pin on M6. A routed source must carry an
obstruction over each box. The signal pins on the side edges of both
partitions moved to M4 for that reason.

Probes of the top's global route, each on the clock tree of ef50521 with
the partitions' placed views of 65e84a6 and the corridors cut out of the
routing views' M6 adjustment, 15 passes:

=======================  ===========  =========  ==========  ==========  ===========
corridor, slices / eval  overflow     over       over        elsewhere   wirelength
                                      slices     evaluator               (um)
=======================  ===========  =========  ==========  ==========  ===========
none (ef50521 stage)     7,534        4,949      1,835       674         960,512
16 / 16                  2,054        1,203      532         257         934,683
28 / none                1,728        543        850         254         909,913
28 / 28                  1,064        564        224         213         889,426
40 / 16                  1,169        400        545         169         892,654
40 / 28                  874          451        230         155         889,111
=======================  ===========  =========  ==========  ==========  ===========

Wider corridors move the remaining overflow to their inner edge without
removing it: nets between the top's cells in the middle channel's west
half and the vertical channel take M7 straight above their cells and jog
across on M6. The slices got corridors of 32 um and the evaluator 24 um
on each side edge, about as much as the probes showed to pay.

Evaluator outline
-----------------

The evaluator's core is 97.2 um wide (103.68 before), since the shorter
area unit had left its placement at 47.8% against the specification's 52%.
The die of the top is 459.2 x 224.1 um (2.05:1).

Partitions with the corridors
-----------------------------

Both partitions were built again from their floorplans (39339cc).

=========================  ==============  ==============  ==============  ==============
figure                     slice, 9f760e1  slice, 39339cc  eval, 65e84a6   eval, 39339cc
=========================  ==============  ==============  ==============  ==============
placement setup (SS)       +1.4 ps         +1.7 ps         +0.6 ps         -6.2 ps
utilization at placement   43.8%           43.9%           47.8%           51.3%
clock tree setup (SS)      -4.0 ps         -12.5 ps        -21.8 ps        -37.0 ps
global route setup (SS)    -9.1 ps         -14.5 ps        -245.8 ps       -198.1 ps (1)
global route hold (FF)     +10.0 ps        +10.0 ps        -80.8 ps        -16.7 ps (1)
global route overflow      0               0               0               0
=========================  ==============  ==============  ==============  ==============

(1) Before the change of the evaluator's global route described below.

The slice's corridor costs it about 5 ps at global route, and its routed
repair takes that back (below). Its detailed route ended with no marker.

The evaluator keeps M6 free over 48 of its 99.36 um width and over its
band, and its M3 is 75% used after global route. Its repair after global
routing reached -58.3 ps, and the stage ended at -198.1 ps. The worst
path starts at the lane input ``lane_box[108]``, whose input buffer
drives 49.2 fF to the operand stores of four operand sets (316 ps of
slew). A reading of the stage with timing reports after each step, on the
same clock tree at 4 threads, found where the slack went:

========================================================  ===============  ==========
step                                                      setup (SS)       hold (FF)
========================================================  ===============  ==========
first global route                                        -183.7 ps        -34.8 ps
end of setup repair                                       -58.3 ps         -34.8 ps
hold repair, legalization, incremental route              -243.2 ps        +4.3 ps
route of every net again (``GRT_FINAL_REROUTE``)          -198.1 ps        -16.7 ps
========================================================  ===============  ==========

Each route after the repair laid some lane inputs, which run about 130 um
from the side edges to the operand stores through a region where M3 is
nearly full, on M2 and M3 detours of up to twice their length. The net of
``lane_box[101]`` went from 190 to 334 um after one of its loads moved
0.16 um, and that of ``lane_box[108]`` from 169 to 321 um in the last
route, which setup repair had never touched since it had slack to spare.
The clock nets were laid again too, which is where hold went.

With ``-resistance_aware`` on every global route, the first route reads
-60.0 ps instead of -183.7 ps. The route of every net after the repairs
still brought the detours back (-252.9 ps), while the incremental route
alone kept the repaired nets as they were. The evaluator now routes
resistance-aware and leaves out the last route of every net (2fdf14d), and
the same clock tree then ends its global route stage at -20.6 ps of setup
(TNS -0.83 ns) and +7.3 ps of hold at FF, with no overflow, in 27 minutes.
The worst paths left are inside area unit 0 (``far_window``, ``prod``,
``pick_*``). The evaluator was not routed in this pass.

Slice sign-off
--------------

The slice's routed repair took it from -17.7 ps to +0.4 ps and added 99
hold buffers. Its incremental detailed route stopped on a pin without an
access point (``u_link_queue.queue_link[0][44]/SE``), so the stage routed
every net again from the guides, which ended with no marker (54 minutes in
all, 17.0 GB). The threshold swaps that follow then sized three cells up in
the repair's last pass, which would need new wires, and the stage stopped
on its own check::

   Error: vt_choose.tcl, 74 VT swap: place4417 changed from BUFx4f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL

Those cells now keep their routed masters, and pin swaps are left out of
that repair, since they move a routed wire's pin. The slack after the swaps
fell from +5.1 to +1.2 ps. ``signoff run signoff/rfu_slice.toml`` on
2fdf14d gives SIGNOFF PASS (27 checks): setup +1.2 ps, hold +7.4 ps at FF,
IR drop 0.39%, mutants 28 of 30 and 18 of 20 in control. The directed area
vectors now catch the mutant of ``rfu_area.sv:352`` that survived at
65e84a6.

Top
---

The top was taken from its floorplan through global route on the
partitions' placed views of 39339cc (``make -f flow/rfu_top/stages.mk
global_route``, 8 threads):

===========================  ==============  ==============
figure                       ef50521         39339cc
===========================  ==============  ==============
setup at placement (SS)      -119.3 ps       -53.4 ps
setup after the tree (SS)    -161.0 ps       -76.0 ps
hold after the tree (FF)     +1.4 ps         +4.0 ps
overflow at global route     7,534           972
of which on M6                6,699           765
setup at global route (SS)   -1,563.4 ps     -764.4 ps
===========================  ==============  ==============

The overflow left lies 0 to 8 um inside the corridors' inner edges. The
repair after global routing is still skipped on overflow. Forced on this
route in a probe, ``repair_design`` made no progress in 12 minutes and was
stopped, as on the congested routes before.

The detailed route on it (``make -f flow/rfu_top/stages.mk NUM_CORES=8
detail_route``, four passes, 77 minutes, 25.6 GB) now writes its marker
report after every pass. A first run was stopped in its second pass to
leave memory to the slice's routed repair, and was run again from the
start.

=========================  ==============  ==============
markers after pass         ef50521         39339cc
=========================  ==============  ==============
first                      175,965         155,093
second                     45,813          21,267
third                      38,073          16,501
fourth                     24,097          6,696
=========================  ==============  ==============

By region, from the fourth pass's report: north strip 1,776, south strip
1,286, west vertical channel 1,228, middle channel 703 (east half) and 653
(west half), east vertical channel 103, and 947 over the partitions (104
in the slices' corridors, 91 in the evaluator's). By layer, M3 holds
2,322, M2 1,593 and M4 1,068. Most markers now lie where the top's own
cells are, in the strips and channels, rather than over the partitions.

With the floorplan fix of 39618b9 and the slice's routed views of 2fdf14d,
the top was run again through global route (6 threads). Its placement
reads -92.3 ps and its clock tree -161.1 ps of setup and -23.0 ps of hold
at FF, and its global route keeps 1,072 overflows. The worst path after
the tree runs from ``u_slice3/commit_ctx[1]``, 442.4 ps after the slice's
clock pin on its routed view, through about twelve gate levels of the
increment network to ``u_increments.inc_addr[118]``, with 84 ps on its last
net. That path is the top's critical one on every view so far (-46.0 ps at
9f760e1, -119.3 ps at 65e84a6), and the increment network has to be
shortened in the RTL.

To thin the top's cells where the markers lie, a probe placed the top at
a density of 0.45 instead of 0.55 on the same views. Its global route kept
1,562 overflows against 1,072, with placement at -75.0 ps and the clock
tree at -144.9 ps. It was not adopted, and its detailed route, which would
show whether the markers among the cells fall, was not run.

Not run in this pass: the evaluator's detailed route, routed repair and
views on its new outline, the top's repair after global routing, and a
sign-off run of the evaluator or the top.

Nineteenth pass: the slice signed off on the current RTL, and the top on the wider partitions
=============================================================================================

This pass takes the slice of acd6e5e on its 178.42 um core (6d7f141) from
its detailed route to a signed-off database, and places and globally
routes the top again on the new outlines of both partitions. The slice's
and the top's figures are from the flow's own reports and the sign-off run
named below.

Slice: routed repair, swaps and sizing
--------------------------------------

The detailed route of the eighteenth pass ended with 0 violations. On its
parasitics the routed repair read -10.6 ps of setup (TNS -0.16 ns) and
-2.1 ps of hold. It sized one driver up, resized 31 cells (30 of them by
threshold voltage) and put in 105 hold buffers, and it took up the wires
of 376 nets of the 122 cells that abut them. The incremental route ended
with 0 violations after 44 minutes (19.5 GB at 6 threads), so this time
no net had to be routed again from its guides. The swaps then read -8.0 ps
and +9.6 ps of hold at FF on that route's extraction, and 40 swaps took
setup to +5.0 ps.

The sizing stage had nothing to resize, but it still took up the nets of
the flop that ``flow/rfu_slice/size_take_up.txt`` lists and routed them
again. That route went from 356 markers to 1 in five passes and then
stopped on a scan pin that nothing had moved::

   [INFO DRT-0195] Start 4th guides tiles iteration.
   [ERROR DRT-1231] Pin u_lane.side_link\[0\]\[9\]$_DFFE_PP_/SE does not have access point
   Error: size.tcl, 74 DRT-1231

With no resized cell there is nothing to route, so the stage now keeps the
swaps' database as it is (7986b2a). It then takes 76 s in place of a
detailed route of about 45 minutes.

=====================================  ==========  =========  ==========
figure                                 routed      repaired   final
=====================================  ==========  =========  ==========
setup at SS (ps)                       -10.6       -8.0       +5.0
hold (ps)                              -2.1        +9.6 (FF)  +9.6 (FF)
router markers                         0           0          0
cells                                                         41,677
utilization                                                   47.0%
SLVT share                                                    14.1%
=====================================  ==========  =========  ==========

Slice: sign-off
---------------

``signoff run signoff/rfu_slice.toml`` on the database of 7986b2a gives
SIGNOFF PASS with 27 checks passed, in a run on 7986b2a::

   figures: bench_treelet_cycles=2491 synth_cells=37664 die_area_um2=15602
   core_area_um2=15030 cell_area_um2=5689.1 wire_length_um=2.8763e+05
   power_mw=26.05 period_ns=1 setup_slack_ns=0.004564 hold_slack_ns=0.00958
   timed_endpoints=23942 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rfu_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The mutant runs caught 26 of 30 and 17 of 20 in control. Four survivors
were already listed in ``tb/pending``. Three were new and come from this
RTL: the leaf-sent bit stuck at 0 where a LEAF enters the link queue, the
inverted condition that clears it, and ``box_claim`` inverted in the
emitter's turn. The first two make a leaf's record go out twice, once from
the area pipe and once by the emitter, which the output rules allowed. In
a copy of the RTL with the first of them in all four slices, the old bench
failed only the workload's bound (2,505 cycles), and in the mutant runs it
sits in slice 0 alone.

The interface now says how often a node goes out: once for its own record,
and again for each applied rotation that moves, raises or rebuilds it, so
a node that no rotation names goes out exactly once. The bench counts each
complete treelet's records per index and fails on such a node seen more
than once (0911250). On the committed RTL all 16 items pass. A count in a copy of the bench
over 478 complete treelets found each of their 45,924 unnamed nodes out
exactly once. On
the mutated copy 9 of the 12 runs fail on the new check::

   BENCH FAIL [cycle 2107, 2106.50 ns] treelet 1: node 539, which no applied
   rotation names, went out 2 times (once expected)

The sign-off run was made again on 0911250 and again gives SIGNOFF PASS
with the same figures. The mutant runs now catch 27 of 30 and 18 of 20.
The two leaf-sent mutants are caught, and ``box_claim`` inverted in the
emitter's turn survives. It only moves cycles and is listed in
``tb/pending``.
``make scan-check-rfu_slice`` shifts both chains of the final netlist
(3,019 shift cycles, 0 failed), and ``make targets-rfu_slice`` passes
(47.0% against 46% +-3, SLVT 14.1%).

Top: placement and global route on the new outlines
---------------------------------------------------

The top was placed and globally routed again with placed views of both
partitions, since neither had a routed view on its new outline when the
pass began. The floorplan script takes the outlines from the abstracts:

==============================  ===============
figure                          8f3ec4a
==============================  ===============
die                             489.9 x 224.1 um (2.19:1)
channels (west, east, middle)   11.2, 11.3, 11.7 um
strips (north, south)           19.8 um
gaps above and below evaluator  20.8, 20.7 um
==============================  ===============

============================  ==========  ==========  ============
figure                        placement   clock tree  global route
============================  ==========  ==========  ============
setup WNS at SS (ps)          -160.8      -323.1      -1,650.7
setup TNS (ns)                -29.0       -129.6      -664.1
hold (ps)                     +2.3        -16.0 (FF)  -71.7 (FF)
overflow                                              2,364
============================  ==========  ==========  ============

The placed views carry no insertion delay, so the clock tree is not
balanced against the partitions here, and the clock-tree and global-route
figures say little about timing. The placement figures do. Grouped by
endpoint, the 571 misses at placement (a separate timing session on
``place.odb``, which reads -159.7 ps where the stage report has -160.8) are:

=========================================  =========  ==========
endpoints                                  count      worst (ps)
=========================================  =========  ==========
sequencer request flops                    60         -159.7
landing tables (``u_increments``)          199        -115.4
sequencer pending entries and lane_last    174        -108.8
write lanes                                80         -100.4
clock-gate enables                         14         -90.8
control flags and status                   36         -48.6
input stage                                4          -42.6
output and issue selects                   4          -18.9
=========================================  =========  ==========

The sequencer's worst path runs from a read-lane tag flop through the
lane's tag compare, the area compare of the two children and the per-slice
search to the request flops' clock gate: 13 logic gates and 10 buffers,
one of them 121 ps on the way from the lane flops to the request logic. The landing tables' path starts at a slice's ``commit_ctx``
(211 ps after the clock at the pin, on a placed view) and takes 13 logic
gates.
The write lanes' path starts at the input FIFO's read pointer, which
selects every data bit, and crosses from the input stage to slice 0's lane
flops on two wires of about 150 ps each.

The overflow lies on the west side alone. Of the 2,170 overflowed gcells,
1,132 are over slices 0 and 2 up to 14 um beyond their 32 um corridor,
806 over the evaluator next to its west corridor and above and below its
crossing band, 232 in the west channel and the corridors, and none east of
the evaluator's middle. The nets named in those gcells are mostly the
repair's buffer nets (3,315 mentions), then the merged west record of the
output stage (``u_output.west_record``, 672) and the write lanes (294).
The merged record of slices 0 and 2 goes east through the evaluator's
through-record pins, so it and the lanes that serve the west slices meet
in the west channel, while the east channel carries no such bus.

Once the slice's routed views were written, the top was run again with
them and with the evaluator's placed views (e61fe05):

============================  ==========  ==========  ============
figure                        placement   clock tree  global route
============================  ==========  ==========  ============
setup WNS at SS (ps)          -190.0      -266.8      -1,414.8
setup TNS (ns)                -26.1       -91.7       -441.4
hold (ps)                     -4.4        +10.0 (FF)  -21.0 (FF)
overflow                                              1,805
============================  ==========  ==========  ============

The landing tables read -87.3 ps on the routed view of the slice, against
-115.4 ps on its placed view, and the sequencer's request flops are again
the worst (-172.0 ps). The overflow is smaller and lies in the same
places: of 1,672 overflowed gcells, 1,007 are over slices 0 and 2 beyond
their corridor, 510 over the evaluator's middle and 155 in the west
channel and the corridors, and none in the east.

A probe then widened the slice's M6 corridor from 32 to 48 um in a copy
of its abstract alone, with the slice itself left as routed, and ran the
same top again. Global route left 1,308 overflows (1,022 on M6) and read
-628.2 ps, against 1,805 and -1,414.8 ps. Of its 1,202 overflowed gcells,
522 lie over slices 0 and 2 beyond the wider corridor, 481 over the
evaluator's middle and 199 in the west channel and the corridors, and
again none in the east. As in the twelfth pass, a wider corridor moves the
overflow west without removing it, so the west channel's traffic has to
shrink: the merged west record and the west write lanes are the first
candidates. The probe was not taken into the flow.

Late-change patches
-------------------

``make eco-rtl-hysteresis`` refused the hysteresis patch, which had drifted
by 22 lines in ``rfu_eval.sv`` since the evaluator's feed flops (c08650f),
and the bench patches drifted by 21 lines with the new check. The flow
takes no offset, so all three were made again with the same content
(1126181). ``make eco-bench-hysteresis`` and ``make eco-bench-rotation_count``
then pass 16 of 16 bench items each, with 2,455 cycles for the worst
treelet.

Evaluator: detailed route
-------------------------

The evaluator's detailed route on its global route of c08650f (103.68 um
core, 0 overflow) ran at 6 threads beside the slice's sign-off run, the
bench runs and the top's probes:

====  ==========  ============  ===========
pass  markers     minutes       cpu / wall
====  ==========  ============  ===========
1     27,297      22.8          5.8
2     6,010       34.2          5.8
3     5,421       30.0          5.8
4     402         17.0          5.7
5     180         7.6           3.1
6     98          6.0           1.8
7     39          29.6          1.1
8     33          20.0          1.1
9     33          18.0          1.0
10    1           28.0          5.7
11    1           0.0
12    0           7.1           5.7
====  ==========  ============  ===========

The stage took 225 minutes in all, at a peak of 27.1 GB. In the seventh to
ninth passes the router's cpu time is about its wall time, so about one of
the six threads works, and a pass takes 18 to 30 minutes on a few dozen
markers.

On the route's parasitics, the routed repair's first reading is::

   worst slack max -45.7
   worst slack min -3.7
   tns max -4520.6
   ECO: round 1, 0 slew and 0 load misses, 9 drivers, 9 sized up

The misses on 9 nets went with one size step of their drivers. On the
97.2 um core the same reading was -72.9 ps with 331 slew pins on 43 nets. The repair then put 60 buffers on 62 nets within its 10% slew
margin and 99 hold buffers, and took up 610 nets for its incremental
route, which was stopped unfinished at the end of the pass. The routed
database is kept, and the stage starts again from it.

Not run
-------

The top was not taken past global route, and not run on a routed view of
the evaluator. The evaluator's routed repair did not finish, and its swaps,
final database and sign-off were not reached.

Fourth pass: partitions rebuilt, top placement met, routed-database repair
===========================================================================

Every level was built again from synthesis at 7e33b0c. The slice ran at six
threads and the evaluator at eight up to its global route and four after,
with the top's placement (three threads) and a probe on another branch
beside them. The SRAM models are typical only, so every timing figure
through them is an estimate, and the top's figures rest on the partitions'
placed views as well.

Changes
-------

* **Slice pin corner.** The slice's third-pass global route stopped on 19
  gcells over capacity at the end of its evaluator-facing edge, where the
  control, record, commit and write-lane ports were packed into 22.5 um at
  about 25 pins a micron. That group now spans 30 um, and the read-data band
  beside it 46.5 um (31.5 to 78 um from the middle-channel end). The
  evaluator's lane bands moved with it, so the read lanes still cross the
  channel straight.
* **Evaluator pin access.** The third pass's detailed route left two thirds
  of its 8,195 markers on M2, most of them end-of-line keep-outs beside cell
  pins. The evaluator's cells now get one free site either side in
  placement, and half of M2 is kept out of global routing (0.5 against
  0.25 on the other layers). The slice keeps neither.
* **Last incremental route.** Global routing's last incremental route goes
  on with ``-allow_congestion``, and its report gives the overflow, so that
  a small overflow no longer ends the stage after an hour and a half.
* **Scan outputs in functional mode** (324ca5d). The top's worst placed
  paths were the north slices' chains to ``scan_out`` on the south edge,
  which nothing samples in functional mode. The functional constraints keep
  the port budget and no longer time these paths.
* **Repair on the routed database.** A new stage, ``eco``, reads the
  routed database with parasitics extracted in a session of its own,
  repairs slew, setup and hold, places the new and resized cells with every
  other cell locked, takes up the wires of the nets they touch and routes
  again. Extraction drops the router's patches from the wires in memory, so
  no database is written after it. The two versions that got this wrong are
  described below.

Slice
-----

==========================  ==============  ==============
figure                      r3 (1842385)    r4 (7e33b0c)
==========================  ==============  ==============
placed: WNS (ps)            +1.8            +1.2
placed: utilization         45.3%           45.2%
tree: WNS (ps)              -12.7           -11.5
tree: hold at FF (ps)       +10.0           +10.0
global route: WNS (ps)      -13.9           -20.9
global route: overflow      19 gcells,      0
                            stage stopped
global route: run time      96 min, failed  7 min
detailed route: markers     not run         14,212 after the first pass,
                                            0 at the end (47 min, 15.4 GB)
routed, extracted: WNS      not run         -9.5 ps (TNS -126.9 ps)
routed, extracted: hold     not run         -7.0 ps
==========================  ==============  ==============

Evaluator
---------

==========================  ==============  ==============
figure                      r3 (88c0632)    r4 (7e33b0c)
==========================  ==============  ==============
synthesized cells           54,877          55,318 (with the crossings)
placed: WNS (ps)            -28.0           -36.4
placed: utilization         48.7%           49.8%
tree: WNS (ps)              -29.6           -39.5
tree: utilization           52.3%           53.5%
global route: WNS (ps)      -46.2           -103.9
global route: hold at FF    +9.7            +10.0
global route: utilization   52.7%           53.8%
global route: resources     42%             55.5% (M2 62.5%, M3 69.7%)
detailed route, pass 0      33,207          33,044 (60 min at 4 threads)
detailed route, pass 1      8,979           8,714
==========================  ==============  ==============

The padding and the M2 adjustment did not change the router's first two
passes, and they cost timing. Setup repair at global routing reached
-38.1 ps; hold repair then added 347 buffers, and after the last
incremental route the worst path is ``lane_box[591]`` into
``operand_box[3][207]`` at -103.9 ps, through a port buffer (BUFx2) that
drives 42 fF at 277 ps of slew. The cause of the markers is therefore not
pin access alone. The evaluator holds 71,170 cells after global routing
against the specification's 38,000, and its global route uses 55% of the
resources against the slice's 31%.

Top
---

The top was placed on placed views of both partitions from this pass.

==========================  ==============  ==============  ==============
figure                      t21b (1368696)  t22a (7e33b0c)  t22b (324ca5d)
==========================  ==============  ==============  ==============
top cells (placed)          29,144          29,130          29,114
WNS at placement (ps)       -54.3           -55.4           -17.7
TNS (ps)                    -610            -521.2          -70.2
worst endpoint              scan_out        scan_out[5]     sequencer clock
                                            (slice 2)       gate, from
                                                            slice 2's
                                                            rd_room
==========================  ==============  ==============  ==============

With the scan outputs untimed in functional mode, the worst paths are
``u_slice2/rd_room`` into the fetch sequencer's clock-gate enables
(-17.7 ps). Every level is now within 5% of the period at
placement. The top's placement still shows slew misses up to 404 ps on
the increment network's wide fan-outs. The top's global route was not run
in this pass, since its channels are unchanged.

Routed-database repair on the slice
-----------------------------------

The slice's routed database read -9.5 ps of setup (TNS -126.9 ps) and
-7.0 ps of hold at the fast corner on extracted parasitics. Three versions
of the ``eco`` stage ran on it.

1. Extraction in the stage's own session, then only the changed nets' wires
   taken up: the router's first pass found 1.4 million markers, and the run
   stopped on a broken net (``checkConnectivity break, net wr_link[14]``).
2. The same, with every signal wire taken up and routed again from the
   guides: 14,212, 2,875, 2,082, 250, 123, 56 and 0 markers in 49 minutes,
   hold +8.8 ps and setup -29.0 ps. Sign-off's own checks of that layout
   then found thousands of markers that the router had not reported
   (corner spacing on M2 to M5, 12,158 of V1 enclosure by M2) and five M2
   shapes of the database missing from the GDS. The same checks on the
   routed database without the stage passed routing and DRC. Our reading
   is that extraction drops the router's patches from the wires in memory:
   in the first version it came before the router, which then met the old
   wires without their patches, and in the second the database was written
   after the closing extraction, so the new patches were not in the
   layout.
3. Extraction in a session of its own (``eco_extract``), the repair reading
   its SPEF, only the changed nets' wires taken up, and the database
   written before any extraction. Setup repair now has no TNS limit on this
   stage.

==========================  ==============  ==============
figure (extracted)          routed          after eco (3)
==========================  ==============  ==============
setup WNS, slow (ps)        -9.5            -3.1
setup TNS, slow (ps)        -126.9          -9.8
hold WNS, fast (ps)         -7.0            +9.5
hold WNS, slow (ps)         +25.0           +25.8
new or resized cells                        137
nets routed again                           171
router markers              0               594, 345, 346, 1, 0
run time                                    29 min at six threads, 17.4 GB
utilization                 48.1%           48.2%
SLVT share                                  16.1%
==========================  ==============  ==============

A fourth run aimed setup repair 10 ps past zero. It changed 171 cells and
routed 267 nets again (1,035, 377, 371, 1, 0 markers, 29 minutes), and the
final database read -20.4 ps of setup (TNS -77.2 ps) with hold at FF
+9.5 ps. More cells changed and more nets were routed again than in the
third run, and their new wires read slower than the repair had assumed
(its log was overwritten by the rerun of the third version, so the
repair's own closing slack is not recorded). The stage keeps a margin of 0.
The last few picoseconds need a repair that estimates the new nets from
their global routes, or a second round on the third run's database.

Top global-route probe
----------------------

The probe of *Top level: crossings through the evaluator* (0 repair
iterations, the setup's 0.25 adjustment, three threads) on t22b's placement
meets 177,161 overflows (t21b 168,443): M2 24,072, M3 78,809, M4 22,616,
M5 32,569, M6 8,520, M7 10,575. The wider pin corner of the slice leaves
the vertical channels as full as before.

Probe: write crossbar and output stage inside the evaluator
------------------------------------------------------------

A probe on the side branch ``wt-arch`` of this repository, not merged,
moved both halves of the write crossbar (``rfu_top_write_lanes``) and the
output stage (``rfu_top_output``) into the evaluator, unchanged, with the
same flops and latency. The evaluator then drives every slice's write lane
and takes every slice's record on pins that face the slice's own, so those
buses cross their channel straight, takes the input record once on the
middle of its west edge and gives ``out_*`` on the middle of its east
edge. The crossings, the result copies, ``launch`` and ``launch_allow``
leave its ports. The bench passed all 12 runs with the same worst treelet
(2,454 cycles), and the unit tests passed. The slice's placed copy was
re-pinned, not rebuilt.

===================================  =============  =============
figure                               t21b           t23 (probe)
===================================  =============  =============
evaluator, synthesized (cells)       55,318         67,216
evaluator core width (um)            95.04          124.848
evaluator placed: utilization        49.1%          50.1%
evaluator placed: WNS (ps)           -24.7          -91.5
top placed (cells)                   29,144         14,416
die (um)                             456.6 x 208.2  486.4 x 208.2
overflow, 0 iterations               168,443        80,344
overflow, 3 iterations               173,202        68,227
west channel at 100 / 110 um         738 / 775      458 / 527
east channel at 100 / 110 um         650 / 644      105 / 109
===================================  =============  =============

The overflow halves and the east channel clears, but the change is not
ready to land:

* The fetch sequencer's own logic and read-lane flops took the room the
  write crossbar left in the west channel (352 of 458 nets at 100 um).
* The evaluator grows by about 12,000 cells, to 67,216 at synthesis
  against 38,000 (1.5 times is 57,000), and its core must be 31% wider,
  which takes the die to 2.34:1 against about 2:1.
* Four of the new ports cannot meet the one-gate-level rule without a
  cycle more: ``wr_room`` into ``record_pop`` (the input record's pop
  crosses the evaluator in one cycle, -75.7 ps), ``lanes_empty``
  (-57.2 ps), ``record_slice`` into ``record_pop`` (-30.4 ps) and
  ``rec_valid`` into the output stage's select (-21.3 ps).

The next step is to move the fetch sequencer's read-lane flops beside the
lanes (or into the evaluator), register the input record's pop and the
empty flags, and find cells in the evaluator to pay for the move.

What was not run
----------------

The evaluator's detailed route was still going when this record was
written; its GDS, sign-off and the top's routing were not reached. The
probe's evaluator was not taken past placement.

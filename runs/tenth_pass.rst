Tenth pass: the write crossbar along the die's edges
=====================================================

The ninth pass routed the top for one pass and left 3.1 million markers,
because its vertical channels carried more nets than they have tracks.
This pass reads where those nets come from, moves the write crossbar and
the slices' narrow ports out of the vertical channels, and rebuilds both
partitions on the new pins and on the shorter area unit (6b322ee). Every
top figure here rests on the partitions' placed views and their
typical-corner SRAM models, so all are estimates.

Cause
-----

A horizontal cut through the west vertical channel at mid height met
1,048 nets of the ninth pass's placement (7cda178), against about 580
vertical tracks on M3, M5 and M7 after the 0.25 adjustment. Counted by
the partition pins and the named flops at their ends:

===============================================  ========
nets across the cut at mid height                count
===============================================  ========
write half: queue, lane selects, result copy     290
records of slices 0 and 2 into the output merge  228
input records into the evaluator's crossing      119
other nets between unnamed cells                 257
sequencer, issue, increments and the rest        154
===============================================  ========

Everything met where the middle channel joins the west vertical channel:
the west write half with its five-entry result queue (about 2,600 flops
and 1,500 um2 in a channel of 2,340 um2), the write lanes and records of
slices 0 and 2 on the slices' east edges, the evaluator's west result copy
and both crossings. The top's cells filled that channel over its whole
height.

A probe with a queue of two entries, on the ninth pass's floorplan, took
the overflow at 0 repair iterations only from 196,647 to 174,521, so the
queue's area is not the cause; the traffic is.

The probes below read a top placed by the flow (``make -f
flow/rfu_top/stages.mk NUM_CORES=8 place``) with a short script outside the
flow: ``read_db``, ``set_routing_layers -signal M2-M7``, the setup's 0.25
adjustment on every layer, and ``global_route -allow_congestion`` at 0 or
3 repair iterations, with an ideal clock.

Fix
---

* Each slice's write lane and its narrow ports (offers, fetch requests,
  increments, commits and the controls) leave on its outer long edge,
  within 90 um of the evaluator, its records on its middle-channel edge
  within 60 um of the evaluator, and only the read data, the clock and
  scan on its evaluator-facing edge (``flow/rfu_slice/pins.tcl``).
* The write crossbar has a north half for slices 0 and 1 and a south half
  for slices 2 and 3, each in a strip along the die's north or south edge,
  fed by an evaluator copy of the results and early union on that edge
  (``north_*`` and ``south_*``). The input records reach both halves from
  the input stage, so the evaluator's input crossing is removed. The
  output records of slices 0 and 2 still cross the evaluator.
* The fetch sequencer keeps its waiting reads by the north and south
  slices, beside those slices' request pins.
* The strips are 20 um high (``EDGE_STRIP``), since the north strip above
  the evaluator has to hold a write half. They lie between the partitions
  and the die's edge, so the 12 um limit on channels between partitions
  does not bind them. The die grows from 465.3 x 208.2 um to
  465.7 x 224.1 um, and its aspect ratio goes from 2.24 to 2.08. A slice's
  north and south pins now step it east by less than a track, so the die
  keeps one 0.432 um grid east of the eastern slices.

The bench (``signoff run signoff/rfu_top.toml --only lock,design,bench``)
passes 16 of 16 items, and the worst balanced treelet takes 2,466 cycles
(2,454 before), since the ops of a result now split between the halves
by index bit 1 instead of bit 0.

Results
-------

================================  ==========  ==========  ==========  ==========  ==========
figure                            7cda178     n20         i2          i3          i4
================================  ==========  ==========  ==========  ==========  ==========
die (um)                          465 x 208   466 x 224   466 x 224   466 x 224   466 x 224
top placed cells                  29,302      30,339      30,321      31,882      30,671
WNS at placement (ps)             -86.7       -90.5       -46.0       -281.0      -57.8
overflow, 0 iterations            196,647     186,473     177,387                 188,377
overflow, 3 iterations                        164,447     160,679     272,261
nets across the west channel      1,048       about 770   about 670
================================  ==========  ==========  ==========  ==========  ==========

Run n20 has the north and south halves and the new write-lane and record
pins; run i2 adds the slices' narrow ports on the outer edge and the
sequencer's north and south sides, and is the committed state (9f760e1).
In i2 the slice places at +1.4 ps (36,478 cells, 43.8%) and the evaluator
at -0.5 ps (69,033 cells, 48.0%), and the evaluator's result pins no
longer crowd its east edge, where its global route had stopped on 120
overflows in the ninth pass.

The overflow fell by a tenth only. In i2 the west vertical channel still
holds 947 um2 of top cells, 777 of them the fetch sequencer's (its 488
read-lane flops and the logic that decodes every lane's returning child
links for all four slices' request picks), and the east channel 824 um2,
513 of them write-lane cells on the input records' way to both halves.
Those units connect the north and south slices within one cycle, so the
placer puts them between the two rows, and their wires take the tracks
that the read lanes need. The router also keeps using M2 to M6 over the
partitions, where those layers have no capacity, instead of M7 (16% of
M7's capacity used).

Run i3 held the vertical channels for the read-lane flops and their
clock gates during placement (the flops legalized and held, the channels
blocked, the rest placed again). A placement region would have been the
plain way, but the global placer counted the partitions' whole area as
fixed area inside the region and stopped (``GPL-0304``, a negative free
area). With the channels blocked, the sequencer and write-lane logic moved
to the strips and the middle channel, setup fell to -281 ps and the
overflow rose to 272,261, so the change was not kept.

Run i4 gave each slice a copy of its returning tag and children on its
outer edge, beside its request pins (``rd_copy_*``), and made the
sequencer's grandchild requests and arrival flags from those copies, so
that the read-lane flops would feed the evaluator only. The sequencer's
logic still placed in the west channel (656 um2), since its requests for
the southern slices combine the northern slices' children and the other
way round, and the placer puts such logic between the two rows. Setup at
placement was -57.8 ps and the overflow 188,377 at 0 iterations, so it was
not kept either.

Two probes on the placement of i2 bound what is left, each at 0
iterations:

* With the top's power shapes above M2 taken out of both vertical
  channels, the overflow is 146,436 (177,387 with them). Each M7 strap
  there (two pairs in each channel, 0.544 um wide) has a via stack down to
  the M2 rails every 0.54 um, which takes about a fifth of the channel's
  M3 and M5 tracks besides M7's.
* With the 256 nets that join the two vertical channels at mid height
  disconnected, it is 121,972. Those are the sequencer's cross-lane logic,
  the issue arbiter's offers from the eastern slices and the input
  records on their way to both halves, routed straight over the
  evaluator, where the top has no horizontal layer.

A placement density of 0.35 in place of 0.55 spread the top's cells
further and gave 200,761 overflows at 0 iterations and -221.0 ps, and the
M7 adjustment at 0 in place of 0.25 gave 163,423, with M7 still 15% used,
so neither is kept.

The input records are the largest single load. With the nets from the
input buffer's entries through its head select and buffers to the write
halves disconnected (1,882 nets), the probe reads 96,677 at 0 iterations.
Two changes aimed at them were tried and not kept. Run i6 kept the
buffer's entries twice, one copy for each write half (462 more flops):
the placer put both copies in the west vertical channel, between the port
and the strips, and the overflow was 200,792. Run i7 then held both copies
by the node input port at the west end of the middle channel during
placement, so that their records could reach the strips on M7 over the
western slices: the overflow was 205,608 at 0 and 188,737 at 3 iterations,
with M7 still 15% used. The global router does not take the way over the
slices on M7, and the records still run along the channels.

Together those are about half the overflow. The rest lies over the
partitions' edges, where the partition pins on M5 face the strips and the
middle channel, and in the strips. The nets that join the two vertical
channels need a legal way across: either wires of their own through the
evaluator at mid height, as the records have (design review, case 19), or
a split of the sequencer and the issue arbiter into an east and a west
part that exchange only their few shared bits. The channel straps can be
narrowed only together with the top's IR drop, which misses its share
already (1.62% against 1.4% in the ninth pass).

Top through its global route
----------------------------

The committed state was taken through the top's clock tree and global
route with the flow (``make -f flow/rfu_top/stages.mk NUM_CORES=3
global_route``, with the partitions' placed views of 9f760e1):

===========================  ==============  ==============
figure                       7cda178         9f760e1
===========================  ==============  ==============
setup after the tree (SS)    -207.0 ps       -114.0 ps
hold after the tree (FF)     -64.0 ps        -50.4 ps
cells after the tree         39,402          39,701
overflow at global route     348,177         194,253
setup at global route (SS)   -459.1 ps       -462.0 ps
===========================  ==============  ==============

The overflow after three repair passes fell by 44%, but the route is far
from clean, so no detailed route was started: the ninth pass showed what
one gives on such a load.

Partitions
----------

Both partitions were taken on the new pins and the shorter area unit
(6b322ee) with ``make -f flow/level.mk LEVEL=rfu_slice`` and ``LEVEL=rfu_eval``:

================================  ==============  ==============
figure                            rfu_slice       rfu_eval
================================  ==============  ==============
setup at placement (SS)           +1.4 ps         -0.5 ps
setup after the tree (SS)         -4.0 ps         -21.3 ps
hold after the tree (FF)          +10.0 ps        +10.0 ps
setup at global route (SS)        -9.1 ps         -63.6 ps
hold at global route (FF)         +10.0 ps        -3.2 ps
overflow at global route          0               0
utilization at global route       46.8%           51.5%
cells at global route             39,007          74,219
================================  ==============  ==============

The evaluator's global route, which stopped on 120 overflows at its east
result pins in the ninth pass's probe, is clean now that the results leave
on its north and south edges. Its setup at global route (-63.6 ps, in the
area units) is before the routed repair and the threshold-voltage swaps,
which took -124.4 ps to -90.2 ps in the ninth pass. Its detailed route
ended with no marker in 103 minutes at 6 threads (30.9 GB). On its
extracted parasitics the routed repair read -122.5 ps of setup and -7.7 ps
of hold before repairing. Its incremental route then found no access point
on one scan input (``operand_box[3][677]/SI``), as in the eighth pass, and
the stage started again with every signal wire taken up, which was still
running when the session ended. The slice's detailed route, started once
the evaluator's had ended, was killed for memory eleven minutes in, beside
the evaluator's repair and a CI run. Neither partition has a final
database, views or a sign-off run on these pins yet.

Top level: first clock tree and global route
============================================

The top was taken from its placement (commit b294579, WNS -664.8 ps on the
record path that crosses the die) through the new clock tree stage and into
global routing, on the placed abstracts of both partitions. Those views have
an ideal clock, no insertion delay and a clock pin of 1,044 fF, and the SRAMs
inside them have a typical view only, so every timing figure here is an
estimate. The run stopped at global routing, which cannot route this
floorplan, so there was no detailed route, final database, GDS or IR drop.

Clock tree
----------

``top_cts.tcl`` takes the partitions' clock pins off ``clk``, builds the
register trees of ``clk`` and ``ring_clk`` from their ports, then puts a root
buffer under the north pin. The root drives the register tree, a tap at the
evaluator's pin and a corner buffer at the head of each vertical channel,
whose trunk buffer halfway down the channel feeds a tap beside each slice's
pin. Delay buffers are then added ahead of the taps or ahead of the register
tree until every partition's pin arrival plus the insertion delay of its
Liberty view lies within one stage (26 ps) of the registers' mean.

The builder's sink clustering gave the worst spread, so the defaults are
used:

=====================================  ================  =============
register tree (slow, late rise)        p1 to p99 (ps)    min to max
=====================================  ================  =============
sink clustering                        535 to 656        532 to 729
sink clustering, gate clusters 50 um   541 to 657        537 to 730
defaults                               509 to 590        505 to 674
=====================================  ================  =============

The 311 registers that have no clock gate arrive about 55 ps after the gated
ones, and ``report_clock_skew`` gives 222 ps at the slow corner. The slice
taps drive the 1,044 fF pins with a slew of 1,016 to 1,081 ps, so the trunk
sets the target (677 ps) and the register tree was delayed by five stages to
meet it. That is a fault of the placed views, which a routed partition's
view removes.

Hold repair first stopped with ``RSZ-0060`` after 7,468 and then 11,228
buffers (limits of 20% and 30%), on about 5,300 endpoints, most of them scan
inputs (worst -189 ps before repair). With the kit's HB delay cells freed
for that repair alone and a 10 ps margin, 4,107 buffers met hold at both
corners.

========================  ==========  ==========
figure                    placement   clock tree
========================  ==========  ==========
setup WNS slow (ps)       -664.8      -363.2
setup TNS slow (ns)       -800.0      -572.0
hold WNS slow / fast      -7.6        11.2 / 10.0
cells                     32,136      37,603
cell area (um2)           4,890       5,599
slew / cap violations     19 / 2      37 / 4
========================  ==========  ==========

Setup repair stopped at six passes on 3,176 endpoints. The worst path is
still ``u_slice2`` to ``u_output.out_box[187]``, the RTL path that is being
rebuilt. The stage took 968 s with a peak of 1.5 GB at four threads.

Sixteen endpoints are unconstrained: ``u_write_lanes.queue[4][344:359]/D``.
They capture ``res_n_link[45:30]``, which the evaluator's RTL drives as
constant zeros, so its view has no arc on those pins.

Global route
------------

With half of M2 and a third of M3 taken away, global routing stayed in
overflow repair past five minutes and was stopped. With the setup's 0.25 on
every layer and three repair iterations it finished in 21.5 minutes with
congestion::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      548926     482584   87.91%      27 /  2 / 223068
    M3      605249     481641   79.58%       1 / 22 / 249069
    M7      290622      61609   21.20%       1 /  6 / 5198
    Total  2817208    1658249   58.86%      60 / 50 / 605859

Nearly all the overflow lies where the partitions block M1 to M6: 32,000
over the evaluator and 32,000 over the slices, against 7,500 in the
channels, 2,151 of it in the north channel. East to west the die can only
be crossed in the north and south channels, because the evaluator spans
the middle and M7 runs north to south. The router could not fit the records
that cross there, so it laid them over the partitions on blocked layers,
and M7 kept 79% of its capacity. No setting repairs that. The floorplan
needs a horizontal layer above the partitions or wider channels past the
evaluator, which changes the outline, so the run was not taken to detailed
routing.

What was not run
----------------

Detailed route, fill, extraction, the final reports, IR drop and the GDS
merge were not run. The partitions have no GDS yet. ``signoff run
signoff/rfu_top.toml --only timing,layout`` failed every check on the
missing final database. Antennas were not checked, since the kit has no
antenna rules.

Top level: where the global route overflows
============================================

These runs looked at why the top's global route overflows, on the committed
top (d1695e0, 25,655 cells in synthesis, 7,870 flops) and on placed views of
both partitions. The routing probe is the one of *Top level: results across
their own vertical channel*: it reads ``place.odb`` with the setup's 0.25
adjustment on every layer and an ideal clock, and runs ``global_route
-allow_congestion`` with 0 or 3 repair iterations at four threads. A second
script counts, from the probe's guides, the nets that cross a line: a
horizontal line through a vertical channel for nets on M3, M5 and M7, and
the vertical line through the evaluator's centre for nets on M2, M4 and M6.
Another sorts the overflowed gcells by region. All figures rest on placed
partition views with typical-only SRAM models, so they are estimates.

Cause
-----

Two kinds of track decide whether the top routes. East to west past the
evaluator there are only the gaps above and below it (13.0 and 12.7 um),
about 1,200 horizontal tracks together after the adjustment. Along a
vertical channel (11.2 and 11.6 um) there are about 430 vertical tracks: a
free gcell column has 27, and the six columns that the M7 straps and the
partitions' edges touch have 0 to 18, so the straps take about a sixth of
the channel.

Before the change both were short. On the placement of the committed state
(t17), after three repair iterations, the nets that cross the evaluator's
centre line were:

==================  =====  ===================================================
band                nets   largest groups
==================  =====  ===================================================
north gap           561    the fetch sequencer's own request logic
over the evaluator  684    output records of slices 0 and 2 (about 250),
                           input records for the east write lanes (about
                           250), offers of slices 1 and 3, increments
south gap           120    output stage and control
==================  =====  ===================================================

The 684 lie on layers that the evaluator's abstract blocks, at the height
of the middle channel. Without repair there are 701, so three iterations
move few of them. At 0 iterations a horizontal cut through a vertical
channel met 529 (west) and 508 (east) nets on average and up to 683,
against about 430 tracks, and another 86 to 93 ran over the slices' blocked
layers within 6 um of the channel. Traced back through buffers, the largest
groups at a cut were:

* the read lanes, up to 186 nets of ``lane_box`` per cut: the slice puts
  its 192 read-data bits in a 9 um band near the outer end of its edge,
  and the evaluator spreads the lane over 60 um, in no common bit order, so
  the lane flops' outputs run up to 50 um along the channel;
* the write lanes, 55 to 75 nets of ``wr_box`` and 76 to 164 of lane-flop
  inputs: the slice's ``wr_box`` pins sit in the outer half of its edge, 25
  to 70 um from the result copy on the middle of the evaluator's side edge;
* the records of slices 0 and 2, up to 133 nets, from the middle of each
  slice's edge towards the middle channel, from where they cross over the
  evaluator.

The overflow is therefore set by where the partitions' pins are and by the
records that must cross the die, and not by cell density (27%
utilization) or by the router's settings.

The pictures ``pictures/rfu_top_congestion_t17.png`` and
``pictures/rfu_top_congestion_t18.png`` show each placement twice: above,
the top's cells by unit (write crossbar halves red and orange, sequencer
blue, output stage green, input stage purple, increments brown), and
below, every overflowed gcell after three repair iterations, red for
horizontal and blue for vertical overflow.

Change
------

The slice's and the evaluator's pin scripts are changed (commit dc6b1a1).
In every copy the slice's south end faces the middle channel, so that end
now carries the write lanes, the commits and the records, next to the
evaluator's result copy and the way to the output stage. The read data lie
between 24 and 78 um from that end in 16 groups of consecutive bits, valid,
tag, box and link in that order, and the evaluator lays each lane in the
same groups over the band that faces its slice, reversed for the southern
slices, which are mirrored. Offers, fetch requests and increments take the
slice's outer end. The ports are unchanged.

These pin scripts change partition views, so both partitions must be built
again before the top can use them. For these runs their pins were
re-placed on copies of the placed partition databases and the views
written from those, so the partitions' own placement and timing were not
redone and the partitions' figures are not known.

Results
-------

=================================  ===============  ===============
figure                             t17 (d1695e0)    t18 (dc6b1a1)
=================================  ===============  ===============
top placed (cells)                 27,816           27,715
WNS at placement (ps)              -145.7           -98.3
TNS at placement (ns)              -0.57            -2.02
overflow, 0 iterations             312,412          205,676
overflow, 3 iterations             346,226          223,276
nets across the evaluator, north   561              602
nets over the evaluator            684              613
nets across the evaluator, south   120              202
channel cut, mean, west / east     529 / 508        459 / 393
channel cut, worst, west / east    665 / 683        690 / 555
=================================  ===============  ===============

The committed state gives 346,226 overflows here against 372,494 in run
t16, on newer partition views.

Overflow by layer after three repair iterations::

    Layer   t17 (before)          t18 (after)
    M2      51.65%   82,927       49.59%   75,044
    M3      58.63%  157,490       44.98%   79,637
    M4      46.88%   43,886       43.64%   32,925
    M5      30.29%   32,559       25.66%   16,754
    M6      30.72%   24,275       27.61%   15,419
    M7      20.62%    5,089       20.59%    3,497
    Total   42.74%  346,226       37.59%  223,276

The nets across the evaluator are counted after three repair iterations,
the channel cuts without repair. The vertical overflow of M3 and M5 halves.
Between about 35 and 85 um from the middle channel the cuts fall from 293
to 652 nets to 329 to 465 in the west channel, and from 245 to 683 to 191
to 460 in the east, near or within the tracks. What is left is the
horizontal overflow over the evaluator (18,998 of the markers' horizontal
overflow against 21,654 before) and the middle 40 um of both vertical
channels, where the results, the write crossbar, the records and their way
to the gaps meet (584 to 690 nets in the west channel).

Timing moved with the pins. The first variant put the commits at the
slice's outer end, and the commits of slice 3 then reached the increment
flops 193.5 ps late (TNS -9.0 ns, 203,714 overflows at 0 iterations), so
the commits went back to the middle-channel end. In t18 the worst endpoints
are the control's sampled empty flags (``empty_seen``, -98.3 ps, also the
worst in t17 at -145.7 ps), the increment address flops (``inc_addr``,
-77.0 ps, fed by the commits), ``rotate_enable`` (-72.9 ps) and
``core_seen`` (-60.4 ps, -139.7 ps in t17). The control flags gather from
the whole die through one AND tree each.

Each run is ``make -f flow/rfu_top/stages.mk place`` at four threads, then
the probe at 0 and 3 iterations (about 1 and 4 minutes). The partition
views are ``make -f flow/rfu_top/abstract.mk LEVEL=rfu_slice
ABSTRACT_SOURCE=place views`` and the same for ``rfu_eval``, from the
placed databases of the main build (t18 with the evaluator's later
placement of the same netlist).

What was tried and not kept
---------------------------

A placement blockage east of the evaluator's centre in the north gap, held
through global placement, was meant to keep the sequencer's request logic
on one side. Against t18 without it, the nets across the north gap went
from 615 to 541, those over the evaluator from 620 to 652, and the
overflow at 0 iterations from 205,676 to 203,627, so it was dropped. A lower layer adjustment was not tried, since it would
hide the shortage rather than remove it.

What is open
------------

* Both partitions must be built with the new pin scripts, and their own
  timing and routing checked, before the figures above hold. The slice's
  write lanes now enter at the end of the edge nearest its link SRAM and
  farthest from the box SRAMs.
* About 500 nets must still cross from east to west: the output records of
  slices 0 and 2 and the input records for slices 1 and 3. The gaps hold
  about 1,200 tracks and the sequencer's own nets take about 450 of them in
  the north gap, so the records stay over the evaluator. Relief needs the
  sequencer's request logic split by side, or a feed-through band across
  the evaluator on M4 and M6 kept free of its own routing, which its
  abstract would then leave open.
* The middle of each vertical channel carries the result copy, both write
  lanes and the records. The M7 straps and their via stacks take about a
  sixth of its vertical tracks, where one pair per channel would feed the
  rows. With every supply shape above M2 taken out of both vertical
  channels in a copy of the t18 placement, the overflow at 0 iterations
  falls from 205,676 to 170,982 (M3 from 62,997 to 38,512), which bounds
  what a lighter grid there can give. That changes the top's grid and IR
  drop, which were not checked here.
* Clock tree, the flow's own global route with hold repair, detailed
  routing and IR drop were not run. The bench was not run, since no RTL
  changed.

Setup repair at placement (t19)
-------------------------------

The partitions' place stage buffers every port and repairs setup after
legal placement, and the top's stage did neither. The top's placement
therefore went to the report with the timing-driven placer's sizing alone,
and its worst paths were the ones that gather from the whole die
(``empty_seen`` at -98.3 ps, the increment address flops at -77.0 ps).

The top's place stage now buffers its chip ports, the scan ports
included, so that every switching port has a buffer, and runs
``repair_timing -setup`` after legal placement with the partitions' knobs
(setup margin 0, 5% of the violating endpoints for TNS, at most 800 moves),
which the top's configuration now sets too. It inserted 281 input and 312
output buffers, and repair started at -101.7 ps::

    Iter | Removed | Resized | ... |    WNS   |  StTNS  |  EnTNS  | Viol | Worst
       0*|       0 |       0 | ... | -101.718 | -6653.4 | -2285.4 |   60 | u_control.empty_seen
    final|       4 |     102 | ... |  -41.888 | -6400.0 |  -130.9 |    4 | scan_out[5]

=================================  ===============  ===============
figure                             t18              t19
=================================  ===============  ===============
top placed (cells)                 27,715           27,682
WNS at placement (ps)              -98.3            -41.7
TNS at placement (ns)              -2.02            -0.15
hold at placement (ps)             -10.0            +1.3
WNS, probe at 0 iterations (ps)    -103.2           -46.4
overflow, 0 iterations             205,676          205,303
overflow, 3 iterations             223,276          222,623
=================================  ===============  ===============

The worst paths at placement are now the slices' scan outputs to the
``scan_out`` ports, where the new port buffer sits at the south edge
(-41.7 ps for slice 2, -40.0 ps for slice 3, -25.0 and -22.7 ps for the
northern slices), and a clock gate fed from the read lane's link flops
(-18.9 ps at the report's clock-gate latency). The control flags and the
increment addresses now pass. The probe at 0 iterations finds
``out_valid`` worst (-46.4 ps). Routing is as before, since the overflow
is set by the buses and not by the cells.

The run is ``make -f flow/rfu_top/stages.mk NUM_CORES=4 place`` on the
floorplan and grid of t18 (477 s, peak 1.2 GB), then the probe at 0 and 3
iterations. Clock tree and the later stages were not run.

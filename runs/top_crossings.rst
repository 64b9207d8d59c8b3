Top level: crossings through the evaluator
==========================================

These runs follow *Top level: where the global route overflows*. They use
the same routing probe (``global_route -allow_congestion`` on the top's
``place.odb`` with the setup's 0.25 adjustment, ideal clock, 0 or 3 repair
iterations, three threads) and the same counts of nets across the
evaluator's centre line and across each vertical channel. The partitions
are placed views only: the slice of commit 1842385 and an evaluator placed
for each variant, with typical-only SRAM models, so every figure here is an
estimate.

Cause
-----

After t19 about 600 nets crossed the evaluator's centre line over the
evaluator itself, where the abstract blocks M2 to M6 and the top has no
horizontal layer. Most were the input record fields on their way to the
east write half and the west slices' records on their way to the east
port, both at mid height. The gaps above and below the evaluator, about
1,200 tracks together, already carried 760 nets.

Routing band (t20, not kept)
----------------------------

The first attempt kept a 32.4 um band of the evaluator's M4 and M6 free of
its own routing and open in its abstract. That change is not in the
repository. The overflow at 0 iterations fell from 205,303 to
180,496, and the band carried about half of what it was sized for, mostly
on M6. In the abstract, the band's M4 still holds one pad rectangle of the
rail vias at every row (0.024 um tall, every 0.27 um), so each 0.57 um
gcell row of the band contains two of them, and the router saw a capacity
of 0 to 3 there. That the router closes a whole gcell for such a pad is our
reading of the markers and was not confirmed from its source. Freeing the
band would mean feeding its rows without vias on M4, which the band's cells
need, so the band was dropped.

Crossings through the evaluator (t21)
-------------------------------------

The evaluator now carries both buses on wires of its own, with no flop:
``through_input_in`` to ``through_input_out`` (231 bits) and
``through_record_in`` to ``through_record_out`` (247 bits), on the middle
27 um of its west edge and at the same heights on its east edge. The
output stage merges the records of slices 0 and 2 in the west channel, as
before, and sends the merged record through. Constant bits stay behind and
are rebuilt in the top. The fetch sequencer keeps its waiting reads by
side, and each side sees only its own stores.

The evaluator was synthesized and placed with the change in the branch's
own build folder (``make -f flow/level.mk LEVEL=rfu_eval NUM_CORES=3
place``), its views written from that placement, and the top placed on them
(``make -f flow/rfu_top/stages.mk NUM_CORES=3 place``). The first variant
carried 249 and 248 bits and the earlier sequencer table, t21b the final
one.

===================================  ============  ============  ============
figure                               t19           t21a          t21b
===================================  ============  ============  ============
evaluator, synthesized (cells)       54,877        not counted   55,318
evaluator placed: WNS (ps)           -29.2         -58.3         -24.7
evaluator placed: utilization        52.2% (old    49.8%         49.1%
                                     outline)
top placed (cells)                   27,682        28,845        29,144
top WNS at placement (ps)            -41.7         -52.6         -54.3
overflow, 0 iterations               205,303       171,833       168,443
overflow, 3 iterations               222,623       176,205       173,202
nets across, north gap               about 640     582           585
nets across, over the evaluator      about 600     173           180
nets across, south gap               about 200     161           129
===================================  ============  ============  ============

Overflow by layer at 0 iterations::

    Layer   t21b
    M2      36.65%   28,677
    M3      41.96%   72,420
    M4      39.02%   22,242
    M5      27.24%   27,184
    M6      28.22%    8,287
    M7      22.30%    9,633
    Total   34.12%  168,443

The horizontal layers fell from about 123,000 to 59,000 overflows, and the
vertical ones now hold two thirds. Cuts across the vertical channels at
mid height (0 iterations) meet 738 and 775 nets in the west channel and 650
and 644 in the east, at 100 and 110 um above the die's south edge, against
about 430 tracks. The largest groups there are the write crossbar half's
own nets (231 to 252), the records of the two slices of that side on their
way to the merge (95 to 143 each) and the crossings themselves (93 to 97).
The north gap still holds 585 nets, 388 of them the sequencer's. Repair
iterations do not help: they move demand onto M2 and M3.

The picture ``pictures/rfu_top_congestion_t21.png`` shows t21b as the
earlier ones do: above, the top's cells by unit (write crossbar halves red
and orange, sequencer blue, input stage purple, output stage green), below,
every overflowed gcell after three repair iterations, red for horizontal
and blue for vertical. The overflow now lies over the evaluator and over
the slices' edges beside the vertical channels, where the router has put
what the channels cannot hold, and no longer in a band across the middle.

The sequencer's new assertion (no read is stored into an entry that is
still pending) was seen to fire on a copy whose entries are never cleared
once sent: the ``conflicts`` run stops at 344 ns with "read stored into
entry 1 while it is still pending".

The sign-off command's mutant campaign on the change catches 25 of 30 and
18 of 20 in control, the same draw and survivors as before, and the bench
passes with the same worst treelet (2,454 cycles). The RTL's latency is
unchanged, since no flop was added.

Lighter grid in the vertical channels (probe only)
--------------------------------------------------

On a copy of the t21a placement, the rail-to-M7 via stacks of every second
M7 strap pair inside the vertical channels were deleted (7,700 of 15,400
via boxes there). The overflow at 0 iterations went from 171,833 to
161,740, M3 from 71,959 to 67,982. This is not in the grid script, since
the top's IR drop was not measured with it.

What is open
------------

* The middle of each vertical channel. The write lanes, the records of the
  two slices and the crossings meet within about 40 um of mid height.
  Moving the slices' write-lane and record pins so that these buses do not
  share the same stretch of channel is the next change, and it needs the
  slice to be rebuilt. The result copy on the middle of each side edge
  feeds both slices of that side, so half of it always runs past the middle;
  a copy for each slice, facing that slice's write-lane pins, would remove
  that run at the cost of about 600 more evaluator pins a side (the flops
  stay shared). Neither was probed.
* The fetch sequencer still places in the north gap, where it is nearly
  equidistant from all four lanes.
* The evaluator's timing view gives each crossing one delay, computed
  without input slew, which reads about 15 to 30 ps optimistic. Flat timing
  has to cover these paths.
* Not run: the evaluator's clock tree, routing and sign-off with the
  crossings, and any stage of the top past placement.

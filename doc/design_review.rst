Design review
=============

The plan was reviewed before design work by readers who had no part in it
and who worked concrete cases through it. A second reading of the plan added
cases 12 to 16. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Cases 17 to 19 came
from the routing runs and change the floorplan of the plan, so each change
was read in the same way. Case 20 came from the top's first detailed route,
and its change is in the flow of every level. Case 21 came from the ninth
pass's route and moves the write crossbar and the slices' narrow ports to
the die's north and south edges. Case 22 came from the tenth pass's global
route and opens a band for the top through the evaluator. Case 23 came
from the eleventh pass's global route and gives the top M6 corridors over
the partitions beside the vertical channels. Case 24 came from a reading
of the slice's emitter and input rules of the eighteenth pass. Runs are the
testbench's ``+test=`` entries in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Rotation 0 at the root moves L = 1 and RL = 5. A set-parent update is a
       link read-modify-write, so a record formed at the write has no box, and
       it is the last record for index 1.
     - high
     - Records are not formed at the write. A dirty bit per node and an
       emitter per slice read the current box and link words.
     - ``rotations``: every index's last record equals the reference's.
   * - 2
     - Leaves land at one per cycle while upper nodes finish every 2 cycles,
       so records arrive faster than the port drains them, and ``out_ready``
       low makes it worse. Fixed-delay writes cannot wait.
     - high
     - Dirty bits and emitters decouple writes from the output port.
       ``out_ready`` stalls only the emitters. A node written twice before it
       is read goes out once.
     - ``backpressure``: long and random ``out_ready`` low; final tree equals
       the reference's.
   * - 3
     - With only node 1 ready, a registered offer still shows node 1 two
       cycles after the top took it, so node 1 issues twice and its parent's
       count passes 2.
     - high
     - Offer and take handshake. The slice sets issued on the take, and the
       top ignores that slice for the next cycle.
     - ``chain``: one ready node at a time; the OVER flag must stay clear.
   * - 4
     - The latency table left out the read-crossbar register and put the
       set-parent updates before N's link write, which gave 22 to 24 cycles.
     - high
     - One table row per register stage (*Partitions and their ports*,
       section Latency without bank conflicts). Set-parent updates are off
       the landing path, and N's area is held in its slice.
     - ``latency``: the port-level bounds of *Interface specification*,
       section Timing.
   * - 5
     - A rotating node needs 3 to 4 results on one write lane and more link
       cycles than an issue pair has. With all internal records first, the
       first node is ready near cycle 770.
     - high
     - Each slice has its own write lane. union(L, R) goes out early. L's new
       parent is a plain write. The budget is counted in port cycles, and the
       workload includes the slowest orders found.
     - ``workload``: three input orders with random boxes, and four with
       boxes that make every node with grandchildren rotate, the fourth
       taking the leaf pairs by bit-reversed parent, ``FIGURE
       treelet_cycles`` at most 2,500; ``conflicts``.
   * - 6
     - Rotation 0 at N = 0 writes L = 1 and RL = 5 in slice 1 in the same
       cycle, so one write is lost, and N's slice cannot see the commits in
       slice 1.
     - high
     - One in-order link queue per slice. Commit tokens go to the top, which
       sends N's increment only after N's link word and Y' have committed.
     - ``conflicts``: Y', X and G in one slice.
   * - 7
     - A missing record never finishes, and ``tl_start`` is refused while
       busy. A stray leaf's increment after the clear starts the next
       treelet's node at count 1.
     - medium
     - ``in_ready`` is low outside a treelet. Idle means every queue, network
       and dirty bit is empty. DUP and OVER are dropped and flagged. ABORT
       drains and clears the unit.
     - ``errors``: missing record and abort, stray leaf, duplicate,
       ``tl_start`` while busy, a record before ``tl_start``.
   * - 8
     - Back-to-back single-leaf treelets end every 12 to 15 cycles, faster
       than the status handshake, so a captured word tears.
     - medium
     - A hold register loaded at each end with a sequence number, stable
       until the ring side takes it.
     - ``ring``: back-to-back short treelets with STATUS reads.
   * - 9
     - With a zero area, subtracting 4 from the exponent borrows into the
       sign, so a zero saving qualifies under hysteresis; small exponents
       wrap.
     - low
     - The hysteresis threshold is old area / 16 exactly, zero and
       subnormals included, and a NaN area never qualifies.
     - Hysteresis vectors from the model against the change's RTL (late
       change 1).
   * - 10
     - A 27 um wide evaluator at 52% cannot hold its 4,200 flops.
     - medium
     - The evaluator is sized from its first synthesis.
     - First synthesis counts in the runs table; the floorplan check on the
       placed evaluator.
   * - 11
     - The 256x128 SRAM is taller than a 63 um slice, and three SRAMs turned
       R90 need more than the 135 um edge.
     - medium
     - The box pair sits in one R90 row along the outer long edge, and the
       link SRAM in the outer corner, pins facing the logic.
     - The floorplan check (macro orientation and pin side); global route
       with no overflow at the SRAM pins.
   * - 12
     - A rotated node's increment waited for a token that crossed the top
       twice, which took the parent's count to cycle 23.
     - high
     - The top collects both tokens and sends N's increment to the parent's
       slice itself, with the parent index from the offer.
     - ``latency``: a rotated node with N and Y in different slices.
   * - 13
     - Issue reserved only read ports, so a later node's operands could
       overwrite an earlier node's operand slots, and results could overrun a
       write lane.
     - high
     - Four operand sets named in the read tag, issue only with a free set,
       and a result queue in the top whose room gates the evaluator's launch.
     - ``conflicts`` and ``workload``.
   * - 14
     - Records of the next treelet offered before its ``tl_start`` were taken
       into the current one.
     - medium
     - The interface states that a treelet's records may be offered only
       after its ``tl_start`` is accepted.
     - ``boundary``.
   * - 15
     - A single-leaf treelet ending during a status crossing left the ring
       showing the earlier treelet for good.
     - medium
     - A newest-status register is written at every end, and the hold
       register is reloaded and crossed again when a crossing ends and newer
       status waits.
     - ``ring``: the last of several short treelets is read; ring station
       unit test.
   * - 16
     - Loading an internal node and the NBOX write marked the node dirty, so
       records with an earlier treelet's box went out.
     - medium
     - Only link writes of leaves and of evaluations mark a node dirty.
     - Every run: each record must be a state the node had in this treelet.
   * - 17
     - Turned R90, the fakeram pins lie on M4 along a horizontal edge, and
       detailed routing of the slice found no access point on any macro
       (DRT-0073), with or without via-in-pin.
     - high
     - The three SRAMs of a slice stand upright, mirrored so that their pins
       face the logic: the box-high SRAM along the west edge, box-low and
       link in a second column behind a 12 um channel. The slice is
       86.40 um tall so that the 84 um SRAM fits. This replaces the R90 row
       of case 11.
     - The floorplan check (orientation and pin side); the slice's detailed
       route.
   * - 18
     - The top's first global route (old top RTL, placed partition views)
       ended with 605,859 overflows, M2 at 88% and M3 at 80% of capacity.
       About 1,900 nets cross the die east to west past the evaluator, where
       only the north and south channels, 24 um together, carry horizontal
       tracks: some 1,500 on M2, M4 and M6 before the top's own cells take
       their share. Most are the evaluator's results and early union, which
       leave on its north and south edges for both halves of the write
       crossbar, and the records that cross to the far side.
     - high
     - The evaluator drives its results and early union twice, a west
       and an east copy from the same flops, on the middle of its side
       edges, and shows its choice a cycle ahead. The write crossbar is
       split into a west and an east half, each with its own result queue
       in its own vertical channel. The nets across the evaluator went
       from 1,196 to 720 and the overflow from 494,908 to 372,494, both
       at three repair iterations. The rest comes from the input and
       output records and from full vertical channels, so the case stays
       open.
     - ``latency`` and ``workload``; *Top level: results across their own
       vertical channel* (runs); the top's global route with no overflow.
   * - 19
     - With the results crossing in their own vertical channels (case 18),
       the top's probe on placed views still met 205,303 overflows at 0
       repair iterations. About 600 nets crossed the evaluator's centre line
       over the evaluator, where the top has no horizontal layer: the
       input records for the east write half and the merged output record
       of slices 0 and 2, both at mid height. The gaps above and below the
       evaluator hold about 1,200 tracks and already carried 760 nets.
     - high
     - The evaluator carries both buses on wires of its own, with no flop,
       from the middle 27 um of its west edge to the same heights on its
       east edge (231 and 247 bits, constant bits rebuilt in the top). Its
       constraints give them 500 ps in and 700 ps out, and the top times
       the whole path through the block's view. A reading of the change
       found the sign-off port budgets and the floorplan check's pin sides
       missing for the new ports, the documents' flop-to-flop rule
       unqualified, 19 constant wires, and a split of the sequencer's table
       that still crossed between sides; all are fixed. It also found that
       the view's through arcs ignore input slew (about 15 to 30 ps), which
       flat timing must cover. The nets over the evaluator fell to 173 and
       the overflow to 171,833; the vertical channels at mid height (about
       700 nets against 430 tracks) and the sequencer in the north gap keep
       the case open.
     - ``workload`` and ``latency`` (no cycle added); *Top level: crossings
       through the evaluator* (runs); the top's global route with no
       overflow. *Ninth pass* (runs): routed for one pass on this load, the
       top kept 3.1 million markers, with 62 mm of M6 and 138 mm of M7 laid
       over the partitions, since M7 over a slice cannot be reached from a
       vertical channel.
   * - 20
     - The slice's M4 and M6 tracks start a quarter pitch in from its
       origin (12 and 16 nm), as the kit's track script sets them. A copy
       placed MX or R180 puts each pin at the block's top edge less its
       offset. Upright and flipped copies can have both layers' pins on
       the top's tracks only if the two offsets differ by 0 or 8 nm modulo
       16 nm, and the kit's differ by 4 nm. The top's floorplan puts the
       flipped slices' M4 pins on track and leaves their 583 M6 lane pins
       8 nm off, which was taken to be within the pin's 32 nm. The top's
       detailed route stopped on them (``DRT-0255``, no path to a pin) all
       along slice 3's edge.
     - high
     - The M4 and M6 tracks of the slice, the evaluator and the top start
       half a pitch from each origin (24 and 32 nm), set by one track
       script that every level's floorplan runs, and both partitions are
       built and signed off again on them. Every slice pin on M4 alone
       would have kept the evaluator, but the band by the middle channel
       holds about 20 pins a micron against 20.8 M4 tracks.
     - *Seventh pass* (runs): the top's detailed route, and ``make
       targets-rfu_top``, which fails on any partition signal pin off the
       top's tracks (583 in each flipped slice at 82a09bf) and passed on a
       floorplan probe with the new offsets in all three levels. *Eighth
       pass* (runs): with the new tracks in the flow, the same check passes
       on the placed top (0 pins off in every copy, 56131d6), and the top's
       detailed route found access to every pin (no ``DRT-0419``).
   * - 21
     - After case 19, a horizontal cut through the west vertical channel at
       mid height met about 1,050 nets against about 580 tracks: the west
       write half with its five-entry result queue (about 2,600 flops in a
       12 um channel), the write lanes and records of slices 0 and 2, and
       the input records for the evaluator's crossing all met where the
       middle channel joins it. Routed for one pass, the top kept 3.1
       million markers. A probe with a queue of two entries moved the
       overflow by 11% only, so the traffic, not the queue's area, fills
       the channel.
     - high
     - Each slice's write lane and its narrow ports (offers, fetch
       requests, increments, commits, controls) leave on its outer long
       edge within 90 um of the evaluator, its records on its
       middle-channel edge, and only the read data on the evaluator-facing
       edge. The write crossbar is split into a north half (slices 0 and 1)
       and a south half (slices 2 and 3), each in a 20 um strip along the
       die's edge, fed by an evaluator copy of the results on that edge.
       The input records reach both halves from the input stage, and the
       evaluator's input crossing is removed. The fetch sequencer keeps its
       waiting reads by the same north and south sides. The strips lie
       between partitions and the die's edge, so the 12 um limit does not
       bind them; the die grows from 465.3 x 208.2 to 465.7 x 224.1 um
       (2.08:1). The cut at mid height fell to about 670 nets, and the
       overflow of the top's global-route probe from 196,647 to 177,387
       at 0 repair iterations (160,679 at three), and the flow's global
       route after the clock tree from 348,177 to 194,253, which keeps the
       case open: the sequencer,
       issue and increment logic still fill the vertical channels.
       Holding those channels for the read-lane flops during placement
       raised the overflow to 272,261 and setup to -281 ps, and was not
       kept.
     - ``workload`` and ``latency``; the floorplan check's
       pin sides; *Tenth pass* (runs); the top's global route with no
       overflow.
   * - 22
     - After case 21 the top's global route still kept 194,253 overflows,
       with M7 over the partitions about 15% used. The global router takes
       an obstruction on one layer as blocking the layer above it too, so
       the partitions' M6 obstructions took M7 away over every partition:
       with the abstracts' obstructions stopping at M5, a probe gave M7
       2,210,880 track segments against 561,744, and the overflow at 0
       repair passes fell from 177,387 to 20,388. With M7 given back and
       M6 held over the partitions, 63,993 remained after three passes,
       57,678 of them on M6: about 230 nets that cross the evaluator
       between the two vertical channels, where the top has no horizontal
       track.
     - high
     - The top's global route runs on routing views of the partitions
       without obstructions, with each obstruction as a full region
       adjustment on its own layer, and gives the abstracts back before
       timing. The evaluator keeps a band at mid height, 40.32 um high,
       free of its own signal wires on M6, and its abstract leaves the
       band out of the M6 obstruction, and its record pins move to M4.
       A reading of the change found the routing views named like the
       partitions, which hid the partitions' obstructions from the
       detailed router, the record pins on M6 inside the band, and an
       abstract check that looked only for the obstruction; all are
       fixed. On the same placement the probe fell to 21,840 overflows
       after three passes and 7,361 after fifteen, and the flow's global
       route after the clock tree to 7,534, on which four passes of the
       detailed route leave 24,097 markers. The band costs the evaluator
       about 34 ps of setup at global route, so the case stays open.
     - *Eleventh pass* (runs); the top's global route with no overflow;
       the evaluator's detailed route with the band.
   * - 23
     - After case 22 the top's global route kept 7,534 overflows, 6,699 of
       them on M6. Binned by 10 um they lay within 30 um of the vertical
       channels over slices 0 and 2 along their whole height, and over the
       evaluator next to both channels. A wire in an 11.2 um channel can
       reach M7 over a partition only through a jog on M6, and over a
       partition M6 was the partition's own.
     - high
     - Each slice keeps a 32 um corridor on M6 along its evaluator-facing
       edge, and the evaluator a 24 um corridor along each side edge,
       besides its band. Both partitions put their side-edge pins on M4.
       Probes put the overflow at 1,064 with corridors of 28 um, and the
       flow's global route after the clock tree gave 972. A reading of the
       change found the top's floorplan aligning the partitions to their
       ground pin once no signal pin was left on M6 (fixed: supply pins are
       skipped), an abstract check that did not look at the routed wires
       (fixed: a routed M6 signal wire in a corridor now fails it, shown on
       a copy of the slice with one such wire), and probe figures in
       comments that the records did not give (fixed). The overflow left
       lies at the corridors' inner edges, and the first pass of the top's
       detailed route still leaves 155,093 markers, so the case stays open.
     - *Twelfth pass* (runs); the top's global route with no overflow; the
       slice's sign-off run with its corridor (2fdf14d, SIGNOFF PASS).
   * - 24
     - With the leaf pairs by bit-reversed parent, a run of leaves fills one
       slice's box SRAMs in every cycle, so the slice can neither emit its
       leaves nor serve the reads of nodes issued with a child there, and
       those nodes hold every operand set. The rules that mend it were read
       case by case. A read that waits behind the run holds input records
       back for as long as it waits, since the records already sent still
       write their boxes first, where the documents said one cycle. The
       rule also holds a record back when the read waits behind an NBOX or
       FULL write, which gains nothing.
     - low
     - The documents state the hold as it is. The second effect is left, and
       the run record lists it.
     - ``workload`` with its fourth order, ``FIGURE treelet_cycles`` at
       most 2,500; *Eighteenth pass* (runs).

Joaquinite-RFU specification
============================

The refit and rotation unit (RFU) refits one BVH treelet of up to 1,024 nodes
at a time for a GPU ray-tracing core. Node records arrive from the primitive
stage on the west edge. As soon as both children of an internal node have
landed, the node is issued to the evaluator, which rebuilds its box, tries
four grandchild swaps and keeps the one that lowers the surface area most.
Every record that changes goes out to the BVH write port on the east edge.
The GPU has one unit per graphics processing cluster, twelve per chip.

The unit is built in ASAP7 for a 1.0 GHz main clock. It has about 118,000
placed cells and 12 SRAMs, in three levels:

============  =========  ==============================================================
level         instances  contents
============  =========  ==============================================================
rfu_slice     4          three SRAMs, node state and ready picker, write pipeline and
                         link queue, area for its own writes, read port, record emitter
rfu_eval      1          operand sets, candidate unions, area units, select, results
rfu_top       1          input stage, issue arbiter and contexts, fetch sequencer, read
                         and write crossbars, increment network, output stage, register
                         ring station, reset synchronizers, treelet control
============  =========  ==============================================================

This document is the plan that the RTL, the testbench and the flow follow.
The ports and registers are in *Interface specification*, the arithmetic in
*Box and area arithmetic*, and the partition ports and the cycle-by-cycle
latency in *Partitions and their ports*.

Node records
------------

A record has 248 bits and is the same on the input port, on the output port
and inside the unit.

==========  ====  ===========================================================
field       bits  meaning
==========  ====  ===========================================================
index       10    node number inside the treelet; 0 is the root
box         192   FP32 min x, min y, min z, max x, max y, max z
parent      10    parent index; ignored for the root
child0      10    first child index; 0 means no child
child1      10    second child index
area        16    surface area, bfloat16
==========  ====  ===========================================================

A child index of 0 means no child, because the root is never a child. A
record with both child links 0 is a leaf. Any other record is an internal
node, and must have two children: a node with one child link 0 never becomes
ready, and its treelet has to be aborted.

Storage
-------

Nodes are interleaved over the four slices by index bits [1:0], so slice s
holds node i at SRAM address i[9:2]. Each slice has three single-port SRAMs:

=========  ===================  =====================================================
memory     macro                word
=========  ===================  =====================================================
box high   fakeram_256x128      min x, min y, min z, max x
box low    fakeram_256x64       max y, max z
links      fakeram_256x64       parent, child0, child1, area, 18 spare bits written 0
=========  ===================  =====================================================

The macros have no write mask, so changing one field of a link word is a
read-modify-write inside the slice. They come with a typical-corner Liberty
view only, so every timing figure through them is an estimate and is marked
as such. Each node also has flops in its slice: loaded, internal, written, a
2-bit count of landed children, issued and dirty.

Operation
---------

1. ``tl_start`` is accepted only when the unit is idle, with no node state,
   write, increment, dirty bit or record left anywhere. It clears all node
   state and samples the ring's CONFIG register. ``in_ready`` stays low outside
   a treelet and until the clear has reached every slice.
2. An input record goes to its slice on that slice's write lane. For a leaf,
   the slice computes the area, writes the box and link words, marks the node
   dirty, and reports the landing so that the top sends an increment to the
   parent's slice. For an internal node it writes the link word only.
3. A node is ready when it is loaded, internal, written, and has two landed
   children. Each slice offers its highest ready address with the link word
   already read, and the top takes one offer every second cycle at most.
4. The fetch sequencer reads the box and link words of both children L and R.
   Once both link words are back, it reads the boxes of the children of the
   child with the larger area, since a rotation can only rebuild that child.
   Reads return on the slice's read lane with a tag that names the operand set
   and slot.
5. As soon as L and R are in, the evaluator forms union(L, R), which is N's
   box whatever the rotation, and sends it to N's slice (NBOX). The slice
   writes the box and computes N's area into its hold table.
6. The evaluator scores the four rotations and selects one or none (*Box and
   area arithmetic*, section Rotation choice).
7. N's link word is written once, with its final children and the held area
   (NLINK). With a rotation, Y' is written in full (FULL), X gets a plain link
   write with its new parent (LINK), and G gets a set-parent update
   (SETPARENT). NLINK and FULL return commit tokens. When they are back, the
   top sends N's landing increment to the parent's slice.
8. Every link write of a leaf or of an evaluation marks its node dirty. Each
   slice's emitter reads the current box and link words of a dirty node in a
   free cycle, clears the bit, and offers the record to the output stage,
   which takes the slices round robin. ``out_ready`` low stalls only the
   emitters.
9. ``tl_done`` pulses once the root has landed and nothing is left in flight.

Ordering rules
--------------

Counter update, ready, issue and the link read-modify-write form a loop.
These rules keep it correct without any bypass:

* Each slice applies the writes and set-parent updates that reach its link
  SRAM in arrival order, through one queue. The top sends each result's ops
  in a fixed order, and the results in the order they arrive.
* N's landing increment waits for the commits of N's link word and of Y'. A
  parent can therefore issue right after its last child lands and still read
  that child's new data.
* LINK and SETPARENT are not waited for. The parent field is read only by the
  emitter, which reads again once the update marks the node dirty, and a
  later write to the same node arrives later at the same queue.
* Two evaluations in flight never touch the same node. Every node that N's
  evaluation reads or writes is in N's subtree, and no ancestor of N can issue
  until N has landed. L has been N's child since the treelet was loaded,
  because only N's own evaluation changes N's children, so the evaluator's
  copy of L's link word is current.
* Loading an internal node and the NBOX write do not mark it dirty, so no
  record goes out with a box from an earlier treelet or before its
  evaluation.
* Input records of a treelet may be offered only after its ``tl_start`` has
  been accepted.

Errors
------

* An input record for a node that is already loaded is dropped and flagged
  (DUP).
* A landing increment that would take a count past 2 is dropped and flagged
  (OVER).
* ``tl_start`` while busy is ignored and flagged (START).
* A treelet that never completes is ended by the ABORT bit in the CONTROL
  register, which drains the unit, clears all node state and leaves it idle
  without ``tl_done``.

Throughput
----------

The evaluator accepts one node every second cycle with one or two area
units, because it scores only the two rotations on the side that can
qualify. The issue arbiter also needs a free operand set, and a node holds
its set from issue until it launches into the scoring pipeline: 7 cycles
without conflicts for a node whose children are leaves, 9 for a node with
grandchildren, whose reads wait for both child link words. The four sets
therefore issue nodes with grandchildren at most one every three cycles or
so, and port conflicts lengthen the hold.

The SRAM ports set the pace of a run of rotating nodes. A rotating node takes
10 box cycles (the reads of L and R, two grandchild reads, NBOX, FULL and four
emitter reads, since N, Y', X and G all go out) and 8 link cycles (its offer,
the reads of L and R, NLINK, FULL, LINK, and the read and the write of
SETPARENT), spread over the slices. An emitter read takes a link cycle too,
unless it reads the node whose link word its slice wrote last, because the
emitter keeps a copy of that word. A leaf's first record usually takes no
emitter read at all, since it is sent from the area pipe. Y', X and G have
usually gone out before, so every rotation adds three records at the output
port. Over a whole balanced treelet of 1,023 nodes whose slices each hold
about 128 internal nodes and 128 leaves, this gives, per slice, at most:

===========================================  =========  =========
use                                          link SRAM  box SRAMs
===========================================  =========  =========
input records (256 nodes)                    256        128
offers (128 internal nodes)                  128        0
L and R reads of 128 evaluations             256        256
grandchild reads (64 nodes above depth 8)    0          128
NBOX and NLINK                               128        128
emitter, each node once                      256        256
each rotation, shared over the slices        1.75       1
===========================================  =========  =========

That is at most 1,024 link cycles and 896 box cycles per slice without
rotations, and 1,470 link and 1,151 box cycles if all 255 nodes with
grandchildren rotate. The input port needs 1,023 cycles. The output port needs
one cycle a record, 1,023 without rotations and up to 1,788 with every
rotation, less the records of nodes written twice before their read. The order
in which records arrive decides how much of this overlaps. With all internal
records first, then all child0 leaves and then all child1 leaves, no record
can leave in the first 511 cycles and no node is ready before cycle 770, so
every evaluation and nearly every record falls into the last two thirds of the
treelet. The workload's slowest order is the same with the leaf pairs taken by
bit-reversed parent. In a heap-numbered treelet that sends the leaves of 128
parents in a row to one slice, whose box SRAMs the leaf writes then take in
every cycle, and no node with grandchildren is ready before the last 128
leaves arrive. Two rules keep such a slice going. Its emitter takes a leaf's
record whole from the area pipe, so the leaf needs no SRAM read to go out, and
while a fetch read waits for the box SRAMs the slice holds input records back,
so a node issued with a child there does not hold its operand set until the
run of leaves ends.

Clocks, resets and modes
------------------------

==========  ============================  ======  =============================
clock       period                        source  notes
==========  ============================  ======  =============================
clk         1.0 ns (func), 10 ns (shift)  north   main clock
ring_clk    10 ns                         south   asynchronous to clk
==========  ============================  ======  =============================

``rst_n`` and ``ring_rst_n`` are asynchronous active-low resets, one per
domain. Each is synchronized in the top (asynchronous assert, synchronous
release) and reaches the partitions as a registered synchronous reset, since
ASAP7's scan flops have no asynchronous reset. CONTROL writes and the
status cross the ring station by a request and acknowledge handshake with
two-flop synchronizers, and each side's reset also clears its half of every
handshake through a synchronized copy. The CONFIG bit is a ring-side flop
that clk reads through a two-flop synchronizer without reset, so the main
domain follows it through a reset of either domain alone. *Interface specification*, section Clocks and resets, gives what each
reset does alone and its minimum length.

There are two modes, ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1, both clocks run at 100 MHz, and each domain shifts its own
chains. Clock gates are ASAP7 ICG cells inserted by synthesis on register
enables, and their test enable is driven by ``scan_en``. There are 16 chains:
2 in each slice, 4 in the evaluator, 3 on ``clk`` in the top and 1 on
``ring_clk``.

In the top, ``clk`` is distributed by region, because the top's registers
sit in narrow channels between partitions that the top can cross only on
M7, north to south. The regions are the north and south strips, each split
into a west and an east half, the two vertical channels and the two middle
channels. Each region has a tree of its own from a root buffer at its
centroid, fed by a buffered trunk that runs along the channels from the
root buffer at the north edge. A clock gate whose registers lie in several
regions is copied into each of them. The partitions' clock pins hang on
trunks of their own in the vertical channels. Delay buffers ahead of each
region root and each partition tap bring every region's mean register
arrival and every partition's pin arrival plus its insertion delay to the
same time at SS.

Floorplan
---------

::

   north: clk, rst_n, tl_*   ========= north strip, 20 um: north write half =========
   +-----------------------+ | +------+ | +-----------------------+
   | S0 SRAMs at west edge | | |      | | | SRAMs at east edge S1 |
   |                       | | | EVAL | | |                       |
   +-----------------------+ | |      | | +-----------------------+
   in_* ==== middle channel  | |      | |  middle channel ==== out_*
   +-----------------------+ | |      | | +-----------------------+
   |                       | | |      | | |                       |
   | S2 SRAMs at west edge | | |      | | | SRAMs at east edge S3 |
   +-----------------------+ | +------+ | +-----------------------+
   south: ring_*, scan_*, ring_clk  ==== south strip, 20 um: south write half ====

The evaluator is a tall block in the center column, between two vertical
channels of 12 um. The four slices are one block placed R0, MY, MX and
R180, so each edge of a slice faces the same way relative to the evaluator
in every copy. Partitions use M2 to M6 and the top adds only M7, which runs
north to south. The partitions leave some of their M6 to the top, with
only supply straps on it. The evaluator keeps a band across its width at
mid height, 40.32 um high, where the top's wires cross between the
vertical channels, and a corridor of 24 um along each side edge. Each
slice keeps a corridor of 32 um along its evaluator-facing edge. Elsewhere
over the partitions the top has no horizontal track, so its horizontal
wires lie in the middle channel, in the strips along the north and south
edges, in the band and in the corridors. The corridors let a wire in a
vertical channel jog to M7 over the neighbouring partition, which is free
everywhere, and back. The top's own
cells sit in the channels and strips.

Each crossbar's traffic takes the shortest way out of its slice. The read
data leave on the slice's evaluator-facing edge and cross the vertical
channel straight into the evaluator's lane pins, with the read-lane flops
in the channel. The write crossbar has a north and a south half, each in
the strip along that die edge. The north half drives the write lanes of
S0 and S1 and the south half those of S2 and S3, from its own copy of the
evaluator's results and early union on that edge of the evaluator. Each
slice's write lane and its narrow ports (offers, fetch requests,
increments, commits and controls) are on its outer long edge, within 90 um
of the evaluator, facing the strip, where the top's issue, sequencer and
increment logic can sit. Input records reach both halves from the input stage over the
slices on M7. The records that a slice emits leave on its middle-channel
edge within 60 um of the evaluator. Those of S0 and S2 are merged at the
west end of the evaluator and cross it on wires of their own (247 bits),
which enter on the middle 27 um of its west edge and leave at the same
heights on its east edge, with no flop in between, so they add no cycle.
The vertical channels then carry the read lanes and the clock trunks, and
the slices' clock and scan pins stay on their evaluator-facing edges.

The north and south strips lie between the partitions and the die's edge,
not between two partitions, so the 12 um limit on channels does not bind
them. They are 20 um high, because each holds a write half with its result
queue (about 2,600 flops) beside the evaluator's result pins.

Every partition's scan pins are on its evaluator-facing edge next to the
middle channel. The slices' scan ports therefore sit at the foot of their
vertical channel on the south edge, and those of the evaluator and of the
top's own chains under the evaluator. The test controls take the west end
of the south edge and the ring the east end.

In each slice the three SRAMs stand upright along the outer short edge,
mirrored so that their pins face the logic. The 84 um box-high SRAM fills
that edge, and the box-low and link SRAMs stand in a second column behind a
12 um channel of logic that reaches the box-high pins. Turned R90, the
SRAMs' M4 pins would lie along a horizontal edge, where the router finds no
access point. Macro origins are snapped so that the pins lie on routing
tracks.

The outlines are sized from synthesis to give 46% utilization in
the slices and 52% in the evaluator, where utilization is standard-cell area
with taps, without fill and decap, over the core area less the macros. The
figures and their derivation are in the flow's floorplan scripts and in the
runs record of the first synthesis.

Power
-----

Partitions carry M1 rails and straps up to M6, with supply pins on M6. The
top carries power on M8 and M9 and joins the partitions' M6 pins through M7.
Static IR drop is within 2% of the supply per rail in total: 0.6% inside each
partition and 1.4% in the top. Each SRAM is taken at 3 mW, since the box-low
and link SRAMs are the same macro.

Timing budgets
--------------

Timing is checked at SS, 0.63 V, 100 C with 5% OCV and 30 ps of setup
uncertainty, with scan flops and clock gates in place, and hold also at FF
with 8 ps. The SRAMs get 10% derate, since their views are typical only.

============================  ===============  =============================
interface                     edge             budget (func)
============================  ===============  =============================
node input                    west             400 ps
node output                   east             520 ps
treelet start and done        north            450 ps
register ring                 south            40% of ``ring_clk``
partition ports               channel          flop to flop, split in the
                                               partitions' constraints
crossings through evaluator   channels         flop to flop across the die:
                                               in by 500 ps, out by 700 ps
============================  ===============  =============================

The scan ports are timed in shift mode, where the tester reads them. In
functional mode a scan output only shows the last flop of its chain and
nothing samples it, so the top's functional constraints keep its budget but
do not time the paths to it.

SLVT cells are at most 28% of the cells at each level. LVT is unrestricted.

Late changes
------------

Two changes are planned for after netlist freeze. Each stays within 300 cells
per partition and in the top, and leaves outlines, pins and the clock tree
untouched.

* Rotation hysteresis changes the select compare in ``rfu_eval``. The select
  stage forms each candidate's saving explicitly, so the change compares it
  with old area / 16 in place of 0. The threshold is exact for zero and
  subnormal areas too, and a NaN area never qualifies. That path gets timing
  margin and free placement sites next to it.
* A 16-bit count of applied rotations per treelet, readable on the ring at
  address ROTATIONS, which reads 0 until then. It counts the FULL writes on
  the write crossbar and is cleared at ``tl_start``, about 50 flops and 170
  cells in the top.

Both changes stand in ``eco/`` as patches on a copy of the RTL and the
testbench (``make eco-rtl-NAME``, ``make eco-bench-NAME``). The second
revision carries both. They behave as follows.

* A rotation qualifies when its new child's area is below the old one and
  16 times its saving is more than the old area. A saving of exactly old / 16
  does not qualify. An infinite old area never qualifies, since its saving
  and its threshold are both infinite, and a NaN area never qualifies. The
  choice among qualifying rotations is unchanged.
* ROTATIONS counts the FULL writes of one treelet in 16 bits, wrapping. The
  count is cleared when ``tl_start`` is accepted and is captured with the
  status at every end, so it describes the same treelet as STATUS and CYCLES,
  and reads 0 before the first. ROTATIONS becomes a main-domain register: while
  the main domain is in reset a read answers with an error, and a write
  always answers with an error. The hold takes 66 flops, since a second copy
  keeps a count that ends while the previous status is still crossing.

Verification
------------

The Python reference model in ``model/`` follows *Box and area arithmetic*
bit for bit and gives the final record of every node, and its own unit tests
use only figures typed in from that document. It writes the area and union
vectors in ``tests/cases/``, which the testbench and the area unit test read.

The self-checking testbench is written from the specification by a different
author from the RTL. It carries its own reference of the arithmetic, checked
against the model's vectors at the start of every run, and checks every
treelet: every node comes out, the last record of each index equals the
reference's final record, and every record is a state that the node really
had in this treelet. Its runs are listed in ``design.json``: the sustained
workload of balanced treelets in three or four input orders, and of
rotating balanced treelets whose internal nodes all lie in two slices and
whose leaves lie in the other two, which prints the worst
``FIGURE treelet_cycles`` and gives the power activity, random and unbalanced
trees, rotations at every upper node, heavy bank conflicts, two
evaluations landing in one cycle under one parent slice, the latency
bounds, a chain-shaped tree, output back-pressure, ring traffic, resets,
errors with abort, back-to-back treelets at the boundary, and a node sweep in
which every node counts a landing from each increment source, a landing past a
count of 2, and two landings in one cycle on a count of 1.

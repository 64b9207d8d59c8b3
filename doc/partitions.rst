Partitions and their ports
==========================

The unit has three levels. ``rfu_slice`` holds a quarter of the nodes and is
placed four times, ``rfu_eval`` scores rotations and is placed once, and
``rfu_top`` holds everything between them. Slice s holds the nodes whose
index bits [1:0] equal s, at SRAM address index[9:2].

Every partition port is driven by a flop or an SRAM output and captured by a
flop or an SRAM input, with at most one gate level on either side, so every
crossing of a channel has nearly a full cycle. The one exception is the bus
that passes through the evaluator for the top (below). Its path runs from a
western slice's record flop, through one gate level west of the evaluator,
through the evaluator and one gate level east of it, to a flop, in one
cycle. A handshake across a partition
edge therefore never has a combinational ready. We use two patterns:

* **Offer and take.** The sender holds ``valid`` with its payload. The receiver
  takes it by pulsing ``take`` (from a flop) for one cycle. The sender sees the
  pulse, drops ``valid`` in the next cycle or shows a new item, and the
  receiver ignores that sender for the cycle after a take, so no item is taken
  twice.
* **Room.** The receiver drives a registered ``room`` bit that guarantees space
  for one item presented in the next cycle and one more in the cycle after.
  The sender may present an item in any cycle in which it saw ``room`` high
  in the previous cycle.

Common words
------------

==============  =====  ==========================================================
word            bits   layout
==============  =====  ==========================================================
box             192    min x [31:0], min y [63:32], min z [95:64], max x
                       [127:96], max y [159:128], max z [191:160]
link            46     parent [9:0], child0 [19:10], child1 [29:20], area [45:30]
link SRAM word  64     link in [45:0], bits [63:46] written 0
box high word   128    box [127:0]
box low word    64     box [191:128]
read tag        5      operand set [4:3], operand slot [2:0]
==============  =====  ==========================================================

Operand slots are 0 for L, 1 for R, 2 for LL, 3 for LR, 4 for RL and 5 for RR.
A context number (4 bits) names one of the top's sixteen evaluations in flight,
and an operand set (2 bits) names one of the evaluator's four operand stores.

rfu_slice
---------

The slice owns its three SRAMs, the node state flops (loaded, internal,
written, a 2-bit count of landed children, issued, dirty) for 256 nodes, the
area hold table, the ready picker, the write pipeline with its link queue, the
read port and the record emitter.

===============================  =====  ===  ================================================
port                             bits   dir  meaning
===============================  =====  ===  ================================================
``clk``                          1      in   main clock
``rst``                          1      in   synchronous reset, active high, from a top flop
``scan_en``, ``test_mode``       1      in   scan controls
``scan_in``, ``scan_out``        2      i/o  scan chains, outputs 0 until stitching
``clear``                        1      in   one-cycle pulse: clears all node state
``emit_enable``                  1      in   0 stops the emitter and drops its record
``wr_valid``                     1      in   write-lane op present
``wr_kind``                      3      in   op kind, table below
``wr_addr``                      8      in   node address in this slice
``wr_ctx``                       4      in   context of an evaluation op
``wr_box``                       192    in   box for LEAF, NBOX and FULL
``wr_link``                      46     in   link for LEAF, INNER, NLINK, FULL, LINK; parent
                                             only for SETPARENT
``wr_room``                      1      out  room for a link-bearing op (room pattern)
``in_room``                      1      out  0 in the cycle after each cycle in which a fetch
                                             read waited for the box SRAMs, and in reset
``commit_valid``                 1      out  a link word was written this cycle minus one
``commit_leaf``                  1      out  it was a LEAF record, so its parent gains a child
``commit_token``                 1      out  it was an NLINK or FULL op, which returns a token
``commit_addr``                  8      out  the node's address
``commit_ctx``                   4      out  context of a token
``commit_parent``                10     out  the node's parent, for a leaf's increment
``inc_valid``                    5      in   landing increments, one per source
``inc_addr``                     5x8    in   their node addresses
``offer_valid``                  1      out  a ready node is offered (offer and take)
``offer_addr``                   8      out  its address
``offer_link``                   46     out  its link word, read from the SRAM
``offer_take``                   1      in   the top issued it
``rd_valid_in``                  1      in   fetch request present (room pattern)
``rd_addr``                      8      in   node address
``rd_box``                       1      in   read the two box SRAMs
``rd_link``                      1      in   read the link SRAM
``rd_tag_in``                    5      in   tag returned with the data
``rd_room``                      1      out  room for fetch requests
``rd_valid``                     1      out  fetch data present
``rd_tag``                       5      out  its tag
``rd_data_box``                  192    out  box, straight from the SRAM outputs
``rd_data_link``                 46     out  link, straight from the SRAM output
``rec_valid``                    1      out  a record for the output stage (offer and take)
``rec_next``                     1      out  a record is in the spare slot or being read, so a
                                             new one shows in the next cycle
``rec_index``                    10     out  full node index, with the slice number in [1:0]
``rec_box``                      192    out
``rec_link``                     46     out
``rec_take``                     1      in
``idle``                         1      out  no dirty node, no op, read or record in flight
``err_dup_valid``                1      out  an input record for a loaded node was dropped
``err_over_valid``               1      out  an increment past a count of 2 was dropped
``err_addr``                     8      out  the node of either flag
===============================  =====  ===  ================================================

The slice number is a parameter-free strap: ``slice_id`` (2 bits, input),
tied at each instance in the top and used only to form ``rec_index``.

Write-lane op kinds:

======  =========  ========================================================================
code    kind       effect
======  =========  ========================================================================
0       LEAF       input leaf record: compute area, write box and link, set loaded, dirty;
                   commit with ``commit_leaf``
1       INNER      input internal record: write link with area 0, set loaded and internal;
                   not dirty
2       NBOX       evaluator's early union for N: write box, compute area into the hold
                   table entry of ``wr_ctx``; not dirty, no commit
3       NLINK      N's final link word, area from the hold table of ``wr_ctx``; dirty,
                   commit with ``commit_token``
4       FULL       rebuilt child Y': box and link as given; dirty, commit with
                   ``commit_token``
5       LINK       moved child X: link as given; dirty
6       SETPARENT  raised grandchild G: read-modify-write of the parent field; dirty
======  =========  ========================================================================

An input record for a node whose loaded bit is set is dropped and flagged
(``err_dup_valid``). Loaded is set when the op is accepted, so two records
for one node in quick succession are caught too.

The duplicate check is the one exception to the single gate level at the
ports. While the record is still on ``wr_addr``, the slice selects the 16
loaded bits of its row (address bits [7:4]) into flops, through about six
gate levels, and in the lane flop it picks the record's bit from them. A full
lookup in the lane flop's cycle would leave no time for the write enables
behind it.

Ops that compute an area (LEAF and NBOX) pass through ``rfu_area`` and reach
the SRAMs four cycles later than the others. This never reorders two writes to
one node, because the first write of any node in a treelet is its input
record, and no evaluation touches a node before it has landed. NLINK waits at
the head of the link queue until its hold table entry has been filled.

All link writes, SETPARENT included, go through one in-order link queue. A
SETPARENT takes two link cycles: the read, and in the next cycle the write of
the word with the new parent. The lane's box write always wins the box
SRAMs. At the link SRAM the queue's next op waits while a fetch read can go,
because L and R reads hold an operand set and a queued op only waits. Of the
reads, the fetch goes first, then the emitter, and the picker last. The
emitter starts no read in a cycle with a fetch request, so that a slice that
holds most of a treelet's internal nodes, and therefore serves most of its
operand reads, does not keep the operand sets waiting behind its records.
A link op presented on the lane in cycle c is written in cycle c + 1 when the
queue is empty, and ``commit_valid`` shows it in cycle c + 2.

A node is ready when loaded, internal, written, its count is 2 and it has not
been issued. The picker offers the highest ready address, reading its link
word first, and marks the node issued when it reads it, since an offer is
never withdrawn. Children have higher indices than their parents in the
treelets the unit serves, so the highest address is usually the deepest
node, with the longest chain of ancestors still ahead of it.

Landing increments: up to five per cycle (four leaf sources and the
evaluation increments), captured in input flops. Increments to one node in one
cycle add up. A count that would pass 2 keeps its value, and the slice raises
``err_over_valid``. An increment presented in cycle c is in the count in cycle
c + 2.

Each error flag is a one-cycle pulse, with the node on ``err_addr`` in the
same cycle. For a record or an increment presented in cycle c, the pulse is
in cycle c + 3. When a duplicate and an overflow are flagged in the same
cycle, ``err_addr`` names the duplicate.

Fetch reads: a request presented in cycle c is in the slice's request flop in
c + 1, reads the SRAMs at the end of c + 1 and appears on ``rd_valid`` and
``rd_data_*`` in c + 2. A read waits while the lane's box write or a
SETPARENT's write holds the SRAM it needs. In each cycle that it waits for
the box SRAMs, ``in_room`` falls for the next cycle, and the top then sends
no input record to the slice. The records already sent still write their
boxes first, so the read waits a few cycles and the input records are held
as long, but a run of leaves into one slice lets the reads through.

The emitter reads one dirty node in a cycle when the SRAMs it needs are
free and no fetch read asks for them, clears that dirty bit, and presents the record two cycles later. It
serves the node whose link was written last, if still dirty, before the
lowest dirty address. Every link write that marks its node dirty also loads
a copy of its address and word into the emitter, and a write to that node
that marks nothing drops the copy. The read of the copied node takes the box
SRAMs alone and the copy's word in the same cycle, so the link SRAM stays
free for the link queue and the picker. The lowest dirty address is read
from all three SRAMs. A LEAF's record also comes whole from the area pipe,
whose side pipe carries the leaf's box. The emitter takes it there when it
is enabled, its record flop and spare slot are free and no read is in
flight, and the LEAF's link write then marks no node dirty, so a slice whose
SRAM ports take a leaf in every cycle still sends its leaves. Such a record
is not announced on ``rec_next``. A spare record slot behind the record flop
lets a slice send one record every second cycle. While a FULL op's link word
waits in the link queue, the emitter starts no read, so no record mixes Y's
new box with its old link word.

rfu_eval
--------

The evaluator gathers operands into four operand sets, forms union(L, R) for
N's slice as soon as L and R are in, scores the rotations with
``AREA_UNITS`` area units (default 2), and forms the write ops of the
result.

Only one side of a node can rotate. A rotation under R qualifies only when
area(L) < area(R), and one under L only when area(R) < area(L), because a
box never has a smaller area than a box it contains (*Box and area
arithmetic*, section Rotation choice). So a set keeps four boxes: L, R and
the two grandchildren G0 and G1 (child0 and child1) of the child with the
larger area, called Y. The other child is X. With equal areas, or a NaN,
no rotation can qualify and no grandchild is read. The top reads Y's
children only, once both link words are back, so no read of the other side
is ever made and none can land late in the set's next owner.

===============================  =====  ===  ================================================
port                             bits   dir  meaning
===============================  =====  ===  ================================================
``clk``, ``rst``                 1      in   as for the slice
``scan_en``, ``test_mode``       1      in
``scan_in``, ``scan_out``        4      i/o
``rotate_enable``                1      in   configuration, static during a treelet
``issue_valid``                  1      in   a node is issued
``issue_set``                    2      in   operand set it owns
``issue_ctx``                    4      in   its context
``issue_index``                  10     in   N
``issue_link``                   46     in   N's link word from the offer
``lane_valid``                   4      in   read data from slice s on lane s; with
                                             ``lane_tag`` only checked against
                                             ``slot_arrive`` in simulation
``lane_tag``                     4x5    in
``lane_box``                     4x192  in
``lane_link``                    4x46   in
``lane_last``                    4      in   bit k: the lanes carry the last grandchild of
                                             operand set k in this cycle (top flop)
``slot_arrive``                  24     in   bit 6k + j: the lanes carry operand slot j of
                                             set k in this cycle (top flop)
``set_free``                     1      out  an operand set was released (pulse)
``set_free_id``                  2      out
``launch_allow``                 1      in   both result queues of the top have room for one
                                             more
``launch``                       1      out  a set entered the scoring pipeline (pulse)
``nbox_valid``                   1      out  union(L, R) for N (at most one a cycle)
``nbox_ctx``                     4      out
``nbox_index``                   10     out  N
``nbox_box``                     192    out
``pick_rotated``                 1      out  a rotation will be applied to the result that
                                             follows in the next cycle (pulse)
``pick_y_slice``                 2      out  Y's slice for that result
``res_valid``                    1      out  one evaluation's write ops
``res_ctx``                      4      out
``res_rotated``                  1      out  a rotation was applied
``res_rotation``                 2      out  its number
``res_n_index``                  10     out  N
``res_n_link``                   46     out  N's final link word, area field 0
``res_y_index``                  10     out  Y (rebuilt child)
``res_y_box``                    192    out  Y' box
``res_y_link``                   46     out  Y' link word with its new area
``res_x_index``                  10     out  X (moved child)
``res_x_link``                   46     out  X's link word with parent Y
``res_g_index``                  10     out  G (raised grandchild); its new parent is N
===============================  =====  ===  ================================================

The early union, the choice and the result ports from ``nbox_valid`` down
come twice, with the prefix ``north_`` and ``south_`` (``north_res_y_box``,
``south_res_y_box``), one copy for each half of the top's write crossbar.
Each copy has flops of its own, and both carry the same valids in every cycle
and the same data whenever valid. The
north copy leaves on the north edge, the early union west of the clock pin
and the results east of it, and the south copy in the same way on the south
edge, so the results reach each half of the write crossbar in the strip
beside them.

The evaluator keeps three areas free of its own signal wires on M6: a band
from 71.04 to 111.36 um above its origin across its whole width, and a
corridor of 24 um along each side edge. Each slice keeps a corridor of
32 um along its evaluator-facing edge. The abstracts leave these areas out
of the M6 obstruction, and the top's wires use them. The band carries the
top's wires between the vertical channels. The corridors widen each
vertical channel for the top's M6 jogs to and from M7 over the partitions.
Only supply straps run through them, and every signal pin on the side
edges of both partitions is on M4.

One bus passes straight through the evaluator for the top on wires of its
own:

===============================  =====  ===  ================================================
port                             bits   dir  meaning
===============================  =====  ===  ================================================
``through_record_in``            247    in   output record of slice 0 or 2 without index
                                             bit 0, merged west of the evaluator by the
                                             output stage's select
``through_record_out``           247    out  the same bits on the east edge
===============================  =====  ===  ================================================

Each output equals its input in the same cycle. Slices 0 and 2 hold even
indices, so index bit 0 is not carried, and the top rebuilds it on the east
side. The inputs lie on the middle 27 um of the west edge and the outputs
at the same heights on the east edge. The slice lets a record leave by
400 ps, the top brings it to the evaluator by 500 ps, the evaluator lets it
leave by 700 ps, and the top has the rest of the cycle to its output flop.
The top times the whole path through the block's timing view, and flat
timing checks it with the input slew that the view leaves out.

A set is complete when L and R are in and, with rotations enabled, the
children of Y that exist are in. A complete set also waits
until its early union has been picked, which happens for one set a cycle.
``launch`` then moves it into the scoring pipeline, the oldest of several
ready sets first. ``launch_allow`` high in cycle k permits a launch in cycle
k + 1, and launches are at least two cycles apart. The decision is
made from the evaluator's flops and from ``lane_last``, which the top raises
in the cycle in which the last grandchild is on the lanes, so the lane tags
never reach it. Operands are loaded in the same way: the top decodes every
returning tag into ``slot_arrive``, and that flag enables the slot's operand
flops and their clock gate. A tag compare in the evaluator would sit in
front of those clock gates, which see the clock earlier than the flops. A launch in cycle k gives ``res_valid`` in k + 7 with two
area units and in k + 8 with one. ``nbox_valid`` follows one cycle after L
and R are both in their operand flops. The set for the early union is
picked in the cycle before, from the arrival flags, so its operand select
starts at a flop.

In the launch cycle the two candidates union(X, G1) and union(X, G0)
(rotations 0 and 1 under R, 2 and 3 under L) are formed on the way into the
two area units, and each is written back over the grandchild that it keeps,
so the set holds the candidate boxes and the winner is read from it at
select. With one area unit the candidates take two feed cycles. The set is
released in its last feed cycle: ``set_free`` comes in the cycle of
``launch`` with two units and one cycle after with one. A set that is
reused receives its first grandchild at least 8 cycles after the release,
later than the select that reads it, and an assertion in the evaluator
checks that.

The select takes two cycles. In the first, both savings are formed as
fixed-point values at the scale of Y's area, compared, and the choice is
registered. In the second, the winning box, Y's new area and the result
words are formed from flops. With two area units the areas are still in the
units' output flops in that cycle, since a unit loads them at most every
second cycle, and with one unit both are held for it.

The choice is also loaded into flops of its own in the first select
cycle, which drive ``pick_rotated`` (gated with the valid, so it is a
pulse) and ``pick_y_slice`` during the second. The top registers them
and has the lane selects for the result ready in the cycle in which
``res_valid`` arrives.

rfu_top
-------

The top holds the input stage, the issue arbiter and sixteen evaluation
contexts, the fetch sequencer, the read-lane flops, the write crossbar with
a result queue in each half, the increment network, the output stage, the
ring station, the reset synchronizers and the treelet control. Its ports
are those of the unit, in the interface specification.

The issue arbiter takes one offer at most every second cycle, round robin
over the slices, when a context and an operand set are free and the
fetch ports of L's and R's slices have room. It chooses the slice a cycle
ahead, from the offers that will still stand, so the issue flops load through
a select driven by a flop. An offer that appears when nothing else stands
waits one cycle unless its slice was next in turn.

The fetch sequencer counts, for each operand set, the grandchild reads that
it has made and that have not come back. Once both child link words are on
the lanes, the read that takes the count to zero sets ``lane_last`` for that
set in the read-lane flops that carry its data. Beside the read-lane flops
it also decodes each returning tag into ``slot_arrive``, one flop per set
and slot.

The write crossbar has two halves, one in the strip along the north edge
and one along the south edge. The north half drives the write lanes of
slices 0 and 1 from the evaluator's north copy of the results, and the
south half those of slices 2 and 3 from the south copy. Both halves are
one module, ``rfu_top_write_lanes``, with its ``SIDE`` parameter at 0 and 1.
Each half keeps its own result queue and sees every result, and an op whose
slice belongs to the other half counts as already sent. A result with no op
in a half passes through that half in its arrival cycle, or in one head
cycle when the queue is not empty. Input records reach both halves straight
from the input stage.

Each write lane takes, in order of priority, the evaluator's NBOX op, the
ops of the oldest result, and input records. A result's ops go out in the
order NLINK, FULL, LINK, SETPARENT, and an evaluation's NLINK waits until
its NBOX has gone. Both halves keep that order on their own lanes, and one
half may run ahead of the other. The order between two lanes was never a
rule, since two ops of one node always go to the same slice. The NBOX op
first waits one cycle in a flop of its own, so that no lane select
depends on an evaluator port in the same cycle. Each half's result queue
holds five results, and its ``launch_allow`` counts the launches whose
results are still to arrive. The top ands the two halves' flops into the
evaluator's ``launch_allow``. Every arriving result is written into the
queue, and it stays there only when its ops cannot all leave at once.

A result that arrives with the queue empty goes onto the lanes in the same
cycle, because N's link word must be in the top's lane flop at cycle 17 of
the latency table below. That bypass and the completion of a context from
the commit tokens (below) are on the 22-cycle path, and both take more than
one gate level after the ports. To keep the bypass short, each half
registers ``pick_rotated`` and Y's lane from ``pick_y_slice`` a cycle
ahead, so every box select of the lane flops comes from flops and
``res_y_box`` reaches them through one AND-OR. The arriving result's
rotation flag and Y's slice in the op order logic come from the same
flops. The increment network reads ``res_valid``, ``res_ctx`` and
``res_rotated`` from the north copy.

The output stage also chooses its slice a cycle ahead. The first choice is a
standing offer from a slice that has just received an NLINK, then the slice
whose N record is due (four cycles after the NLINK left the lane), then any
standing offer, then a slice that may show its spare record after a take,
then a record due from another lane op. A record that nobody expected waits
one cycle.

A context completes when its NLINK token and, after a rotation, its FULL
token are back. The top then sends N's landing increment to N's parent's
slice, or marks the root landed when N is node 0. Each parent slice has a
context table of its own beside its increment pins, which holds only the
contexts whose parent is in that slice, so a commit token reaches the
increment flops without a trip through a shared table. A fifth table
holds the contexts of node 0.

Latency without bank conflicts
------------------------------

Each row is the cycle in which a register holds the value.

=====  ===========================================================
cycle  register
=====  ===========================================================
0      the arbiter takes an offer
1      top fetch request flops for L and R
2      slice request flops; SRAM reads at the end of the cycle
3      SRAM outputs; top read-lane flops load at the end
4      evaluator lanes; top sees L's and R's children
5      grandchild request flops; L and R in the operand flops
6      slice request flops; union(L, R) in the evaluator's NBOX flop
7      grandchild SRAM outputs; NBOX in the top's NBOX flop
8      grandchild read-lane flops with ``lane_last``; NBOX in the top's lane flop
9      operand set complete, launch; NBOX in N's slice
10     candidate unions
11-14  area units, both candidates (four stages, area in the last)
15     savings compared, choice registered and on ``pick_*``
16     result flops (``res_valid``); top's choice flops
17     top lane flops
18     slice writes N's link word and Y' at the end of the cycle
19     commit token flop; N is dirty and the emitter reads it
20     top increment flop; N's SRAM outputs
21     parent's increment input flop; N's record in the slice record flop
22     parent's count updated; N's record in the top's output flop
=====  ===========================================================

The east-edge record and the parent's count are both at cycle 22, which is
the specification's limit, so no stage on this path may be added. The NBOX
op is off that path: N's slice has N's area four cycles after the op
arrives, long before N's link word at cycle 18.

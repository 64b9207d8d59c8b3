Fifteenth pass: three defects at the ports, and rotation-heavy treelets
=======================================================================

Three defects were found at the ports on the revision that carries both late
changes. An aborted treelet's record could leave inside the next treelet, a
treelet started soon after a main reset alone ignored CONFIG, and a balanced
treelet in which many nodes rotate took more than 2,500 cycles. The first two
are mended. The third is shortened by 198 cycles and is still open. The
testbench gained a check for each, and the sustained workload now includes
treelets whose boxes make every node with grandchildren rotate. The figures
are from RTL simulation: of the bench at the commit that carries this record,
and for the changes tried, of a copy of it with probes outside the
repository.

Abort with the output stalled
-----------------------------

With ``out_ready`` low, an ABORT drained the unit and dropped ``tl_busy``
while the aborted treelet's record still showed on ``out_valid``. The next
``tl_start`` was accepted, and that record was then taken as the first record
of the new treelet. The control ended the abort after 32 quiet cycles of the
core alone, and only the normal end looked at the output stage. Its quiet
window now also needs the output stage empty, so the abort ends once the
showing record has been taken.

The errors run now holds ``out_ready`` low through an abort of a 59-node
treelet and starts the next treelet with the same indices and new leaf boxes.
On the RTL before the change it reported::

   [cycle 1444] tl_busy low while out_valid shows a record: idx 985 ...
   [cycle 1446] tl_start accepted while out_valid still shows a record: idx 985 ...
   [cycle 1449] record left by aborted treelet 4 taken as a record of treelet 5: idx 985 ...

and it passes after it.

CONFIG after a main reset alone
-------------------------------

The ring station set the main side's copy of CONFIG to 1 during a main reset
and sent the ring side's value again only after its own copy of the reset
had fallen, so for 24 to 33 cycles after the reset a treelet ran with
rotations whatever CONFIG read. CONFIG is now a ring-side flop that the main
domain reads through a two-flop synchronizer without reset, so the main side
follows it within two ``clk`` edges, through a reset of either domain alone.
Only CONTROL still crosses by the handshake, and the resend is gone.

The resets run now writes CONFIG 0, resets the main domain alone for 40 ns
and starts treelets of 95 to 114 leaves 4, 6, 9, 13 and 18 cycles after
``rst_n`` rises. Before the change all five ended in mismatches against the
model with rotations off (55 failures, for example ``output record is no
legitimate state of node 1 ... parent 416``). The ring station's unit test
now checks the synchronizer bound, CONFIG writes during a CONTROL crossing,
CONFIG through each reset alone, and the window in which main-domain
registers answer with an error around a main reset. It reports 467 errors on
the old station and passes on the new one. The window was measured at two
phases of the clocks: errors from the third or fourth ``ring_clk`` edge
after ``rst_n`` falls, normal answers again from the third or fourth after
it rises.

Rotation-heavy treelets
-----------------------

``model/gen_cases.py`` now writes two leaf arrangements for the balanced
1,023-node treelet, found by swapping leaves while the model's count of
rotations does not fall. In both, all 255 nodes with grandchildren rotate.
The workload runs each in its three input orders beside the six treelets
with random boxes. Before this pass:

==========================  =============  ============  ========================
treelet                     breadth first  leaves first  internal, child0, child1
==========================  =============  ============  ========================
rotation heavy 1            2,492          2,566         2,762
rotation heavy 2            2,487          2,546         2,758
==========================  =============  ============  ========================

The six treelets with random boxes took 2,169 to 2,466 cycles.

A probe bound inside the top (outside the repository) read, for an
arrangement of the same search with 249 rotations, in the last order: 511 issues between cycles 881 and 2,484, about one
every three cycles. In 463 cycles an offer stood while no operand set was
free. A set was held 12 cycles on average from issue to release, and 7
without conflicts. The output port was idle in 622 of the cycles after the
first leaf: in 196 a record waited in a slice the one-cycle-ahead select did
not point at, and in 426 no slice had a record, because the emitters waited
for all three SRAMs and for no fetch request. About 1,675 records went out,
since every rotation sends Y', X and G again.

The changes tried, each on that copy of the bench, gave for the last order
(files 1 and 2):

=====  ===============================================================  ============
run    change                                                           cycles
=====  ===============================================================  ============
base                                                                    2,752, 2,762
1      emitter always ahead of fetch reads                              2,734
2      emitter ahead of fetch reads only with no record showing         2,627
3      as 2, and only the larger child's grandchildren read             2,580, 2,583
4      as 3, and each slice tells a cycle ahead that a record follows   2,526, 2,544
5      as 4, with six operand sets                                      2,580, 2,603
6      as 4, with five operand sets                                     2,550, 2,544
7      as 4, with only NLINK writes, or NLINK and LEAF, served first    2,566, 2,559
=====  ===============================================================  ============

Runs 1 to 6 used two arrangements of the same search that rotate 249 and
252 nodes. Run 7 used the committed files on the workload run itself, where
run 4 gives 2,539 and 2,564. Run 4 is kept. With more operand sets the issue ends earlier (2,407 to 2,462
against 2,530), but the extra fetch reads take SRAM cycles from the
emitters, and the treelet ends later. Giving the emitter the SRAMs ahead of
fetch reads in all cases, with five or six sets, took the first two orders
to 2,309 to 2,400 cycles and left the last at 2,590 to 2,635. In the last
order every evaluation falls after cycle 881, and a rotating node takes 12
link and 10 box cycles of the slices' SRAMs, so the run is bound by the SRAM
ports, not by the operand sets.

On the full bench at this pass's commit the workload reads:

==========================  =============  ============  ========================
treelet                     breadth first  leaves first  internal, child0, child1
==========================  =============  ============  ========================
rotation heavy 1            2,362          2,547         2,539
rotation heavy 2            2,384          2,535         2,564
random boxes, worst of two  2,092          2,389         2,409
==========================  =============  ============  ========================

``FIGURE treelet_cycles`` is 2,564 against the limit of 2,500, so the
workload run fails and stands as a miss in ``tb/pending``. Every other bench
run passes, the latency run among them. Closing the rest needs fewer SRAM
cycles per rotating node. The candidates are the records of Y' and of leaves
formed from the write data instead of an emitter read, and a SETPARENT that
does not take two link cycles. Neither was tried.

The contexts run still lands two evaluations under slice 2 in one cycle: a
probe on the landing tables counted three such cycles at its seed, against
two before the change.

Coverage and mutants
--------------------

Both need every bench run to pass, so while the workload run fails they give
no verdict (``tb/pending``). A copy of the repository outside it, with the
workload's limit raised to 2,600 cycles in its bench and nothing else
changed, passed coverage and caught 26 of 30 mutants and 17 of 20 in
control logic. The survivors were those of earlier passes, with one new
one in the control draw: the NaN test of the first operand in the
sequencer's ``area_below`` stuck at 0 (``rfu_top_sequencer.sv:72``). A NaN
area is above every other area but another NaN, and the second operand's
own NaN test then holds the compare low, so the mutant changes nothing,
but the proof did not finish in the campaign's time.

Evaluator global route
----------------------

The evaluator's lane-input nets left its last detailed route at up to
387 ps against 320 (fourteenth pass), so its repair at global route was set
to 30% inside the slew limit instead of 10% (``GRT_SLEW_MARGIN``). On the
clock tree of this pass, after a global route of 21 minutes that read
-55.3 ps, ``repair_design`` showed no progress past its first line::

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
   ---------------------------------------------------------------------
           0 |     +0.0% |       0 |       0 |             0 |     73893

in 29 minutes with the load margin at 30% too, and in 14 minutes with it at
10%, and both runs were stopped. The setting is back at 10%, and the
global route now repeats its electrical repair after the timing repair, on
the nets that the timing repair lengthened. Its global route with the 10% setting was still running when this record
was written.

Slice
-----

The slice on the mended RTL routed with no marker after its last iteration
(84.6 minutes at 6 threads, 22.9 GB). It read -15.4 ps at global route, on
a path in the area unit. The build of 39339cc read -17.7 ps after its
detailed route and +0.4 ps after its routed repair. On the new detailed
route the routed repair read -23.1 ps of setup at SS and +2.5 ps of hold,
and sized or added 74 cells (46 setup endpoints, 46 hold buffers). Its
incremental route had 2,193 markers after its first pass when this pass
ended, so the slice has no final database, views or sign-off run on the
mended RTL yet.

Not run in this pass
--------------------

No level was laid out again to the end, and no sign-off run was made on the
new RTL: the layouts and sign-off figures in the README are those of the
commits they name. The late-change patches were made again on the mended
RTL's bench only where the bench changed.

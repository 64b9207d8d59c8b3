Top level: channel paths and cell count
=======================================

The first top placement (commit b294579, *Trial netlist*, section Top level)
missed timing by 664.8 ps and synthesized to 26,492 cells against the
specification's 22,000. These runs reworked the top's own units and placed
the top again on the same partition views, so every figure is an estimate
that rests on the partitions' placed views and their typical-corner SRAM
models. Timing is at the slow corner with the settings of the placement
report (ideal clock of 250 ps, 30 ps of setup uncertainty, 5% OCV). Each run
is ``make -f flow/rfu_top/stages.mk place`` at two threads.

Cause
-----

Every slice and evaluator port lies close to the evaluator column, and the
output port is on the east edge, so the top's logic sits in 12 um channels
that run the width of the die. A path that gathers signals from several
partitions and then fans out to a wide register spends most of its cycle in
wires, and the worst paths of the first placement were all of that kind::

    u_slice2/rec_valid -> 8 levels of round robin -> 248-bit select
      -> u_output.out_box[187]                              -664.8 ps
    u_eval/nbox_index[1] -> lane select -> u_write_lanes.queue  (run t2)
    u_slice1/rd_room -> issue round robin -> u_issue.issue_link  (run t3)

Fix
---

The units now choose a cycle ahead, into registered one-hot selects, and a
live port signal only decides whether the chosen item is taken:

* The output stage selects the slice whose record it will take from the
  offers that will still stand, the N record due four cycles after its
  NLINK, a slice that may show its spare record after a take, and records
  due from lane ops. Two copies of the select per slice sit beside that
  slice's AND gates, and out_ready only opens the output clock gate.
* The issue arbiter does the same with the standing offers that had room,
  then the slices that have just received a landing increment.
* The result queue is written on every ``res_valid`` at its tail, and NBOX
  ops wait a cycle in a flop of their own. The input buffer keeps its
  entries in place, so a pop reaches only its pointers.
* The control samples the units' empty flags into a flop and closes the
  input port before the end instead of watching in_valid. Leaf increments
  cross the die through two flops.

The latency table moves only the NBOX op (now cycle 8 in the top's lane
flop), which is off the 22-cycle path. A record or an offer that nobody
expected waits one cycle, which the bench shows as a longer worst treelet.

Results
-------

=============  =======  ==========  =========  =========  ============  ======================================
run            commit   synthesis   placed     WNS (ps)   TNS (ns)      worst path
=============  =======  ==========  =========  =========  ============  ======================================
t1-top-place   b294579  26,492      32,136     -664.8     -800.0        rec_valid into the output select
t2-top-place   cfde4eb  25,562      31,770     -479.8     -788.7        nbox_index into the result queue
t3-top-place   69191d8  22,591      30,214     -653.1     -248.6        rd_room into issue_link
t4-top-place   eed1734  22,020      32,420     -914.5     -372.1        commit_valid into inc_addr
t5-top-place   ccb749b  22,243      28,635     -385.8     -45.6         urgency counters into the select copies
t6-top-place   3ce987e  22,118      30,492     -375.8     -134.6        res_rotated into the lane box select
=============  =======  ==========  =========  =========  ============  ======================================

Runs t4 and t6 are the odd ones out. Their routability loops ran about 30 passes, and in t4 it inflated the
cell area by 134% and spread every unit, the sequencer included, whose RTL
had not changed. Run t5 stopped after 18 passes. The figures of
one run therefore say little about a change of less than about 200 ps.

The bench (``signoff run signoff/rfu_top.toml --only lock,design,bench``)
passed all 15 items at every commit above. Its worst balanced treelet went
from 2,416 to 2,452 cycles of the 2,500 allowed, the worst conflict-free node
from 26 to 26 cycles after its last child (bound 30), and from 34 to 35
cycles after its later leaf (bound 40).

Remaining paths
---------------

In run t6 the worst groups are::

    u_eval/res_rotated -> u_write_lanes.wr_box            -375.8 ps
    u_reset_sync.stable -> in_ready, tl_done, tl_busy      -317.8 ps
    u_slice3/commit_token -> u_increments.inc_addr        -311.8 ps
    u_write_lanes.wr_valid -> u_output.select_high        -284.9 ps
    u_slice3/wr_room -> u_write_lanes.wr_valid            -172.5 ps

The second and fourth were changed at commit 06704d4, whose placement was
not finished when these notes were written. The first and third are the
result bypass into the lane flops and the context table into the
increment flops. Both sit on the 22-cycle path, so neither can take a flop
without a cycle saved elsewhere, and both still gather from several
partitions in one cycle.

Not done
--------

Clock tree, hold repair, routing and IR drop were not run.

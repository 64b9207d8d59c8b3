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

Placement without routability mode
==================================

Commit 06704d4 could not be placed as it stood. Scan stitching stopped at::

    Error: top_place.tcl, 15 rst_n_west$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_L) has no scan input

Synthesis names a flop after the net it drives, and the west reset copy
drove an alias net (``rst_n_west``) whose name does not match the
stitcher's pattern for reset synchronizers. Both copies are now used by
their block names (``west_reset_sync.stable``, ``east_reset_sync.stable``).
Run t7 places that netlist, and the reset paths into ``in_ready``,
``tl_done`` and ``tl_busy`` have left the worst groups.

Cause
-----

Run t7 spent 26 routability passes, and each pass found more overflowed
tiles than the one before::

    [INFO GPL-0042] Number of overflowed tiles: 153190 (51.45%)      pass 1
    [INFO GPL-0042] Number of overflowed tiles: 235441 (79.08%)      pass 26
    [INFO GPL-1012] Total routability artificial inflation: 5072.90 (+126.46%)

The channels are only 18% of the core, so most of those tiles lie over
the partitions, where the top has no cells and only M7 to route on. We
checked that with one pass of global routing on the t7 placement (no
rip-up). Of the first 20,000 overflow markers in its congestion report,
18,304 are over a partition. The usage is high on M2 and M3 (88% and 83%
of the derated tracks) and low on M5 and M7 (35% and 24%). Both kinds
of overflow come from the buses that cross the die, not from cell density,
so inflating cells cannot remove them. The loop only spread the channel
logic along the channels and lengthened every path that crosses them.

Fix
---

The top's timing-driven placement now runs without routability mode
(``flow/scripts/top_place.tcl``). Channel congestion is left to global
routing, where layer assignment can move the buses up to M5 and M7.
The first placement pass was already run without it. The same single
pass of global routing on run t10 finds less demand, not more:

=====================  ==============  ==============
first routing pass     t7 (loop on)    t10 (loop off)
=====================  ==============  ==============
wire length            1,116,226 um    747,475 um
usage of all layers    64.2%           42.2%
usage M2 / M3          88.1% / 83.4%   54.2% / 52.8%
overflow (edges)       547,931         468,795
=====================  ==============  ==============

With the cells no longer spread, the evaluator's result ports into the
lane box select were the one large group left (-304 ps, 26 endpoints in
t9). When a result arrives with the queue empty, the FULL op's box select
went through the head multiplexer and the op order logic. It is now formed
from ``res_valid``, ``res_rotated`` and ``res_y_index`` alone, the queued
head's select comes from flops, and ``head_bypass`` picks between them
(commit 48acf61). No stage was added, so the latency table stands.

Two variants were placed and backed out. Run t8 split every lane select
(box, link, kind, address, context) into a queued and an arriving copy.
That cost 1,601 cells in synthesis and placed at -524 ps, still with the
routability loop. Run t11 made the box select the last gate before the box
flops, and the placer put that gate about 330 ps of wire away from them
(-286 ps).

Results
-------

Each run is ``make -f flow/rfu_top/stages.mk place`` (t7 and t10 to t13
at three threads, t8 and t9 at two) on the partition views of the previous
runs, so these figures are estimates too.

=============  =======  ==========  =========  =========  ========  ==============================================
run            commit   synthesis   placed     WNS (ps)   TNS (ns)  worst path
=============  =======  ==========  =========  =========  ========  ==============================================
t6-top-place   3ce987e  22,118      30,492     -375.8     -134.6    res_rotated into the lane box select
t7-top-place   288d819  22,365      30,418     -348.8     -93.7     rec_valid into the output select copies
t8-top-place   288d819+ 23,966      31,950     -523.7     -228.8    res_rotated into the lane box select
t9-top-place   a451746  22,365      26,128     -304.1     -8.9      res_rotated into the lane box select
t10-top-place  48acf61  22,494      26,007     -175.9     -6.6      res_rotated into the lane box select
t11-top-place  48acf61+ 22,507      26,390     -286.3     -8.3      res_valid into the lane box select
t12-top-place  48acf61  22,494      25,976     -314.0     -7.6      res_rotated into the lane box select
t13-top-place  ce2b25d  22,494      26,007     -175.9     -6.6      res_rotated into the lane box select
=============  =======  ==========  =========  =========  ========  ==============================================

Runs t8 and t11 are the backed-out variants on top of the commit named.
Run t12 placed the t10 netlist at ``PLACE_DENSITY`` 0.65 in place of 0.55
and came out at -314.0 ps (TNS -7.6 ns), so the density stays at 0.55.
The bench passed 15 of 15 items at 288d819, 48acf61 and ce2b25d, with a worst
balanced treelet of 2,453 cycles, a worst conflict-free node 26 cycles
after its last child (bound 30) and 35 after its later leaf (bound 40).

Remaining paths
---------------

In run t10 the groups worse than -20 ps are::

    u_eval/res_rotated -> u_write_lanes.wr_box             -175.9 ps  86 endpoints
    u_slice1, u_slice3 scan_out -> scan_out ports           -111.0 ps
    u_slice0 scan_out -> scan_out ports                     -107.2 ps
    u_slice2 scan_out -> scan_out ports                      -76.9 ps
    u_eval scan_out -> scan_out port                         -51.3 ps
    u_write_lanes.head_select -> u_write_lanes.wr_box        -26.0 ps

The first still gathers the evaluator's result control and fans it out to
768 box flops beside four slices in one cycle. The evaluator registers
its choice a cycle before ``res_valid`` (the select's first stage), so
an early copy of ``res_rotated`` and Y's slice at its ports would let the
top register the lane selects and capture the result with one gate. That
is a change at the evaluator's ports, outside these runs. The scan output
paths are functional-mode figures. Each partition's chains end at pins on
its evaluator-facing edge, and the wire from there to the partition's
scan group on the south edge gets about 120 ps after the partition's own
clock-to-output (248 ps) within the ports' 600 ps output budget. The
order of those groups along the edge is set in the pin script.

Run t13 placed the committed state again and gave exactly the figures of
t10 (-175.9 ps, TNS -6.56 ns, 26,007 cells), so a placement repeats for
one netlist and one set of settings. A small change still moves the paths
that cross the die a long way: between t10 and t11 the commit-token paths
into the increment flops went from -18 to -97 ps, and t12 moved the box
select by 138 ps on the same netlist. A single run therefore still does
not resolve a change of less than about 150 ps.

Not done
--------

Global routing with rip-up, clock tree, hold repair, routing and IR drop
were not run on these placements. Whether the channels route after the
change of placement mode therefore rests on the single routing pass
above, which is an estimate.

Trial netlist: first synthesis and placement of the partitions
==============================================================

These runs took the full-size RTL of both hardened partitions through
synthesis and placement at 1.0 ns, with scan flops and clock gates in place,
to size the outlines and find the long paths. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV derates, 10% on the SRAMs, 30 ps of setup
uncertainty and an ideal clock of 250 ps latency. The SRAMs have a typical
view only, so every figure through them is an estimate. The RTL was the
working tree while it was still being written, between commits 74947f2 and
3eec9c7, so these figures are not tied to one commit.

First synthesis
---------------

=========  ========  ======  ===========  =================  ==========
level      cells     flops   clock gates  cell area (um2)    estimate
=========  ========  ======  ===========  =================  ==========
rfu_slice  32,394    3,587   39           4,143 without      22,000
                                          SRAMs
rfu_eval   92,894    9,545   43           10,847             19,000
=========  ========  ======  ===========  =================  ==========

The slice is within its limit of 44,000 cells but a third above its
estimate. Most of the excess is the node state: 256 nodes of seven bits with
five landing increments a cycle. The evaluator is five times its estimate
and more than twice its limit of 38,000. Its four operand sets and three
launch entries held 7,600 flops, and each area unit maps to 14,000 cells.
``AREA_UNITS`` stays at 2, because one unit would halve the issue rate, and
the workload already misses its cycle budget with two.

The evaluator was then rebuilt (commit 3eec9c7): candidate unions are formed
as they enter the area units and stored over the grandchild they replace,
and operand bits load through a registered one-hot lane select. Mapped
cells fell from 87,300 to 63,400 without buffers, and flops from 9,700 to
7,500. That is still above the 57,000 that the size check allows.

Outlines
--------

The slice outline follows from the first placement, which held 1.21 times
the synthesized cell area (scan flops, taps and repair buffers): 5,027 um2
at 46% needs 10,980 um2 of free core, and the three SRAMs add 2,809 um2, so
the core is 13,790 um2, or 166.3 x 83.2 um at 2:1. The evaluator's 13,150
um2 at 52% needs a 25,290 um2 core, which at 1:4 is 79.5 x 318.1 um. That is
taller than two slices and a channel (about 183 um), so the top floorplan of
the plan cannot close until the evaluator shrinks.

Placement
---------

=================  ==========  =========  =========  ===========  ======
run                WNS (ps)    TNS (ns)   cells      utilization  SLVT
=================  ==========  =========  =========  ===========  ======
slice, plan size   -246.6      -107.3     41,081     53.7%
slice, resized     -225.5      -124.3     41,469     46.4%        11.1%
slice, repaired    -184.9      -218.9     41,182     46.5%        15.6%
evaluator, first   -935.8      -3,335.7   103,617    51.1%
evaluator, second  -462.4      -733.6     106,787    51.4%        7.1%
=================  ==========  =========  =========  ===========  ======

The first slice run showed a 38 ns slew on ``scan_en``, which drives every
scan flop's SE pin. repair_design had been run with ``scan_en`` held by case
analysis, so it never buffered that net. With the test inputs left free
during repair the net was buffered.

The slice's worst paths, from ``place_worst_paths.txt``::

    Startpoint: u_state.inc_pending[1]$_SDFF_PP0_
    Endpoint: u_state.err_addr[0]$_DFFE_PP_
    slack (VIOLATED)  -184.5

    u_lane.box_addr -> loaded[addr] (record_accept) -> push_lane
      -> u_link_queue.queue_addr enables   slack -184.9, 21 levels

Both are RTL depth: the duplicate check gates the queue's write enables, and
the overflow check and error-address select share one cycle. The fixes are a
registered kill bit in place of the accept on the enables, and registering
the overflow flags before the error address.

The evaluator's worst paths start at the lane inputs, which were decoded
before any flop (13 levels from the port), and in the select stage (34
levels from the stored area to ``res_y_box``). The second run, with the
lane selects in flops, moved the worst path into the select stage and the
area units' first stage.

Placement on the committed RTL
------------------------------

The last runs of this stage used commit e2c489a for both partitions. The
evaluator's outline was redrawn to span both slice rows and the middle
channel, so that each lane pin faces its slice across one vertical channel.

=========  ==========  =========  ========  =====================  ===========  ======
level      WNS (ps)    TNS (ns)   cells     outline (um)           utilization  SLVT
=========  ==========  =========  ========  =====================  ===========  ======
rfu_slice  -191.9      -247.4     40,289    168.5 x 85.3           46.3%        11.9%
rfu_eval   -367.7      -230.2     73,014    112.0 x 182.5          50.8%        19.3%
=========  ==========  =========  ========  =====================  ===========  ======

The slice's worst path now ends at the dirty bits (``u_state.dirty[223]``),
through the same duplicate-check cone as before. The evaluator's worst paths
start at ``lane_tag`` and end at the launch logic and its clock gate
(``next_entry``, ``cooldown``): the last grandchild's tag compare still feeds
the launch decision in the cycle the grandchild arrives. Deciding launch from
registered state costs a cycle on the 22-cycle path, so the fix has to come
from elsewhere in the table, for example by predicting the last arrival from
the request that the top sends.

Neither partition is within the 50 ps that the trial netlist allows, and
``rfu_area`` alone measures 110 to 190 ps over the cycle in each of its four
stages in a standalone run with ideal wires. These are the next RTL work.

Top level
---------

The top was placed on commit b294579 with the partitions' LEF abstracts and
Liberty models from these placements, which makes its timing an estimate
twice over. The floorplan report gives::

    die_um 471.744 x 205.740
    aspect 2.29
    north_channel_um 11.748
    middle_channel_um 11.544
    south_channel_um 11.808
    west_channel_um 11.232
    east_channel_um 11.556

Every channel is within 12 um and the die is close to 2:1. The top's 32,136
cells (18,786 logic, 5,772 flops) sit in the channels at 25.9% of the free
core. WNS is -664.8 ps. The worst path starts at ``u_slice2/rec_valid`` and
ends at ``u_output.out_box[187]``: a record from the south-west slice crosses
the die to the output flop at the east edge in one cycle, through the round
robin and a 4-way select. The fix is a record stage per slice pair in the
north and south channels, paid for elsewhere in the 22-cycle table.

Not done in these runs: clock tree, hold repair, routing and IR drop.

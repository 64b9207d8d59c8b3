Third pass: partitions with the channel pins
============================================

Both partitions were built again from synthesis with the pin scripts of
f26f87d, which lay out their ports for the top's channels. Three changes
went in first (88c0632), and a fourth (1842385) came from the slice's
gate-level failure while the runs were going.

Changes
-------

* **Earliest input arrival.** The slice's worst path in its sign-off run
  began with a delay cell that hold repair had put on the ``wr_addr[0]``
  port (HB4xp67, 117 ps at SS), because every data input was allowed to
  arrive at 0 ps. Each data input is driven by a flop of the top, whose
  clock to output is at least 26.8 ps at the fast corner, so the partitions'
  constraints now give those inputs 25 ps as their earliest arrival.
  Control and scan inputs keep 0.
* **Evaluator outline.** The evaluator held 8,979 um2 after global routing
  on a core 87.8 um wide (56.7%). The core is now 95.04 um wide, so the
  same area gives 52.4%.
* **Slew margin.** Repair at global routing keeps 10% inside the slew and
  load limits, since the slice's sign-off run found one pin at 323 ps
  against 320 after detailed routing.
* **Clock-gate test enable.** The slice's final netlist failed the resets
  run from every start at cycle 29,613, and the synthesized netlist passed.
  Treelet 45 of that run is the only one with ``test_mode`` at 1. The flow
  had joined every clock gate's test enable to ``test_mode``, so in that
  netlist all 57 gates of a slice stood open and their 2,477 flops reloaded
  in every cycle. Dumping every slice flop of both netlists under the same
  seed, the first difference was at 29,549 ns, one edge after
  ``test_mode`` rose, in 754 gated flops of slice 0 (the emitter's record
  box, the link queue, the lane's area box, the fetch entries). With the 57
  enables moved to ``scan_en`` in a copy of the flattened final netlist,
  the resets run passed from all ones and from seeds 1 to 3. The flow now
  takes ``scan_en``, which opens the gates for shift only, and the
  interface says what each test input does.

Evaluator
---------

The evaluator ran from synthesis to its clock tree at 88c0632 and from
global routing on at 1842385, at eight threads. The last two changes do not
touch it before the floorplan, so its database stands for 88c0632 with
the clock gates still on ``test_mode``.

=================================  ============  ============
figure                             r2 (d5d33e5)  r3 (88c0632)
=================================  ============  ============
synthesized cells                  54,877        54,877
core width (um)                    87.8          95.04
placed: WNS (ps)                   -29.2         -28.0
placed: utilization                52.2%         48.7%
tree: WNS (ps)                     -50.7         -29.6
tree: utilization                  56.4%         52.3%
global route: WNS (ps)             -45.1         -46.2
global route: hold at FF (ps)      +6.3          +9.7
global route: utilization          56.7%         52.7%
global route: SLVT share           25.1%         24.9%
global route: overflow             0             0
=================================  ============  ============

Before, the worst paths at global routing came from the read-lane ports
through a delay cell (``lane_box[503]`` into ``operand_box[3][311]``,
-43.8 ps, with an HB4xp67 of 141.5 ps on the port). Now the worst are
inside the area units (``unit_box[0][90]`` into ``near_exp``, -46.2 ps),
where the first pass had them too.

Detailed routing, at eight threads on a machine also running the slice and
CI, went from 33,207 markers after its first pass (34,401 in the second
pass's attempt) to 8,979 and 8,195, at 47 to 52 minutes a pass and 25 GB
at the peak. Since the third pass took only a tenth off, the run was
stopped there. The markers of the third pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    CutSpcTbl            0      0      0      0    110      0     58      0      7
    EOL                  0    762      0    150      0     67      0      4      0
    Metal Spacing      135    199      0    931      0     60      0      7      0
    Short                0    461      5    271      0     66      0      3      0
    eolKeepOut           0   4011      0    469      0    291      0     18      0

Two thirds are on M2, most of them end-of-line keep-outs, which on this kit
come from wires crowded next to cell pins. The slice, at 48% with far
fewer small cells, went from 14,382 to 2,664 in the same two passes. The
global route used 84,368 um of M2 against 209,452 um of M3, so the
evaluator's next route should be judged with more of M2 held back for pin
access, and with the area units' local density looked at in the
congestion map, before detailed routing starts again.

Slice
-----

The slice ran from synthesis at 1842385, at six threads. It placed at
+1.8 ps (45.3%) and reached -12.7 ps after the clock tree (48.2%, hold at
FF +10.0 ps), against -0.2 and -8.8 ps in the second pass. Setup repair at
global routing ended at -13.9 ps (-23.7 ps before) with 109 hold buffers.
The stage then stopped in its last incremental route, after 96 minutes::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 4%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first route of the stage had no overflow (32% of the resources used).
The 19 overflowed gcells all lie within about 3 um of the slice's
south-east corner, at 163 to 166 um in x and 1 to 7 um in y, and their nets
are the records (``rec_box``, ``rec_link``), the error outputs and the
write-lane inputs, the ports that the new pin script gathers at the end of
the edge next to the middle channel, with their port buffers. Each has an
overflow of 1 to 3 tracks on a capacity of 13 to 22.

The slice therefore has no routed database with the new pins in this
pass. The top's own analysis (*Top level: crossings through the
evaluator*) also calls for the slice's write-lane and record pins to move,
so the next slice build changes that corner in any case.

What was not run
----------------

The slice's detailed route and sign-off with the new pins; any gate-level
run on a netlist built with the clock-gate fix; the evaluator's GDS and
sign-off, since its detailed route was stopped.

Seventeenth pass: the slice's last setup miss, and where the evaluator's global route loses its timing
======================================================================================================

The sixteenth pass left the slice 4.4 ps short of setup on one area-unit
endpoint, with every other sign-off item passing, and the evaluator's
global route at -259.4 ps. This pass closes the slice with a sizing stage
on the routed database and traces the evaluator's loss to the incremental
routes that follow its repairs. The RTL is that of 12fac29 throughout.

Slice: a wider margin in the routed repair
------------------------------------------

The first try gave the routed repair a setup margin of 20 ps, since its
repair had ended at +0.1 ps on the routed parasitics and the route of its
changes read -19.8 ps. It resized 305 cells and reached +19.9 ps, but its
incremental route stopped on the same pin as before::

   eco: no access point on u_link_queue.commit_parent\[5\]$_DFFE_PP_/SI

so the stage routed every net again. That route read -52.3 ps, and after
the swaps -52.9 ps, with three resized cells reverted. The change was not
kept, and the database of the sixteenth pass was put back.

Slice: a sizing stage
---------------------

The worst path runs through 25 gates from ``area_box[186]`` to
``pick_hi[0][2]``, all SLVT, with the flop's QN at x1 driving 6.5 fF and an
OR4x1 at 52 ps. The swaps had asked for five such resizes and reverted
them, since a resize needs new wires. A new stage, ``size``, runs after the
swaps on their database. It reads the repaired route's extraction, which
the swaps leave valid, lets ``repair_timing`` size up and swap to 10 ps
above zero, and legalizes and routes again only the resized cells, their
nets and their neighbours' nets:

==========================  ========  =====
                            setup     hold
==========================  ========  =====
after the swaps             -4.4 ps   +8.7
after sizing (estimate)     +6.9 ps   +7.6
==========================  ========  =====

The repair made 123 changes, 36 of them resizes (85 nets taken up). The
first detailed route of those nets stopped in its third pass on the same
scan pin, although neither the flop nor its neighbours had moved. The level
now lists that flop in ``flow/rfu_slice/size_take_up.txt``, and the stage
takes up its wires and its neighbours' as well. The second run routed with
no marker after five passes (44 minutes at 6 threads, 17.8 GB):

==============  ========  =======  ========  ===========  ====
stage           setup     hold     cells     utilization  SLVT
==============  ========  =======  ========  ===========  ====
final (16th)    -4.4 ps   +8.7     39,061    46.9%        14.8%
final (17th)    +6.9 ps   +6.4     39,061    46.9%        15.0%
==============  ========  =======  ========  ===========  ====

Setup is at SS and hold at FF. A first sign-off run (4b5b4f4) failed the
slack item only because the pending list still held the setup row
("nothing fails under the pending row"), and was stopped. The run after the
row was removed (ee253f7, RTL of 12fac29) ends::

   SIGNOFF PASS rfu_slice: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

with +6.9 ps of setup and +6.4 ps of hold, IR drop of 0.38% on VDD and
0.36% on VSS, mutants 28 of 30 and 18 of 20 in control, the bench, the 22
gate-level runs, equivalence, crossings, LVS and DRC on 36 of the 153
windows. ``runs/signoff.csv`` has its figures.

Evaluator: where the global route loses its timing
--------------------------------------------------

A copy of the global-route stage with probes after each step ran on the
evaluator's clock tree of the fifteenth pass, outside the repository:

=====================================  =========  ==========  ==========
step                                   WNS (ps)   TNS (ns)    slew pins
=====================================  =========  ==========  ==========
first route                            -55.3      -14.2       116
electrical repair, incremental route   -55.5      -18.1       47
setup and hold repair (no route yet)   -28.6      -4.4        6
incremental route of those repairs     -521.7     -55.6       98
electrical repair 1, incremental       -259.4     -26.8       83
electrical repair 2, incremental       -417.5     -39.7       52
electrical repair 3, incremental       -289.7     -44.5       32
electrical repair 4, incremental       -671.9     -55.4       84
=====================================  =========  ==========  ==========

The first electrical repair is the stage's last step today, so its row is
the stage's -259.4 ps. Further rounds do not converge. The loss comes from
the incremental route that follows the setup and hold repair, which ends
with congestion::

   [WARNING GRT-0115] Global routing finished with congestion.

The setup repair made 1,410 changes, and 1,334 of them were
threshold-voltage swaps. A swap keeps the cell's layout, but the global
router takes it as a changed instance and routes its nets again, so a
second probe barred the swaps from that repair, to leave them to the swap
stage after the detailed route. That was not the cause:

=====================================  =========  ==========  ==========
step, without swaps at global route    WNS (ps)   TNS (ns)    slew pins
=====================================  =========  ==========  ==========
setup and hold repair (no route yet)   -187.3     -20.0       56
incremental route of those repairs     -560.3     -123.6      183
electrical repair, incremental         -423.3     -87.5       185
=====================================  =========  ==========  ==========

Without swaps the repair took about 17 s a move against 2.6 s, stood at
-36.2 ps after 260 moves in the first probe, and with its moves cut to 250
in the second it ended at -187.3 ps, from a last move that it could not
take back. Its 112 resizes, 34 buffers and 309 hold buffers alone made the
incremental route lose 373 ps and 104 ns of TNS. The evaluator is at the
limit of its routing resources: the first route needs extra passes to
reach 0 overflow, and every incremental route after it ends with
congestion and detours. The block needs more room for its wires, which a
larger outline would also give its 52% utilization target (it ends at 54%
to 55%), or a route that rips up every net after the repairs. A probe of
the stage's own full reroute after the repairs (``GRT_FINAL_REROUTE``)
read -274.9 ps and 413 slew pins after that route (from -528.3 ps after
the incremental route before it), so a full route does not find the room
either.

Evaluator: a wider outline
--------------------------

A last probe ran the flow from the floorplan to global route in a copy of
the repository whose evaluator core is 103.68 um wide in place of 97.2 um
(the die 105.84 x 182.52 um), the width that the placed evaluator filled to
47.8% before the outline was narrowed. Both columns are from the flow's own
stage reports, at 8 and at 6 threads:

==============================  ===============  ===============
stage                           core 97.2 um     core 103.68 um
==============================  ===============  ===============
placement, utilization          50.4%            47.1%
clock tree, setup at SS         -26.8 ps         -14.9 ps
global route, setup at SS       -259.4 ps        -97.2 ps
global route, TNS at SS         -26.8 ns         -11.0 ns
global route, hold at FF        +7.1 ps          -26.6 ps
global route, utilization       54.0%            50.6%
==============================  ===============  ===============

The setup repair reached -19.4 ps, and the incremental route after it
still ended with congestion, but lost 78 ps in place of about 500. The
worst path is now inside the block, from ``feed_step[3]`` through a chain
of placement buffers that drive 26 to 33 loads (59 fF) to ``unit_box``.
The hold repair stopped at -27.4 ps on ``busy[1]`` (RSZ-0064, unable to
repair within the margin), having tried up to 54 buffers and kept one. Its
cause was not looked into. The wider outline meets the 52% +-3 target and moves
the die's width by 6.48 um, so it belongs with the top's floorplan and the
RTL freeze, and was not taken into the flow in this pass.

Not run
-------

The evaluator was not routed, and neither the hysteresis change nor the
top was run again. The slice's sign-off run used the command's default DRC
windows (36 of 153).

Seventh pass: the top's first detailed route
============================================

The top was taken from synthesis into detailed routing for the first time,
on the final views of both partitions. Its channels still cannot hold the
crossbars' traffic, so the route was meant to be dirty, there to show every
class of violation at the top and to give the checks of the whole hierarchy
final netlists to read. It did not get that far. The detailed router stopped
in its first pass on pins of the mirrored slices that lie off the top's M6
tracks, a fault of the slice's track grid that no setting of the top can
mend. The top therefore still has no routed database, GDS or sign-off run.
The SRAM models are typical only, so every timing figure through them is an
estimate.

Partition views
---------------

The slice's LEF and Liberty had come from its placed database, with an ideal
clock and no insertion delay. They were written again from the signed-off
slice database (the GDS that the slice's sign-off run read, same checksum),
one corner a session::

    make -f flow/rfu_top/abstract.mk LEVEL=rfu_slice NUM_CORES=4 views
    # rfu_slice from rfu_slice/final.odb, routed, extracted parasitics,
    # propagated clock; SRAM arcs rest on typical-only views (estimate)

The evaluator's views are those of its final database at 8fb404c
(*Sixth pass*).

Top stages
----------

``make -f flow/rfu_top/stages.mk NUM_CORES=10 gds`` up to global routing,
then ``NUM_CORES=12`` for detailed routing, at 3eede16 and the changes
below:

==============  ========  ========  ==========  ==========  ========  ======
stage           WNS (ps)  TNS (ns)  hold (ps)   overflow    cells     time
==============  ========  ========  ==========  ==========  ========  ======
placement       -138.4    -0.94     -19.7                   29,202    4.7 m
clock tree      -447.6    -68.57    -71.6 FF                39,320    8.4 m
global route    -606.1    -244.19   -185.2 FF   343,200     39,320    26.6 m
detailed route  stopped                                                   10.5 m
==============  ========  ========  ==========  ==========  ========  ======

Setup is at SS and hold at FF unless marked. The placement and tree
figures use placement parasitics and the global-route figure uses the
routed estimate. The detailed route stopped in its first pass
(``DRT-0255``, below) at a peak of 16.8 GB.

With the slice's routed view, the slices' clock pins need 219.5 ps of
insertion and the evaluator's 200.6 ps, and the top's own register tree
came to 660 ps. The tree stage delayed the partitions' taps to about 434 ps
so that each partition's registers see about 654 ps. The worst setup path
after the tree is the output stage's clock gate, whose enable comes from
``out_ready`` on the east edge with the port's 520 ps budget taken after the
registers' 662 ps of latency, and arrives over a 56 fF net at 668 ps of slew::

    662.2  clock network delay (propagated)
    520.0  input external delay
    ...
    1771.9 v _42013_/ENA (ICGx1_ASAP7_75t_SL)    slack -447.6

Global route
------------

With three repair passes the route kept 343,200 overflows, more than the
0-iteration probe of the sixth pass (188,494), as in the earlier probes,
where repair passes made the total worse::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      513529     284557   55.41%      17 /  3 /  88641
    M3      582056     360598   61.95%       3 / 32 / 150872
    M4      527794     267065   50.60%      12 /  3 /  45506
    M5      431708     140771   32.61%       2 / 18 /  33279
    M6      363555     122266   33.63%      10 /  2 /  13773
    M7      283633      64121   22.61%       1 /  7 /  11129
    Total  2702275    1239378   45.86%      45 / 65 / 343200

The first attempt stopped in the stage's repair. ``repair_design`` on the
routed estimate made no progress for 20 minutes, and a stack trace showed
it in ``FastRouteCore::getCongestionNets`` under ``updateDirtyRoutes``: with
incremental routing on, each new buffer makes the router search the
congested cells near it, and there were 20,000 of them. The stage now
counts the congested cells in its report and runs the repair and the
incremental route only when there are none. This top therefore has no slew
or hold repair after the tree, which shows in the 1,779 slew violations and
the hold figure above.

Detailed route
--------------

The first attempt stopped at once, since ``detailed_route`` no longer takes
``-bottom_routing_layer`` (``DRT-0509``); the layers come from the setup's
``set_routing_layers``. The second was stopped at 10% of the router's first
pass (2 min 47 s for that tenth), because four passes would not have ended
in the session. The stage now runs the first pass alone
(``DROUTE_END_ITER = 1``). That value is read only by the detailed route,
so the dates of the earlier stages' outputs were brought forward by hand
after the change instead of running them again.

The router stopped in its first pass, 10.5 minutes in, on ten nets in a
column of workers along slice 3's west edge::

    [ERROR DRT-0255] Maze Route cannot find path of net slice_rd_tag_in\[18\]
      in worker of routeBox ( 295260 15960 ) ( 299250 19950 ).
    ...
    [ERROR DRT-0255] Maze Route cannot find path of net slice_err_addr\[30\]
      in worker of routeBox ( 295260 95760 ) ( 299250 99750 ).

Pin access had already warned about the same copies, up to its limit of
1,000 messages, 583 of them on ``u_slice2`` and 417 on ``u_slice3``::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_slice3/wr_box[151]

The top's targets check now also holds every partition signal pin's centre
to the top's tracks of its layer (M4 from 12 nm at a 48 nm pitch, M6 from
16 nm at 64 nm). On the placed top, ``make targets-rfu_top STAGE=place``
shows the cause::

    PASS pins on tracks u_eval: 0 of 3217 signal pin shapes off the top's tracks (R0)
    PASS pins on tracks u_slice0: 0 of 915 signal pin shapes off the top's tracks (R0)
    PASS pins on tracks u_slice1: 0 of 915 signal pin shapes off the top's tracks (MY)
    FAIL pins on tracks u_slice2: 583 of 915 signal pin shapes off the top's tracks (MX)
    FAIL pins on tracks u_slice3: 583 of 915 signal pin shapes off the top's tracks (R180)

By layer:

=========  ===========  ==============  =====================
copy       orientation  M4 lane pins    M6 lane pins
=========  ===========  ==============  =====================
u_slice0   R0           332 on track    583 on track
u_slice1   MY           332 on track    583 on track
u_slice2   MX           332 on track    583 at 8 nm below
u_slice3   R180         332 on track    583 at 8 nm below
=========  ===========  ==============  =====================

The slice's own tracks start a quarter pitch in from its origin, as the
kit's track script makes them (12 nm on M4, 16 nm on M6), and its pins are
on those tracks. A copy flipped north to south puts a pin at the block's top
edge less its offset, so its pins sit a quarter pitch from the other end of
the pitch. An upright and a flipped copy can have both layers' pins on one
grid only if the M6 offset less the M4 offset is 0 or 8 nm modulo their
common 16 nm, in the top and in the block alike, and the kit's offsets
differ by 4 nm. The top's floorplan knew this. It places slices 2 and 3
with their M4 pins on track and took the 8 nm on M6 to be within the pin's
32 nm, but the router does not reach such pins through the crowded east
channel. The copy mirrored east to west (``u_slice1``, MY) keeps every
pin's height, so its pins stay on track.

This is case 20 of the design review. Putting every slice signal pin on
M4, where the present heights of all four copies are on track, does not
fit: the write-lane and record band by the middle channel holds about 20
pins a micron, and M4 has 20.8 tracks a micron. The fix is new track
offsets whose difference is 0 or 8 nm, for example half a pitch on both
layers (24 and 32 nm), in the slice, the evaluator and the top. The
evaluator's pins have the kit's offsets too, so both partitions have to be
built and signed off again. The evaluator is rebuilt anyway for the write
crossbar (*Sixth pass*), so the two changes go together. Neither fitted in
this pass.

A probe outside the flow ran the slice's floorplan and pin scripts on its
netlist with the M4 and M6 tracks moved to 24 and 32 nm (the kit's track
command wrapped, nothing written back). The pin placer put all 915 signal
pins on the new tracks (374 on M4, 541 on M6), and the SRAM placement
stepped each macro so that its first read pin lies on an M4 track (y at
1.176 um, 24 nm past a multiple of 48). With those offsets in the top as
well, an upright copy's origin and a flipped copy's top edge both have to
lie on a multiple of 0.192 um, which the top's floorplan can choose.

The same probe then ran the evaluator's floorplan and pin scripts (all
3,108 of its M4 and M6 pins on the new tracks), wrote both partitions' LEF abstracts, and
ran the top's floorplan stage on them with the same offsets, in a scratch
folder. The floorplan moved slices 2 and 3 down by 24 nm (to 11.712 um),
and the top's targets check passes on it::

    PASS channel u_slice2 u_slice0: 11.71 um (north-south), at most 12 um
    PASS aspect ratio: 465.3 x 208.2 um, 2.24:1 east-west, 1.75 to 2.25
    PASS pins on tracks u_eval: 0 of 3217 signal pin shapes off the top's tracks (R0)
    PASS pins on tracks u_slice0: 0 of 915 signal pin shapes off the top's tracks (R0)
    PASS pins on tracks u_slice1: 0 of 915 signal pin shapes off the top's tracks (MY)
    PASS pins on tracks u_slice2: 0 of 915 signal pin shapes off the top's tracks (MX)
    PASS pins on tracks u_slice3: 0 of 915 signal pin shapes off the top's tracks (R180)

Only the floorplans were probed. Nothing was placed or routed with the new
offsets, and the flow's scripts are unchanged.

Checks on the placed netlists
-----------------------------

On the placed netlists (this top's placement with the partitions' placed
netlists), ``make reset-sim-netlist STAGE=place`` passes (``RESET 103
samples checked, 0 unknown``) and ``make scan-check-rfu_top STAGE=place``
shifts all 16 chains (``33077 flops on chains, 33077 scan flops in the
netlist``, 1,541 s on one core).

What was not run
----------------

There is no final database for the top, so fill, extraction, IR drop, the
GDS merge, the top's sign-off run and the checks of the whole hierarchy on
final netlists (scan shift, reset simulation, flat timing, targets) were not
run. The flat-timing script was found to name sign-off's parasitics by the
corner's name, while sign-off writes them by process corner (``SS.spef``,
``FF.spef``); it now maps the one to the other. That was checked only on a
missing file (``cannot read file build/checks/rfu_top/missing.SS.spef``)
and by its self-test, not on real parasitics. The evaluator was not
changed in this pass.

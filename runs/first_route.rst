First routing pass of the partitions
====================================

This pass took both hardened partitions from placement through the new
clock tree, global routing and detailed routing stages, to find every class
of fault before the outlines are frozen. The slice ran on the RTL of commit
83f9ab8 and the evaluator on the RTL of commit ea5629f (the evaluator of
db51286), both in the outlines of this session: the slice with its SRAMs
upright (86.40 um tall) and the evaluator narrowed to 90.0 x 182.5 um. Timing
is at the slow corner with 5% OCV, 30 ps of setup uncertainty and a
propagated clock once the tree is built. The SRAMs have a typical view only,
so every figure through them is an estimate.

Stages
------

===============  ============================================  =================
stage            what it does                                  slice, evaluator
===============  ============================================  =================
clock tree       tree from the clock pin, BUFx12, M5 wire RC,  734 s, 588 s
                 SRAM clock pins on the register tree through
                 a buffer chain at the registers' mean
                 latency, setup and hold repair at both
                 corners with the scan enables free
global route     M2 to M6, repair on global-route parasitics,  724 s, 1,009 s
                 antenna check
detailed route   fill and decap in every flavour, then the     see below
                 router
===============  ============================================  =================

Figures
-------

=====================  ==========  ==========  ============  =========  ===========
level, stage           setup WNS   setup TNS   hold WNS      overflow   utilization
                       (ps)        (ns)        SS / FF (ps)
=====================  ==========  ==========  ============  =========  ===========
slice, placement       -105.4      -7.0        -11.7 (FF)               45.1%
slice, clock tree      -21.6       -0.21       21.0 / 10.0              48.3%
slice, global route    -22.5       -0.39       22.8 / 5.3    0          48.6%
evaluator, placement   -140.1      -53.7       -4.4 (FF)                50.7%
evaluator, clock tree  -78.0       -38.5       19.2 / 10.0              54.8%
evaluator, global rt.  -73.5       -37.7       14.4 / 10.0   0          55.0%
=====================  ==========  ==========  ============  =========  ===========

Both partitions route globally with no overflow, at 30% (slice) and 37%
(evaluator) of the routing resources. The slice's paths left after the tree
are in the first and second stages of ``rfu_area`` (``prod``,
``pair_distance``, ``last_distance``) and one error-address bit, all within
22 ps. The evaluator's are in its area units and the candidate unions.

Faults found and fixed
----------------------

Turned R90, the fakeram pins lie on M4 along a horizontal edge, and the
router reported DRT-0073 (no access point) on every macro, with or without
via-in-pin. The SRAMs now stand upright, mirrored so that their pins face the logic
(review case 17).

Fill placement stopped at once with the fill list of one flavour::

    [ERROR DPL-0050] No fillers found for RVTN.

The rows carry the implant of the cells beside each gap, so the fill and
decap cells of all three flavours are now listed (``flow/common/fill.mk``).

On the evaluator of the previous RTL (-300 ps), setup repair on global-route
parasitics held WNS at -302.5 ps on one clock-gate enable for 3,600 moves
(40 minutes) while TNS fell by a fraction of a percent. Setup repair now
stops after 800 moves at the tree and at global routing; the misses left are
RTL work.

The evaluator's first detailed route was killed by the kernel at 19 GB
(``Out of memory: Killed process 24168 (openroad.bin)``), with two other
detailed routes of the same size running beside it. A detailed route of the
evaluator needs about 20 GB, and of the slice about 11 GB, so no more than two
run side by side on this 48 GB machine.

Not done in this pass
---------------------

Detailed routing, the final database, the GDS and the whole sign-off run of
each partition are given below as far as they were reached. The top level
was not routed: its first global route (``top_first_route.rst``) overflowed,
and the fix changes the ports between the evaluator and the top (review case
18).

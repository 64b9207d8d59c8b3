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

Earlier pass on the RTL of 392a124
----------------------------------

Before the RTL changes above, the same stages ran on the committed RTL of
392a124, which missed 1.0 ns by 192 ps (slice) and 368 ps (evaluator) at
placement. Three findings of that pass shaped the clock-tree stage.

Hung on the nearest ungated leaf net, an SRAM clock pin was 115 um from its
driver, and hold repair stopped at the SRAM write data:

.. code-block:: text

   clkbuf_leaf_5_clk_regs/Y (BUFx12_ASAP7_75t_L)    slew 18.6   at 194.6
   u_box_high.u_macro/clk (fakeram_256x128)         slew 271.3  at 315.1
   library hold time 50.0                           slack -113.2 (VIOLATED)

No ungated leaf lies near the SRAM pins, because the flops around them are
behind clock gates. Each SRAM pin now has a chain of BUFx12 (one for every
50 um, the last at the pin, which loads 25 fF), fed from the register-tree
net that puts the SRAM nearest the registers' mean latency. The SRAM pins
then saw 16 ps of slew at 192 ps, against a mean of 177 ps at the fast
corner, and hold closed. Hold repair with plain buffers then took 2,777
buffers, most of them on scan paths, which put the slice at 44,113 cells,
over its bound of 44,000. With the kit's delay cells freed for hold repair
alone it took about 900 cells. The third finding was the R90 pin access
above, which this pass met first.

=======================  =========  =========  ============  ========  =======
slice (392a124)          setup WNS  setup TNS  hold WNS      overflow  cells
                         (ps)       (ns)       FF / SS (ps)
=======================  =========  =========  ============  ========  =======
clock tree, leaf hook    -110.1     -13.9      -113.2 / -63            45,355
clock tree, chain        -111.2     -19.5      4.2 / 11.3              44,113
clock tree, delay cells  -110.8     -19.7      10.0 / 18.8             43,039
placement, upright       -281.7     -348.5     -9.3                    40,994
clock tree, upright      -142.0     -53.1      4.2 / 11.0              43,734
global route, upright    -189.7     -126.4     10.0 / 21.6   0         43,850
=======================  =========  =========  ============  ========  =======

The R90 rows stopped at pin access. Upright, the read data crosses the slice
from the west edge, which took placement slack from -191.9 to -281.7 ps on
this RTL. The evaluator reached global route: clock tree -200.0 ps, hold 10.0
ps, 80,401 cells (5,563 hold cells), 32.5 minutes and 2.2 GB on four
threads; global route with no overflow and no antenna violation, -294.5 ps
at the slow corner, and one operand flop at -14.4 ps hold and -45.9 ps setup
at the fast corner, behind a gated branch whose first buffer drove a 39 fF
net (92 ps). Neither partition finished detailed routing in this pass: the
runs were terminated (signal 15) at 30 and 60% of the first pass, with 2,620
and 5,488 markers in the slice and 11,851 in the evaluator. On six threads
the slice's first pass stood at 30% for 20 minutes at 600% CPU, while on two
it had reached 60% in 11.

Detailed routing of the slice
-----------------------------

The slice's detailed route ran on four threads for 71 minutes in 14.9 GB.
The router's passes left 13,972, 2,415, 1,982, 115, 1 and then 0 markers::

    [INFO DRT-0199]   Number of violations = 0.

On the flow's own extraction of the routed slice, setup at the slow corner
is -79.9 ps (TNS -1.0 ns) and hold at the fast corner +4.4 ps. The worst
endpoints are the area unit's box copy (``u_lane.area_box``), which is loaded
from the write-lane port: the copy's flops sit by the area unit, far from the
port, so the wire goes into the port's budget. They should stand by the port,
as ``stage_box`` does. The GDS merge took 7 s and leaves the fakeram cells
empty, since the platform ships no layout for them.

Not done in this pass
---------------------

The evaluator's detailed route was ended twice, once by the kernel for memory
and once by a signal from outside the flow while at 40% of its second pass
(26,171 markers), and was not finished. The top level was not routed: its
first global route (``top_first_route.rst``) overflowed, and the side-edge
results of ``top_channels.rst`` reduce but do not remove that (review case
18). 
Sign-off run of the slice
-------------------------

``signoff run signoff/rfu_slice.toml`` on the routed slice (commit d7448ca,
eight jobs, 11 minutes) ended::

    SIGNOFF FAIL rfu_slice (not signed off): 23 passed; failed: mutants,
    gatesim, slack, electrical, record

===================  ===========================================================
check                result
===================  ===========================================================
slack                setup -96.2 ps at SS (266 of 9,637 endpoints), hold +4.4 ps at FF
electrical           8 pins over the 320 ps slew limit; 121 ports without a buffer
gatesim              every run fails from random start states on the evaluator's
                     arrival-flag assertion (rfu_eval.sv:279)
mutants              23 of 30 in the slice's own draw
record               no row in runs/signoff.csv
ir                   0.38% (2.65 mV), within 0.6%
drc, lvs             pass (13,492 markers in rules that stock blocks break too)
clocks               skew 71 ps, latency 304 ps
===================  ===========================================================

Equivalence, the RTL check, structure, crossings, the grid, routing,
macros, corners, parasitics, power, the SDC checks and coverage pass. The
misses are rows of ``tb/pending``.

The pictures ``pictures/rfu_slice_global_route.png`` and
``pictures/rfu_eval_global_route.png`` show both partitions after global
routing, fill left out.

Earlier pass on the RTL of 392a124
----------------------------------

Before the RTL changes above, the same stages ran on the committed RTL of
392a124, which missed 1.0 ns by 192 ps (slice) and 368 ps (evaluator) at
placement. Three findings of that pass shaped the clock-tree stage.

Hung on the nearest ungated leaf net, an SRAM clock pin was 115 um from its
driver, and hold repair stopped at the SRAM write data:

.. code-block:: text

   clkbuf_leaf_5_clk_regs/Y (BUFx12_ASAP7_75t_L)    slew 18.6   at 194.6
   u_box_high.u_macro/clk (fakeram_256x128)         slew 271.3  at 315.1
   library hold time 50.0                           slack -113.2 (VIOLATED)

No ungated leaf lies near the SRAM pins, because the flops around them are
behind clock gates. Each SRAM pin now has a chain of BUFx12 (one for every
50 um, the last at the pin, which loads 25 fF), fed from the register-tree
net that puts the SRAM nearest the registers' mean latency. The SRAM pins
then saw 16 ps of slew at 192 ps, against a mean of 177 ps at the fast
corner, and hold closed. Hold repair with plain buffers then took 2,777
buffers, most of them on scan paths, which put the slice at 44,113 cells,
over its bound of 44,000. With the kit's delay cells freed for hold repair
alone it took about 900 cells. The third finding was the R90 pin access
above, which this pass met first.

=======================  =========  =========  ============  ========  =======
slice (392a124)          setup WNS  setup TNS  hold WNS      overflow  cells
                         (ps)       (ns)       FF / SS (ps)
=======================  =========  =========  ============  ========  =======
clock tree, leaf hook    -110.1     -13.9      -113.2 / -63            45,355
clock tree, chain        -111.2     -19.5      4.2 / 11.3              44,113
clock tree, delay cells  -110.8     -19.7      10.0 / 18.8             43,039
placement, upright       -281.7     -348.5     -9.3                    40,994
clock tree, upright      -142.0     -53.1      4.2 / 11.0              43,734
global route, upright    -189.7     -126.4     10.0 / 21.6   0         43,850
=======================  =========  =========  ============  ========  =======

The R90 rows stopped at pin access. Upright, the read data crosses the slice
from the west edge, which took placement slack from -191.9 to -281.7 ps on
this RTL. The evaluator reached global route: clock tree -200.0 ps, hold 10.0
ps, 80,401 cells (5,563 hold cells), 32.5 minutes and 2.2 GB on four
threads; global route with no overflow and no antenna violation, -294.5 ps
at the slow corner, and one operand flop at -14.4 ps hold and -45.9 ps setup
at the fast corner, behind a gated branch whose first buffer drove a 39 fF
net (92 ps). Neither partition finished detailed routing in this pass: the
runs were terminated (signal 15) at 30 and 60% of the first pass, with 2,620
and 5,488 markers in the slice and 11,851 in the evaluator. On six threads
the slice's first pass stood at 30% for 20 minutes at 600% CPU, while on two
it had reached 60% in 11.

Not done in this pass
---------------------

Detailed routing, the final database, the GDS and the whole sign-off run of
each partition are given below as far as they were reached. The top level
was not routed: its first global route (``top_first_route.rst``) overflowed,
and the fix changes the ports between the evaluator and the top (review case
18).

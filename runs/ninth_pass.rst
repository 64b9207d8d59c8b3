Ninth pass: the evaluator on the half-pitch grid, and a routed top
=================================================================

This pass finishes the evaluator on the half-pitch track grid and takes
the top through the first pass of its detailed route, its final database
and GDS, and its first whole sign-off run. The top's route is as dirty as
the eighth pass said it would be, since its channels still hold more
traffic than they have tracks. The area unit's first stage is shortened in
the RTL at the same latency, which the evaluator's sign-off run asks for;
it is landed after the runs below, which are all on the RTL before it. The
SRAM models are typical only, so every timing figure through them is an
estimate, and the top's figures also rest on the partitions' views.

Evaluator
---------

The routed repair ran from the routed database of 56131d6 with every
signal wire taken up from the start (``ECO_REROUTE_ALL=1``), since the
incremental route had stopped on ``DRT-1231`` in the eighth pass. From
-203.9 ps of setup and +2.4 ps of hold it added 59 slew buffers and 92 hold
buffers, as before, and the route of all nets ended with no marker (27,752,
4,771, 3,684, 143, 17, 7, 6, 6, 0) in 74.5 minutes at 10 threads, peaking at
31.9 GB.

The threshold-voltage stage then stopped on its own layout check::

    Error: vt_choose.tcl, 67 VT swap: hold31395 changed from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL

The swap takes any buffer of the same function, not only the same cell in
another flavour. Lifting the platform's bar on the ``*xp*`` cells for the
swap did not change its choice (6bd24dd), so the stage now leaves the
3,813 hold buffers alone (768c72b), which also keeps a faster hold buffer
from undoing the hold repair. It then swapped 2,192 cells and took setup
from -124.4 to -90.2 ps and TNS from -70.7 to -9.0 ns. The final database
has 75,707 cells at 51.4% utilization and 23.1% SLVT, and
``make targets-rfu_eval`` and ``make scan-check-rfu_eval`` pass on it (4
chains, 187 s). Its LEF abstract equals the one that the top was placed on,
and its Liberty models were written again, one corner a session.

From a clean worktree of 768c72b::

    signoff run signoff/rfu_eval.toml --out build/signoff/rfu_eval -j 8 --record
    SIGNOFF OPEN rfu_eval (not signed off): 22 passed; open: mutants, slack, clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A first run beside the top's detailed route lost its routing check to the
memory limit (``openroad exited with -9``) and was run again once the
route had ended, which gave the line above in 24 minutes. Against the run of 8fb404c on the kit's
grid:

=========================  ===================  ===================
item                       8fb404c              768c72b
=========================  ===================  ===================
setup at SS                -67.6 ps             -90.2 ps
crossings at SS            -27.7 ps             -21.6 ps
hold at FF                 +5.4 ps              +7.4 ps
port skew at SS            62.9 ps (2 regs)     66.7 ps (8 regs)
clock slew at TT           94.5 ps (22 pins)    77.4 ps (23 pins)
slew pins at SS            37                   9, all under 0.34 ns
control mutants            10 of 20             10 of 20
power                      8.66 mW              8.55 mW
DRC, LVS, routing, IR      pass                 pass
=========================  ===================  ===================

The worst setup paths are again the first stage of the second area unit
(``unit_box[0][220]`` into ``g_unit[1].u_area.near_exp[0][7]``, then its
``far_window`` flops), where every cell is SLVT already.

Area unit
---------

The first stage of ``rfu_area`` now aligns both operand orders side by
side and picks the result after the shift, with one adder window for
addition and subtraction, and its near path subtracts both alignments and
picks the difference by a test that needs no carry chain. Stages 2 to 4,
the ports and the latency are unchanged. The area vectors, the unit tests,
the model tests and the top-level bench pass, and a random comparison of
about 14 million boxes against the previous RTL, outside the repository,
found no difference in the area or the extents. ``make function`` on it
gives the same bench, coverage and mutant results as before (25 of 30, the
same survivors).

Both partitions were taken on from their placement in a build folder of
their own (4 threads at placement, 3 to 6 after):

=====================  ==================  ==================
figure                 before (56131d6)    after (6b322ee)
=====================  ==================  ==================
evaluator, placement   -59.4 ps            +2.1 ps
evaluator, tree        -89.2 ps            -19.6 ps
evaluator cells        75,154 at the tree  73,055 at the tree
evaluator synthesized  60,324              63,093
slice, placement       +0.3 ps             +4.1 ps
slice, tree            0.0 ps              -6.3 ps
slice, global route    -23.4 ps            -1.0 ps
slice cells            40,493 at route     38,439 at route
slice utilization      48.4% at route      46.7% at route
=====================  ==================  ==================

The evaluator's worst path at placement is now the record crossing
(``through_record_in[176]`` to ``through_record_out[176]``), and after
its tree the area unit's second stage (``far_window`` into the product).

The evaluator's global route then stopped on 120 overflows, all of 1 to 4
tracks and all at its east edge, where the east result copy has 220 pins
within 12 um (``east_res_y_box`` and its links). Allowed to go on
(8e5844b), the stage's incremental route after the slew repair had not
ended after 23 minutes on one core, as the top's had not on its congested
route, and it was stopped; the stage stops on overflow again (97dc6f1). The
hotspot has to be relieved in the evaluator's placement before it is built
on the new RTL. A first probe with a partial blockage (40%, 3 um deep)
over both result-copy pin bands stopped in legal placement
(``DPL-0033``), because the blockage covered the edge rows' end cells; it
was not run again in this pass. Both partitions have to be built and signed off again on
it; the slice's sign-off of 6742f83 stands for its RTL only.

Top
---

The top was built again from synthesis at 7cda178, on the slice's final
views of 6742f83 and the evaluator's LEF (the same as its final LEF) with
its Liberty of 8fb404c, since the evaluator's repair was still running. The
final stage read the evaluator's new Liberty models.

==============  ========  ========  ==========  ==========  ========  ======
stage           WNS (ps)  TNS (ns)  hold (ps)   overflow    cells     time
==============  ========  ========  ==========  ==========  ========  ======
placement       -86.7     -0.17     -19.1                   29,302    5.5 m
clock tree      -207.0    -39.02    -64.0 FF                39,402    14.4 m
global route    -459.1    -217.32   -198.7 FF   348,177     39,402    31.0 m
final           -737.4    -473.22   -295.6 FF               39,402    4.0 m
==============  ========  ========  ==========  ==========  ========  ======

The detailed route now stops after its first pass (``DROUTE_END_ITER =
0``, 7cda178). At 12 threads the pass took 72.6 minutes, peaked at 31.5 GB
and left 3,089,716 markers::

    Viol/Layer     M2      V2      M3      V3      M4      V4      M5      V5      M6      V6      M7
    Short       43849   18628   92910   21428  131721   30832  107910   36379  250499  103263  151230
    eolKeepOut  16439       0   34001       0  331489       0  240540       0  576886       0  348039
    CutSpcTbl       0       0       0   63131       0   79758       0   80386       0  149346       0

Reading the wires of the final DEF by layer, the router laid 138 mm of M7
over the partitions and 62 mm of M6 there, where the partitions' own M6
lies, against 33 mm of M7 and 64 mm of M6 in the channels. The global
route, by contrast, kept M7 almost empty (5,680 of 693,762 guide boxes, 77
of them over a partition), and its overflow sits mostly over the
partitions, where the reported cells have no capacity left (of the first
20,000 overflowed cells in its report, 9,244 horizontal and 9,405 vertical
ones there have a capacity of 0). Over a
partition the top has only M7, which runs north to south, so a net in a
vertical channel can reach it only where a horizontal channel meets that
column; M7 over the slices gives the vertical channels no room. The
traffic along the vertical channels has to shrink, as the eighth pass
concluded.

The final stage placed fill, extracted the wires and ran the drop
analysis with the partitions' power from their sign-off runs (25.83 mW a
slice, 8.66 mW the evaluator, ``flow/rfu_top/power.mk``): 1.77% on VDD and
1.83% on VSS, against the top's 1.4%. The detailed route's shorts are in
the extracted network as well, so the figure stands only for this route.
The GDS merge with both partitions' GDS took 36 s.

The clock trunk's buffers carry their output nets' names, and Icarus
rejected the first final netlist (``'clk_trunk_east' has already been
declared in this scope``), so the scan and reset simulations could not
run. The final stage now gives such nets a suffix (46c311b); the final
stage and GDS were run again on the routed database.

Checks on the final netlists
----------------------------

On the final databases of this pass (top 46c311b, evaluator 768c72b,
slice 6742f83):

- ``make reset-sim-netlist``: RESET PASS, 103 samples, no unknown control
  output.
- ``make targets-rfu_top``: passes (SLVT 7.4%, channels 11.23 and
  11.71 um, aspect 2.24:1, every partition pin on the top's tracks).
- ``make scan-check-rfu_top``: every one of the 16 chains shifts its
  pattern through (33,077 scan flops, all on chains), 1,580 s on one core.

Sign-off of the top
-------------------

The top's first whole sign-off run started from a clean worktree of
46c311b at 12 jobs::

    signoff run signoff/rfu_top.toml --out build/signoff/rfu_top -j 12 --record

It did not end. In its DRC step, on the 92 windows that the deck had run,
the command's own process grew to 45 GB and the kernel killed it::

    Out of memory: Killed process 1016 (python3) total-vm:48893640kB, anon-rss:44939340kB

so it wrote no report and no verdict, and ``lvs``, ``levels`` and
``record`` had not run. A check that cannot run fails, so the top's DRC
stands failed; on this route it cannot end on this machine, and it waits
for a top that routes. The items that had ended, by their log lines:

=============  =========  ==================================================
check          result     figure
=============  =========  ==================================================
lock, design   pass
size           pass       the partitions' cells not counted
placement      pass
structure      fail       16 unread inputs (``in_area``), not listed
crossings      fail       70 crossings between clk and ring_clk, not listed
equiv, rtl     pass
grid, macros   pass
bench          pass       16 of 16
coverage       pass
gatesim        pass       24 of 24
power          pass       each slice at 25.83 mW and the evaluator at 8.55 mW
parasitics     pass
corners, sdc   pass
constrained    pass
exceptions     pass
slack          fail       setup -728.5 ps at SS (sequencer lane flops into
                          the evaluator), hold -291.0 ps at FF, output setup
                          -181.0 ps (``tl_done``), pulse width -428.8 ps
electrical     fail       3,285 slew pins at SS (to 1.739 ns), 10 load pins
clocks         fail       clock slew 832.6 ps at TT (2,571 pins), port skew
                          309.6 ps at SS
ir             fail       1.62% on VDD, 1.56% on VSS, against 1.4%
routing        fail       shorts on every cut layer V2 to V6 (2,863 to 5,586
                          each) and spacing on M2 to M7
mutants        open       25 of 30, as listed
drc            fail       killed for memory, no verdict
=============  =========  ==================================================

Structure and crossings were the configuration's: the top had never run
them, and its configuration listed no crossing and no unread input. The
entries now name each crossing with its scheme and reason (e2324af), and
``signoff run signoff/rfu_top.toml --only structure,crossings`` on the same
final database passes both (8 of 8 crossing items, the 16 unread inputs
listed). The rest follow from the route: the shorts give the routing,
slew, clock and timing figures, and the drop analysis reads the shorted
network as well.

``lvs`` and ``levels`` were then run by themselves (``--only lvs,levels``, their own
output folder, 4 jobs). Tracing the GDS of the shorted route, the
command's process again grew past 45 GB and was killed for memory, so the
top's LVS stands failed for the same reason as its DRC, and ``levels``
did not run. It could not pass in any case while the evaluator's own run
is OPEN.

Flat timing
-----------

``make flat-timing`` reads the sign-off command's netlists and parasitics
of all three levels (top 46c311b, evaluator 768c72b, slice 6742f83), each
slice copy with its own SPEF:

=============  ==========  =========
run            setup (ps)  hold (ps)
=============  ==========  =========
func, slow     -821.0      -206.0
func, fast     -361.8      -298.5
shift, slow    +3,415.9    -196.3
shift, fast    +3,613.6    -285.6
=============  ==========  =========

The top's own paths decide these figures, so they say nothing yet about
the partitions inside the hierarchy.

What was not run
----------------

The top's detailed route past its first pass, its repair after global
routing, and the DRC, LVS and levels checks of its sign-off run, which
could not end on this route. Neither partition was built or signed off on
the shorter area unit past the probes above. The top was not placed again
on the evaluator's final Liberty models. The late changes and RTL freeze
were not started.

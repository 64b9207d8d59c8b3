Fifth pass: threshold-voltage swaps on the routed slice, evaluator pin access
=============================================================================

The slice went on from the fourth pass's repaired routed database, with
two new flow stages after the routed repair. The evaluator was built again
from synthesis with cells barred that its router could not reach. The SRAM
models are typical only, so every timing figure through them is an
estimate.

Slice: setup closed by swaps alone
----------------------------------

After the routed repair of the fourth pass the slice missed setup by
3.1 ps on 9 endpoints, all of them behind ``u_lane.box_addr`` and the
``wr_addr`` inputs. A trial session on the final database's extracted
parasitics ran the same setup repair again and closed it with one cell
swapped from RVT to SLVT. In the kit, the L, R and SL versions of a cell
share one layout and differ only in their implant layers, so a swap leaves
every wire in place, needs no routing and keeps the extracted parasitics
exact.

Two stages now follow the routed repair:

* ``vt_choose`` extracts the repaired database, reads the constraints on
  those parasitics, and runs setup repair with swaps as its only move and a
  margin of 5 ps. It checks that every changed master is the same cell in
  another threshold flavor, and writes the list of swaps.
* ``vt_swap`` applies that list to the repaired database in a session of
  its own, because extraction drops the router's patches from the wires in
  memory (see *Fourth pass*).

The first version read the constraints before the parasitics. It swapped
15 cells and read +5.1 ps, but sign-off read -2.7 ps on an input path
(``wr_addr[4]`` to ``u_state.kill_row[4]``). The port delays count from
the registers' mean clock arrival, which the constraints measure as they
are read: without the wires the SDC took another reference register, and
the input paths moved with it. Read after the parasitics, the stage saw
that path, swapped 23 cells and stopped at +2.4 ps, short of its margin on
one clock-gate enable (``wr_valid`` to ``_62568_/ENA``) with no faster
flavor left on the path. The final stage now also reads the constraints
again after its extraction, so its report measures the ports as sign-off
does.

==========================  ==================  ==================
figure (extracted)          after routed        after swaps
                            repair (e76ff26)
==========================  ==================  ==================
setup WNS, slow (ps)        -3.1                +2.4 (sign-off +2.5)
setup TNS, slow (ps)        -14.1               0
hold WNS, fast (ps)         +9.5                +9.5
cells changed                                   23, RVT to SLVT
SLVT share                  16.1%               16.2%
run time                                        2 min at four threads
==========================  ==================  ==================

Slice sign-off
--------------

``signoff run signoff/rfu_slice.toml`` on that database gives **SIGNOFF
PASS** with 28 checks passed (setup +2.5 ps at SS, hold +9.5 ps at FF,
DRC, LVS, routing, IR drop, gate-level runs, crossings, equivalence,
mutants and coverage among them) and six not applicable. The project's own
scripts on the final netlist pass as well: the scan shift through both
chains (2,328 flops each, 2,584 shift cycles) and the targets (SLVT 16.2%
of 40,329 cells, utilization 48.2% against 46% within 3 points).

Evaluator: pin access
---------------------

The fourth pass's detailed route of the evaluator left 8,714 markers after
its second pass. A first pass of the same database run again here, with
its marker report, put the markers on M1 and M2 over the cells beneath
them:

==========  ==============  ==============  =====
master      share of the    share of the    ratio
            M1/M2 markers   cells
==========  ==============  ==============  =====
AO221x1     68.8%           5.2%            13.1
AO222x2     11.7%           2.1%            5.5
OA33x2      3.6%            0.5%            7.2
OA222x2     0.7%            0.3%            2.7
AO33x2      0.2%            0.0%            6.2
SDFHx1      2.3%            7.9%            0.3
BUFx2       0.1%            18.3%           0.01
==========  ==============  ==============  =====

These cells carry five or six input pins on every M1 track of a cell 10 to
12 tracks wide, so pins of neighbouring cells leave M2 no room for its
end-of-line spacing. They are now barred from synthesis and repair in the
evaluator (``PIN_ACCESS_DONT_USE``), and the cell padding and the M2
adjustment of the fourth pass are dropped, since they had left the markers
as they were and cost timing. Synthesis maps the operand multiplexers to
AO22x1 and AO32x1 in their place: 60,644 cells (53,354 without buffers and
ties, against the size check's 57,000), 7,412 um2.

==========================  ==============  ==============
figure                      r4 (7e33b0c)    r5 (806ae30)
==========================  ==============  ==============
placed: WNS (ps)            -36.4           -40.2
placed: utilization         49.8%           51.1%
tree: WNS (ps)              -39.5           -49.8
global route: overflow      0               0
global route: resources     55.5%           49.8%
global route: M3 usage      69.7%           64.1%
global route: utilization   53.8%           55.0%
router, first pass          33,044          31,407
router, second pass         8,714           6,927
==========================  ==============  ==============

The global route's closing estimate read -353.7 ps against -89.8 ps at the
end of its setup repair. The worst path runs from a result flop to both of
its port copies, on the west and the east edge, and its net
(``net21110``, 115 um between its pins) carried 66 fF after the last
incremental route. Routed again from scratch in a trial session, the same
net carried 22.5 fF and the worst path read -183.8 ps, so the incremental
route's detours, not the placement, made most of that figure.

Evaluator: first clean detailed route
-------------------------------------

The router, at twelve threads, went on past the second pass where the
third and fourth passes had been stopped:

    31,407  6,927  5,740  538  191  129  72  72  12  12  12  3  3 ... 1  0

It reached 0 markers in 62 minutes (28.5 GB peak). The third pass of the
router, which raises the cost of every marker, took it from 5,740 to 538,
so the earlier runs, stopped after their second or third pass at about
8,000, were not stalled as we had read them. Barring the cells above took
20% off the second pass's markers and 35% off the M2 end-of-line
keep-outs of the first, and made the third pass reachable in the time at
hand, but we have no run of the fourth pass's setup past its third pass
to say how much of the convergence it bought.

Evaluator: routed repair and threshold swaps
--------------------------------------------

The routed database read -258.9 ps of setup on extracted parasitics, TNS
-52.5 ns, and +1.1 ps of hold. The routed repair (setup, slew and hold)
changed 1,726 cells and routed 3,983 nets again (20,172, 1,556, 977, 28, 3
and 0 markers in 48 minutes, 31.7 GB), and the extracted WNS then read
-476.0 ps: the rerouted nets took detours around the wires left in place.
The threshold swaps moved 1,932 cells to a faster flavor and ended at
-411.5 ps, hold +7.3 ps at FF and SLVT 25.4%.

Evaluator sign-off (806ae30)
----------------------------

The first whole sign-off run of the evaluator, in both modes at every
corner, on that database:

=============  ======  ==================================================
check          result  figure or cause
=============  ======  ==================================================
drc            pass    38 of 190 windows; 15,397 markers in rules that
                       stock blocks break too
lvs, routing   pass    router markers 0
grid, equiv,   pass
crossings,
constrained,
sdc,
exceptions
slack          fail    setup -406.9 ps inside, -411.3 ps at the result
                       ports; hold -303.3 ps on 22 scan paths
clocks         fail    port skew 272.9 ps, clock slew 70.1 ps at TT
electrical     fail    slew 1.367 ns on 227 pins of the result nets
structure      fail    34 constant outputs and 80 unread inputs unlisted
bench and the  error   the configuration named no SRAM, so the top-level
runs on it             bench did not build
=============  ======  ==================================================

The hold misses all end on registers behind three clock gates whose
enable synthesis had reduced to a constant 1 (``have`` and its
neighbours). The timer passes no clock edge through such a gate, so the
flow's own reports and hold repair never timed those registers (its final
report read +7.3 ps of hold), while sign-off times them, and the tree
builder had put 17 delay buffers ahead of one of the gates. The same
registers fail the port-skew check.

The constant outputs are N's area field in both copies of N's link word
and the sign bit of R''s area, and the unread inputs are the issue's area
field, the lanes' valid and tag (the operand slots load on
``slot_arrive``) and the lanes' parent fields. Both lists now stand in the
evaluator's configuration with their reasons, as do the two SRAMs for the
bench. A run of ``structure`` and ``bench`` alone then passed both (the
bench's 14 items, with the same 2,454-cycle worst treelet). Gate-level
runs, power, IR drop, coverage and mutants have not run on the evaluator.

Evaluator: routed repair without setup repair
---------------------------------------------

Since the rerouted nets had cost more than the setup repair gained, the
evaluator's routed repair now mends slew and hold only
(``ECO_SETUP_REPAIR`` = 0) and leaves setup to the threshold swaps. Run
again from the same routed database:

==============================  ==================  ==================
figure (extracted, slow)        with setup repair   slew and hold only
==============================  ==================  ==================
cells changed, nets rerouted    1,726, 3,983        142, 143
after the repair: WNS, TNS      -476.0, -153.4 ns   -506.1, -65.4 ns
after the swaps: WNS, TNS       -411.5, -79.7 ns    -441.3, -18.8 ns
endpoints that miss             780                 590
hold (fast)                     +7.3 ps             +6.9 ps
SLVT share                      25.4%               23.4%
==============================  ==================  ==================

TNS falls to a quarter, and the worst path is 30 ps worse: it is again a
result flop driving its two port copies, whose 71 slew buffers the repair
placed along the detoured nets. That path needs the RTL change above, not
a flow setting.

Evaluator sign-off (cd20564)
----------------------------

The second whole run, on the database without routed setup repair, gives
SIGNOFF FAIL with 22 checks passed. Bench, coverage, gate-level runs,
power (8.59 mW), IR drop, DRC, LVS, routing, structure, equivalence and
the constraint checks pass. Slack, clocks and electrical stand open in the
pending list, and the mutants fail.

=========================  =============  =============
figure                     806ae30        cd20564
=========================  =============  =============
setup inside, SS (ps)      -406.9         -149.1
  endpoints, TNS           647, 76.1 ns   408, 15.0 ns
setup at outputs, SS (ps)  -411.3         -440.5
hold, SS (ps)              -303.3         -303.4
slew over the limit        227 pins       68 pins
clock port skew, SS (ps)   272.9          273.0
mutants                    not run        21 of 30
=========================  =============  =============

The evaluator's mutant draw catches 21 of 30 against 85%. Its survivors
sit in the area units (near-path zero counts, the far edge) and in the
second-choice compare, which the top-level bench reaches only through the
unions of real trees.

The project's own checks on the evaluator's final netlist: the scan shift
passes through its four chains (1,467 or 1,468 flops each, 1,724 shift
cycles), the SLVT share is 23.4% of 74,739 cells, and utilization fails at
55.1% against 52% within 3 points.

What was not run
----------------

The evaluator has not been rebuilt with the removal of tied clock gates
(1503247), and neither partition's views were written for the top, which
was not built in this pass. The top has no routed database, so flat timing
and the hierarchy's scan and reset checks on final netlists have not run.

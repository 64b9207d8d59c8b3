Fourteenth pass: the evaluator's routed repair, and the late changes prepared
=============================================================================

The thirteenth pass left the evaluator at -394.8 ps of setup in its sign-off
run, after a routed repair that took it from -72.9 ps. This pass finds why,
repairs slew on the routed database by sizing drivers instead, and routes
the evaluator's repair again. It also tries a looser placement of the top's
own cells, and prepares both late changes as patches on a copy of the RTL
and the bench. Timing through the SRAMs rests on their typical-corner
models, so it is an estimate.

Evaluator: cause of the setup miss
----------------------------------

The routed repair's log on 529a499 reads::

   worst slack max -72.9
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 134 slew violations.
   [INFO RSZ-0038] Inserted 127 buffers in 134 nets.

The repair reads the detailed route's SPEF, so every routed net has its
parasitics. A buffer that ``repair_design`` inserts makes new nets, and
those have none, so the repair sizes the new buffers on pin loads alone.
After the incremental route the extracted database read -552.3 ps and
-212.1 ns over 2,474 endpoints (``vt_choose.log``), and the swaps to faster
threshold voltage took that only to -394.8 ps.

A probe on the routed database (route.odb with route.spef) listed the
slew misses at SS: 331 pins on 43 nets. Their drivers are placement
buffers of BUFx5 and BUFx6f on nets of 33 to 65 pins, BUFx2 input buffers
on nets of 8 pins, four BUFx12f wire buffers and a few inverters and one
flop. None is a port. Sizing each driver up one step a round, with the
routed parasitics kept, gave:

=====  =======  =========  =========================
round  drivers  sized up   slew pins at SS after it
=====  =======  =========  =========================
1      43       43         119
2      12       12         79
3      8        4          68
4      8        4          61
=====  =======  =========  =========================

The probe began at 331 pins. The four drivers left after the third round
are BUFx24 wire buffers, whose loads are slow because of the wire itself.

Evaluator: routed repair by sizing
----------------------------------

The routed repair now sizes drivers up for four rounds and leaves only what
is left to ``repair_design``, with buffers below BUFx8 barred there
(790e342). On the same detailed route it did this::

   ECO: round 1, 119 slew and 0 load misses, 43 drivers, 43 sized up
   ECO: round 4, 61 slew and 0 load misses, 8 drivers, 4 sized up
   [INFO RSZ-0038] Inserted 99 buffers in 117 nets.
   [INFO RSZ-0032] Inserted 130 hold buffers.
   ECO: 272 new or resized cells
   ECO: wires of 305 nets taken up
   ECO: wires of 671 nets of 241 neighbouring cells taken up

``repair_design`` still found 117 nets, because it works to 90% of the
limit. The incremental route took 14 passes (18,708, 1,988, 1,296, 168, 47,
26, 26, then 1 for six passes, then 0) in 87 minutes at 8 threads and
31.3 GB. A first run of the same stage was killed for memory in its second
pass, with a second router of 25 GB beside it.

The extracted database was no better:

==========================  ===============  ===============  ===============
figure (SS)                 detailed route   repair 529a499   repair 0ec7df6
==========================  ===============  ===============  ===============
setup after the repair      -72.9 ps         -552.3 ps        -315.9 ps
setup TNS                   -23.6 ns         -212.1 ns        -169.1 ns
after the Vt swaps          (not run)        -394.8 ps        -256.3 ps
slew pins (sign-off, SS)    331 (1)          581              480
==========================  ===============  ===============  ===============

(1) From the probe on route.odb with route.spef, at up to 386.8 ps.

The worst path now runs from ``lane_box[113]`` through ``wire9579``, the
wire buffer that the repair took from BUFx12f to BUFx24, and its wire takes
523.8 ps to the next gate. This buffer drives the lane input into its operand stores. A comparison
of the two SPEF files shows why it got slower. The nets whose drivers were sized up got longer wires in the incremental
route than the full route had given them:

===========  ==================  ===========  ==========
net          driver (after)      route (fF)   repair (fF)
===========  ==================  ===========  ==========
net16591     BUFx12 (BUFx5)      41.3         69.8
net16707     BUFx10 (BUFx6f)     32.4         51.4
net9542      BUFx24 (BUFx12f)    39.0         57.2
net9558      BUFx24 (BUFx12f)    42.4         59.2
net9550      BUFx24 (BUFx12f)    41.2         56.3
===========  ==================  ===========  ==========

Twenty nets grew by more than 5 fF, all of them nets that the repair took
up. A sized driver has a new pin position, so its net is routed again, and
in this congested block the incremental router detours. Sizing on the
routed database therefore cannot mend these nets. They have to leave the
detailed route within the limit. A probe that routed the evaluator's
placement globally again, and estimated parasitics from it, read the same
43 nets at 157 to 357 ps, against 288 ps with the repair's margin, so the
global-route repair saw most of them as passing. The next step is to size
these drivers, or buffer their nets, at global route with a tighter slew
target (60 nets exceed 288 ps on that probe's estimate, 315 exceed 224 ps),
so that the routed repair has hold buffers alone to place.

``signoff run signoff/rfu_eval.toml`` on 0ec7df6 gives SIGNOFF OPEN: 23
checks pass, among them DRC, LVS, routing, IR drop, equivalence, crossings,
the bench, coverage, gate-level simulation and the mutants (26 of 30 and 14
of 20). Hold is +5.6 ps at FF. It fails::

   fail setup/func/SS: -0.25686 ns (at least 0), lane_box[113] to operand_box[2][305]$_DFFE_PP_/D; 904 of 12864 endpoints miss, by 81.28 ns in all
   fail output_setup/func/SS: -0.15796 ns (at least 0), south_nbox_box[112]$_DFFE_PP_/QN to south_nbox_box[112]; 43 of 1397 endpoints miss
   fail slew/func/SS: 480 pins over; worst _099473_/B2 1.018 ns (at most 0.32)
   fail slew/func/TT: 62.615 ps (at most 60), south_res_rotation[0]$_DFFE_PP_/CLK; 1 of 6415 pins over

Utilization is 55.1% (``make targets-rfu_eval``), over 52% +-3. The one
clock pin over the limit, ``south_res_rotation[0]``, hangs directly on a
net one level above the leaves of its gate's tree (a BUFx12 that drives
seven leaf buffers and this flop), so it sees the slew of a branch wire,
68.2 ps at SS. The tree builder's sink clustering left it there, and a
leaf buffer of its own would mend it.

Top: looser placement of its own cells
--------------------------------------

After the thirteenth pass's detailed-route probe most markers lay in the
strip above the evaluator (2,024 after the fourth pass), over the
partitions (1,873), in the west channel (1,168) and in the middle channel's
west half (863). By region, the top's own cells on 8de7b98 after its clock
tree (probe script over the regions of the floorplan report):

====================  ===========  ========  ==========
region                area (um2)   density   pins/um2
====================  ===========  ========  ==========
strip, north mid      1,969        61.8%     19.5
strip, south mid      1,965        61.0%     19.2
west channel          2,072        49.9%     20.6
east channel          2,077        46.8%     16.1
middle, west          1,973        30.3%     9.7
strips over slices    3,554-3,569  6-12%     2.0-4.0
====================  ===========  ========  ==========

So the write crossbar's halves crowd the strips next to the evaluator while
the strips over the slices stay nearly empty. A probe placed the top with
a density of 0.45 in place of 0.55 and one site of padding each side of its
cells (``CELL_PAD_SITES``, 54ff874, 0 in the flow):

=============================  =====================  =====================
figure                         flow (0.55)            probe (0.45, pad 1)
=============================  =====================  =====================
north mid density (placed)     51.1%                  40.0%
west channel density (placed)  46.5%                  33.7%
placement WNS                  -21.2 ps               -21.2 ps
clock tree WNS, TNS            -142.4 ps, -4.3 ns     -164.5 ps, -17.2 ns
global-route overflow          936                    3,842
global-route WNS, TNS          -713.8 ps, -157.9 ns   -954.2 ps, -224.2 ns
=============================  =====================  =====================

The spread cells pull more wires across the corridors, and M6 overflow
went from 752 to 3,289. The probe is not taken into the flow.

Top: global route with more rip-up passes
-----------------------------------------

The overflows of 8de7b98 lie a few microns past the corridors' inner
edges. Net ``_08298_``, for example, runs from the west channel to the east
channel through the evaluator's band, and its guides step on M6 at
y = 81.5 um from x = 204.6 to 208.6 um, outside the west corridor (which
ends at 203.7 um) and below the band, where M6 has no capacity. The same
global route with 50 rip-up passes in place of 15 (82 minutes at 2
threads) ends with 101 overflows (93 on M6), but the detours that clear
them cost timing. At that route the top reads -2,109.9 ps of setup and
-600.4 ps of hold at FF, against -713.8 and -49.8 ps, since clock nets
detour as well.

Late changes prepared
---------------------

Both late changes now stand as patches in ``eco/`` (8cbe38f, 3125f56,
0ec7df6), applied by make to a copy of the RTL and of the bench in
``build/eco/NAME``. The frozen design's files are unchanged.

* ``eco/hysteresis/rtl.patch`` changes the evaluator's select. A candidate
  qualifies when its saving is more than ``hysteresis_threshold(old)``,
  which is old / 16 in the saving's own units, exact for zero and subnormal
  areas. An infinite old area never qualifies. A yosys run of the select
  alone grew it from 608 to 688 cells.
* ``eco/rotation_count/rtl.patch`` adds the count of FULL writes in the top,
  cleared at ``tl_start`` and held with the status as CYCLES is, which takes
  66 flops with the second copy for a count that ends while the previous
  status is still crossing. ROTATIONS becomes a main-domain register. A
  quick yosys run gives 245 cells for it against the 170 planned, with each
  enabled flop built as a flop and a multiplexer; the flow's clock gates
  should take that down, which has not been shown.
* The model has a hysteresis option and a count of applied rotations, with
  12 new unit tests typed from the rules (zero, smallest and NaN old areas,
  a saving of exactly old / 16, one step above). With ``>=`` in place of
  ``>`` four of them fail.
* The bench's patches check every record against a reference with the
  threshold, add 21 directed five-node treelets at the threshold (each first
  checks that its areas are the ones it names), and read ROTATIONS after
  every treelet against the reference's count.

Bench runs through the sign-off command (``make eco-bench-NAME``, with
``signoff/rfu_top_NAME.toml``):

=========================  ===========================  ==================
bench                      RTL                          result
=========================  ===========================  ==================
both patches               as committed                 every run fails (12)
hysteresis                 hysteresis                   16 of 16 items pass
both patches               both changes                 16 of 16 items pass
=========================  ===========================  ==================

The failing run on the committed RTL (run directly, before the sign-off
configuration existed) reads ROTATIONS as 0 where 148 is due, and gives
different records at and just below the threshold for all four rotations.
With both changes the worst balanced treelet takes 2,375 cycles, since fewer
rotations are applied.

``eco/hysteresis/eco.tcl`` makes the change on the routed evaluator. It
finds the select's nets in the base database (most of the savings and both
candidate-valid terms survive synthesis as nets), maps the changed terms
alone with the evaluator's libraries (``eco/hysteresis/select.sv``),
splices them in by odb, removes the three cells that become dead, places
the new cells with every base cell locked and routes incrementally. On the
database of 529a499, up to the detailed route, it added 71 cells, removed
3, moved none and took up 188 nets. The sign-off command's logic checks on
that unrouted database (a scratch copy of ``signoff/rfu_eval_hysteresis.toml``)
pass equivalence (1,427 outputs and 6,415 registers against the patched
RTL's synthesis) and the frozen table (ports, pins, pin order, outline and
clock tree unchanged). On the evaluator of 0ec7df6 the whole stage ran (1a8e16f, after a fix
for a name that its placement loop shared with the stage report): the same
71 cells added and 3 removed, 256 nets routed of which 187 were taken up
beside 64 neighbouring cells, and a detailed route of five passes (383,
162, 161, 6 and 0 markers) in 41 minutes at 8 threads and 30.2 GB. The
select path now reads::

   compare_old[11] -> ... -> hysteresis_57403_ (OR3x1, 60.1 ps) -> hysteresis_57404_ -> hysteresis_57405_ -> pick_second/D
   slack -73.3 ps at SS

On the database of 529a499 the same endpoint read +4.6 ps before the
change and -34.9 ps after it, with the new nets not yet routed. So the
path does not have the margin that the specification plans for it.
The three new gates at its end take 99 ps. The rest of the evaluator reads
as before the change (-257.2 ps at SS from the lane inputs, +5.6 ps of hold
at FF, 55.1%). The ROTATIONS change on the top waits for a routed top.

``signoff run signoff/rfu_eval_hysteresis.toml`` on aa8c10d (SIGNOFF FAIL)
passes 24 checks. Equivalence proves 1,427 outputs and 6,415 registers
against the patched RTL's synthesis, ``rtl`` passes against the patched RTL,
and the frozen table finds ports, pins, pin order, outline and clock tree
unchanged (71 cells added, 3 removed, none resized or moved, 438 nets
rerouted). The bench patched for hysteresis passes 15 of 15 items there,
with gate-level simulation, coverage, mutants (26 of 30 and 14 of 20), DRC,
LVS, routing, power and IR drop. It fails setup (-257.3 ps), output setup,
slew and one clock pin, all as on its base, and its record check, since
that first run was made without ``--record``. Its setup report names the
lane inputs, not the select path, because the base's misses are larger.

Top: detailed route on the longer global route
----------------------------------------------

The top's detailed route on the global route with 101 overflows ran at 6
threads beside the sign-off run above and was stopped in its first pass, at
90% with 82,805 markers, when the session's time ran out. The first pass of
the route on the 15-pass global route (thirteenth pass) ended at 124,543.

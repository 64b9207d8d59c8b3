# Joaquinite-RFU

Joaquinite-RFU is the BVH refit and rotation unit of a GPU ray-tracing core.
It takes the node records of a treelet of up to 1,024 nodes, refits every box
bottom-up, applies the surface-area rotations that shrink a subtree, and sends
every changed record to the BVH write port. It is built in ASAP7 for a 1.0 GHz
main clock, as four copies of a slice partition (`rfu_slice`), one evaluator
partition (`rfu_eval`) and the top level (`rfu_top`), with 12 SRAMs.

**Status: eighth pass, not signed off; the slice partition is signed off.**
The RTL is complete at full size and passes its testbench, including the
sustained workload. The slice (`rfu_slice`, placed four times) gives
SIGNOFF PASS in its own sign-off run, on its build of this pass with the
half-pitch track grid (routed at 56131d6, routed repair and
threshold-voltage swaps at 6742f83). The evaluator's last whole sign-off
run is that of 8fb404c: 21 checks pass, hold among them, and setup misses
by 67.6 ps inside the area units and 27.7 ps on the crossings, with clock
slew, 37 slew pins and the control mutants open (`runs/sixth_pass.rst`).
In this pass every level's M4 and M6 tracks moved to half a pitch (design
review case 20), so that the two slices placed upside down have their pins
on the top's tracks, and both partitions were built again on the new grid
and routed to 0 markers (56131d6); the evaluator's routed repair on it has
not completed. The top, placed on the new pins, passes
its pin-track check, and its detailed route no longer stops on a pin; but
its first pass left 2.8 million markers on 345,149 global-route overflows,
so the top still has no routed database, GDS or sign-off run
(`runs/eighth_pass.rst`). The RTL is not frozen. Figures below name their
commit.

![rfu_top placed at 56131d6: four slices, the evaluator in the center column, the top's cells in the channels](runs/pictures/rfu_top_place.png)

## Targets against results

Each row names the commit of the RTL that it was measured on. The SRAMs have
a typical-corner view only, so every timing figure through them is an
estimate, and the top's figures rest on the partitions' placed abstracts as
well. "Placement" is after detailed placement with an ideal clock; the later
stages have a propagated clock.

| target | specification | result | source |
|---|---|---|---|
| main clock, setup | 1.0 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slice **+5.1 ps** in its sign-off run (6742f83, half-pitch tracks); evaluator -67.6 ps inside and -27.7 ps on the crossings in its sign-off run (8fb404c); top -98.2 ps at placement and -214.3 ps after its clock tree (56131d6, on the partitions' new pins with their previous final timing views): **not met** | `runs/sixth_pass.rst`, `runs/signoff.csv` |
| placed timing within 5% of the period | WNS no worse than -50 ps at placement | slice +0.3 ps (56131d6), evaluator -59.9 ps (8fb404c; -59.4 ps on the new grid at 56131d6), top -98.2 ps (56131d6): evaluator and top **not met** | `runs/runs.csv` |
| hold at FF | 8 ps uncertainty | slice +9.2 ps in its sign-off run (6742f83); evaluator +5.4 ps in its sign-off run (8fb404c) | sign-off runs |
| sustained workload | 2,500 cycles for a balanced 1,023-node treelet | **2,454** (worst of three input orders) | `signoff` bench, `bench_treelet_cycles`, 1368696 |
| latency, issue to record and parent count | 22 cycles | 22 cycles for a rotating node; port bounds 26 of 30 and 35 of 40 | top-level bench, latency run |
| testbench | every run passes | 12 of 12 runs pass | `signoff run --only bench`, 1368696 |
| coverage | 90% of lines and branches | passes | `signoff run --only coverage`, 1368696 |
| mutants | 26 of 30, 14 of 20 in control | top 25 of 30 (83%), 18 of 20 (1368696); evaluator's own draw 29 of 30 with the candidates run, but 10 of 20 in control against 70% (8fb404c): **not met**; slice's own draw 28 of 30, 18 of 20 (sign-off run of 6742f83) | `signoff run --only mutants`, `tb/pending` |
| cells, slice | 44,000 (synthesis may hold 1.5 times) | 34,492 synthesized, 37,478 placed | synthesis and placement, 83f9ab8 |
| cells, evaluator | 38,000 (synthesis may hold 1.5 times) | 60,324 synthesized, 75,895 routed (8fb404c): over the limit, under 1.5 times at synthesis, and the sign-off size check passes | synthesis, final report |
| cells, top | 22,000 (synthesis may hold 1.5 times) | 29,329 placed and 39,542 after the clock tree and hold repair, with the partitions as blocks (56131d6): over the limit | top placement and clock tree |
| utilization | slices 46%, evaluator 52% | slice 48.4% routed (6742f83); evaluator 48.0% placed, 51.5% routed (8fb404c) | `make targets`, stage reports |
| SLVT share | at most 28% of cells | slice 17.2% routed (6742f83); evaluator 23.6% routed (8fb404c) | `make targets`, stage reports |
| routing layers | partitions M2 to M6, top to M7, power M8 and M9 | slice and evaluator routed on M2 to M6 with 0 router markers; top globally routed on M2 to M7 with 345,149 overflows, and its detailed route's first pass left 2,830,244 markers (56131d6) | flow settings, route reports |
| outline | about 2:1, channels at most 12 um | slice 168.5 x 86.4 um, evaluator 105.8 x 182.5 um; die 465.3 x 208.2 um (2.24:1), channels 11.2 to 11.9 um, every partition pin on the top's tracks, as placed at 56131d6 | floorplan reports |
| static IR drop | 0.6% per partition, 1.4% in the top | slice and evaluator pass their sign-off IR checks with ideal supplies at their M6 pins (slice 0.38% at 6742f83; evaluator 0.19% at most at 8fb404c); top not measured | sign-off runs |
| DRC, LVS, antennas | no error beyond a stock block's | slice and evaluator: DRC and routing checks pass (on 36 of 153 and 42 of 209 windows), LVS passes, the kit has no antenna rules (6742f83, 8fb404c); top not run | sign-off runs |
| late changes | two ECOs, 300 cells each | not started | |

## Using it

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, OpenSTA (`sta`), Python 3.11. Nothing else is
installed.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit tests, the top-level bench through `signoff`, the slice flow to global placement with its checks, the floorplan check's self-test, and `signoff run --early` on every level |
| `make test` | model tests, unit tests and the bench only |
| `make place-rfu_slice`, `make place-rfu_eval` | a partition from synthesis to placement, in `build/LEVEL/` |
| `make gds-rfu_slice`, `make gds-rfu_eval` | a partition on through clock tree, global and detailed routing, repair on the routed database, threshold-voltage swaps, final database and GDS |
| `make views` | the partitions' GDS, LEF abstracts and Liberty models at each corner |
| `make place-rfu_top` | the top level with the partitions' abstracts |
| `make signoff` | every level from the committed files to GDS, `signoff run` on each, then `make checks` |
| `make check-floorplan-rfu_slice` | utilization, keep-outs, pin sides, macro orientation, chains and layers of a placed partition |
| `make scan-check-LEVEL` | shifts a random pattern through every chain of a level's netlist in Icarus, the top's 16 through its partitions |
| `make reset-sim`, `make reset-sim-netlist` | the top from an unknown state through both resets, on the RTL or the levels' netlists: no control output may be unknown |
| `make flat-timing` | setup and hold of the whole hierarchy in sta, both modes at the slow and the fast corner, from sign-off's netlists and parasitics |
| `make targets` | utilization and SLVT share of each level, and the top's channels and aspect ratio |
| `make checks`, `make selftest-checks` | all four on the final databases; each shown to fail on a faulty input |

The checks read `build/LEVEL/final.odb`; `STAGE=place` runs them on the
placed databases. On one core, `scan-check-rfu_top` takes 17 to 19 minutes,
`scan-check-rfu_eval` 4 and `scan-check-rfu_slice` 1.5, `reset-sim` under a
minute and `reset-sim-netlist` 2, and the four flat timing sessions about 2
minutes without parasitics.

`build/` is scratch; every result is rebuilt from the committed files. A
stage reruns when the content of one of its committed inputs changes, not
its date. A `make ci` from a clean checkout took 12 minutes on 15 cores
(commit 29ffde1), with the mutant runs beside the slice flow, 16 minutes
at 9796d79 on an idle machine, 20 minutes at 1503247 beside a sign-off
run of the evaluator, 16 minutes at 33176d7, 17 minutes at 3eede16,
16 minutes at 0bf3e7e, 17.6 minutes at 6742f83 beside the slice's
routed repair, and 16.4 minutes at 983f725.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `model/` | the Python reference model, its tests and the vector generator |
| `tests/` | unit tests, generated vectors in `tests/cases/`, the floorplan check |
| `flow/` | constraints by level and mode, flow settings and Tcl stages |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, arithmetic, partitions, design review |
| `runs/` | the runs table and the records of runs that decided something |

## Open items

The design is not signed off. The open work, in the order it will be done:

- **Partitions on the half-pitch grid.** Every level's floorplan now
  makes its M4 and M6 tracks half a pitch from its origin
  (`flow/common/tracks.tcl`, design review case 20). Both partitions were
  built again on it and routed to 0 markers (56131d6). The slice's routed
  repair then stopped on scan pins without an access point (`DRT-1231`),
  one new pin in each run, on nets that the repair had not touched; the
  stage now routes every net again on its guides when that happens
  (6742f83). The slice's repair ended with 0 markers that way, and the
  slice gives SIGNOFF PASS on the new grid (setup +5.1 ps, hold +9.2 ps at
  FF). The evaluator's repair stopped the same way (`DRT-1231` on a scan
  pin in its route's third pass), and its run with every net routed again
  did not fit in the pass, so its final database, GDS and views are still
  those of 8fb404c on the old grid, and it needs its routed repair and
  sign-off run on the new one (`runs/eighth_pass.rst`).
- **Top-level channels.** Placed on the partitions' new pins (56131d6),
  every partition pin is on the top's tracks and the detailed router
  reaches them all, but the global route keeps 345,149 overflows after
  three repair passes and the router's first pass left 2,830,244 markers
  after 91.5 minutes (29.3 GB at 8 threads); it was stopped in its second
  pass. Each vertical channel holds
  541 vertical tracks after the routing adjustment, and 1,055 nets cross
  the middle of the west one: the write-crossbar half (its 1,690-flop
  result queue, lane flops and selects), the result copy on its way up to
  slice 0's write lane, and the slices' records on their way to the merge.
  Moving only the queues into the middle channel made it worse (495,606),
  so the queue's traffic has to leave the channels with it. A probe on the
  side branch `wt-arch` moved the write crossbar and the output stage into
  the evaluator (80,344 overflows), but its evaluator grew to 67,216 cells
  and the fetch sequencer then filled the west channel. The next top pass
  takes the write crossbar into the evaluator with one queue for all four
  lanes, splits the sequencer by side and moves the increment network out
  of the north gap (`runs/sixth_pass.rst`, `runs/fourth_pass.rst`). On
  the congested route the top skips its repair after global routing, so
  1,795 slew violations and -235.1 ps of hold at FF are left. Until
  the top routes it has no routed database, GDS, IR drop or sign-off run,
  and flat timing has nothing final to read.
- **Evaluator timing.** Its sign-off run at 8fb404c leaves setup, slew,
  clock slew and port skew open (`runs/sixth_pass.rst`, `tb/pending`).
  The worst setup paths are the first stage of each area unit (27 cells,
  all SLVT, -67.6 ps), whose logic has to be shared out with the next stage
  in the RTL. The crossings for the top miss by 27.7 ps over the wider
  block, where the routed repair makes no setup repair. One clock leaf
  under a gate of the second area unit spans 137 um and gives 94.5 ps of
  slew at TT.
- **Evaluator mutants.** The candidates run catches 29 of 30, but the
  control draw catches 10 of 20 against 70%. Eight of its survivors are
  in the east result copies and the area units' valid flops, which no test
  at the top's ports can see; they are listed in `tb/pending`.
- **Mutants.** The top's draw catches 25 of 30 against 26; its survivors
  are listed in `tb/pending` with the reason each one stays.
- **Sizes.** The evaluator synthesizes to 60,324 cells against 38,000, and
  the top places 29,329 against 22,000 (56131d6), both within the 1.5 times that the
  size check allows.
- **Checks on placed netlists.** On the placed netlists (the top placed at
  82a09bf on the partitions' routed views, with the partitions' placed
  netlists), `make reset-sim-netlist STAGE=place` passes with no unknown
  control output, and `make scan-check-rfu_top STAGE=place` shifts all 16
  chains through the top (33,077 flops, 1,541 s on one core). On the
  final netlists, `make scan-check-rfu_slice` and `make scan-check-rfu_eval` pass (2 and 4
  chains; the slice's at 6742f83, the evaluator's at 8fb404c), and `make targets-rfu_slice` and
  `make targets-rfu_eval` pass (slice 48.4% and SLVT 17.2% at 6742f83;
  evaluator 51.5% and 23.6% at 8fb404c). `make targets-rfu_top STAGE=place`
  passes on this pass's placed top, every partition pin on the top's
  tracks (56131d6). The top has no final netlist, so the checks of the whole
  hierarchy have not run on final netlists.
- **Not started:** the two late changes, RTL freeze.

`tb/pending` lists every item that a check run by CI or by the last
sign-off runs fails, with its figure; the command keeps one list.

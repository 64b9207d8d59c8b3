# Joaquinite-RFU

Joaquinite-RFU is the BVH refit and rotation unit of a GPU ray-tracing core.
It takes the node records of a treelet of up to 1,024 nodes, refits every box
bottom-up, applies the surface-area rotations that shrink a subtree, and sends
every changed record to the BVH write port. It is built in ASAP7 for a 1.0 GHz
main clock, as four copies of a slice partition (`rfu_slice`), one evaluator
partition (`rfu_eval`) and the top level (`rfu_top`), with 12 SRAMs.

**Status: first routing pass, not signed off.** The RTL is complete at full
size and passes its testbench, including the sustained workload. The slice
partition is routed with no router markers, streamed to GDS and through one
whole `signoff run` (SIGNOFF FAIL: setup -96.2 ps, port buffers and slew,
the gate-level runs from random start states, the slice's own mutant draw,
and the run record; DRC, LVS, IR drop, equivalence and clocks pass). The
evaluator is through clock tree and global routing with no overflow, and its
detailed route did not finish in this pass. The top has been placed, given its clock
tree and globally routed on the partitions' placed views, and overflows in
the channels past the evaluator (review case 18). The RTL is not frozen.

![rfu_top placed: four slices, the evaluator in the center column, the top's cells in the channels](runs/pictures/rfu_top_place.png)

## Targets against results

Each row names the commit of the RTL that it was measured on. The SRAMs have
a typical-corner view only, so every timing figure through them is an
estimate, and the top's figures rest on the partitions' placed abstracts as
well. "Placement" is after detailed placement with an ideal clock; the later
stages have a propagated clock.

| target | specification | result | source |
|---|---|---|---|
| main clock, setup | 1.0 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slice -96.2 ps in its sign-off run (d7448ca, RTL of 83f9ab8); evaluator -73.5 ps at global route (ea5629f); top -186.2 ps at placement (65f80fd), on `out_ready` into the output stage's clock gate: **not met** | `runs/first_route.rst`, `runs/top_channels.rst` |
| placed timing within 5% of the period | WNS no worse than -50 ps at placement | slice -105.4 ps (83f9ab8), evaluator -87.4 ps (d7ddf4c), top -32.4 to -186.2 ps over three placements of the same units (65f80fd and its parents): **not met** | `runs/runs.csv` |
| hold at FF | 8 ps uncertainty | slice +4.4 ps in its sign-off run; evaluator +10.0 ps at global route | stage reports |
| sustained workload | 2,500 cycles for a balanced 1,023-node treelet | **2,453** (worst of three input orders) | `signoff` bench, `bench_treelet_cycles`, 2ab5d63 |
| latency, issue to record and parent count | 22 cycles | 22 cycles for a rotating node; port bounds 26 of 30 and 35 of 40 | top-level bench, latency run |
| testbench | every run passes | 12 of 12 runs pass | `signoff run --only bench`, 2ab5d63 |
| coverage | 90% of lines and branches | passes | `signoff run --only coverage`, 83f9ab8 |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30 (83%), 18 of 20 (90%): **not met** | `signoff run --only mutants`, 65f80fd, `tb/pending` |
| cells, slice | 44,000 (synthesis may hold 1.5 times) | 34,492 synthesized, 37,478 placed | synthesis and placement, 83f9ab8 |
| cells, evaluator | 38,000 (synthesis may hold 1.5 times) | 54,643 synthesized, 48,613 by the size check: over the limit, under 1.5 times | synthesis, d7ddf4c |
| cells, top | 22,000 (synthesis may hold 1.5 times) | 25,655 synthesized with the partitions as black boxes, 28,320 placed: over the limit, under 1.5 times | top synthesis and placement, 65f80fd |
| utilization | slices 46%, evaluator 52% | slice 45.1% placed, 48.6% routed; evaluator 50.7% placed, 55.0% at global route | stage reports |
| SLVT share | at most 28% of cells | slice 17.6%, evaluator 24.8% at global route | stage reports |
| routing layers | partitions M2 to M6, top to M7, power M8 and M9 | slice routed on M2 to M6, evaluator globally; top globally routed on M2 to M7 with overflow | flow settings, route reports |
| outline | about 2:1, channels at most 12 um | slice 168.5 x 86.4 um, evaluator 90.0 x 182.5 um; the top's die follows from them and has not been drawn again since the evaluator narrowed (last drawn 471.7 x 205.7 um, 2.29:1, channels 11.2 to 11.8 um) | floorplan reports |
| static IR drop | 0.6% per partition, 1.4% in the top | slice 0.38% (2.65 mV) with ideal supplies at its M6 pins; evaluator and top not measured | slice sign-off run |
| DRC, LVS, antennas | no error beyond a stock block's | slice: DRC 0 outside the 14 rules that stock blocks break (on 36 of 153 windows), LVS passes, the kit has no antenna rules; evaluator and top not run | slice sign-off run |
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
| `make gds-rfu_slice`, `make gds-rfu_eval` | a partition on through clock tree, global and detailed routing, final database and GDS |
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
(commit 29ffde1), with the mutant runs beside the slice flow.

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

- **Top-level channels.** The top's first global route overflowed 605,859
  times, with about 1,900 nets crossing the die east to west past the
  evaluator, where only the north and south channels carry horizontal
  tracks. With the evaluator's results and early union now leaving from both
  side edges and a write-lane half in each vertical channel (commit
  65f80fd), a global-route probe on placed views gives 372,494 after three
  repair iterations, against 494,908 before. The input and output records
  (about 510 nets) and the offers still cross over the evaluator at the
  height of the middle channel, and each vertical channel carries 370 to 580
  nets across a cut against about 580 tracks (`runs/top_channels.rst`,
  review case 18). Until the top routes it has no routed database, GDS, IR
  drop or sign-off run, and the flat timing and the top's scan and reset
  checks have nothing final to read.
- **Slice sign-off.** The whole run's misses are in `tb/pending`: setup
  -96.2 ps and slew on the inputs into the area unit's box copy, 121 ports
  without a buffer, every gate-level run from a random start state failing
  on the evaluator's arrival-flag assertion (the RTL bench passes), 23 of 30
  mutants in the slice's own draw, and no `--record` row yet. Clock skew is
  71 ps and latency 304 ps.
- **Partition routing.** The slice is routed (0 markers after six router
  passes, 71 minutes) and its scan chains shift at their recorded lengths on
  the final netlist (`make scan-check-rfu_slice`). Its worst paths after
  extraction (-79.9 ps) are inputs into the area unit's box copy, whose
  flops should stand by the port. The evaluator's detailed route, its GDS
  and routed views are the next step. A detailed route
  of the evaluator needs about 20 GB and of the slice about 11 GB, so at
  most two run side by side here (`runs/first_route.rst`).
- **Timing.** No level is within -50 ps at placement. The slice's and the
  evaluator's worst paths are in the stages of `rfu_area` and in the
  evaluator's candidate unions; the top's move between runs
  by up to 150 ps, from control logic to `out_ready` into the output
  stage's clock gate.
- **Sizes.** The evaluator synthesizes to 54,148 cells against 38,000 and the
  top to 25,655 against 22,000 (65f80fd), the second result queue costing
  about 3,200; both are within the 1.5 times that the size
  check allows.
- **Mutants.** 25 of 30 caught on the last campaign, against 26; the
  survivors are listed in `tb/pending` with the reason each one stays.
- **Reset from an unknown state.** `make reset-sim` passes on the RTL, where
  an `if` on an unknown condition takes its else branch. On placed netlists
  `out_valid` is unknown from 53 ns, traced to the slices' emitter and the
  lane's stage registers, which have no reset; whether that is the
  netlist's pessimism or a fault is not settled.
- **Outline.** The die must be drawn again around the narrower evaluator; at
  2.29:1 it missed the 1.75 to 2.25 that `make targets` reads "about 2:1" as.
- **Not started:** the two late changes, RTL freeze.

`tb/pending` lists every item that a check run by CI or by the last
sign-off runs fails, with its figure; the command keeps one list.

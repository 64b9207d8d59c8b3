# Joaquinite-RFU

Joaquinite-RFU is the BVH refit and rotation unit of a GPU ray-tracing core.
It takes the node records of a treelet of up to 1,024 nodes, refits every box
bottom-up, applies the surface-area rotations that shrink a subtree, and sends
every changed record to the BVH write port. It is built in ASAP7 for a 1.0 GHz
main clock, as four copies of a slice partition (`rfu_slice`), one evaluator
partition (`rfu_eval`) and the top level (`rfu_top`), with 12 SRAMs.

**Status: trial netlist, not signed off.** The RTL is complete at full size
and passes its testbench, including the sustained workload. Both partitions
are synthesized and placed, and miss the 1.0 ns clock. Routing, GDS and
whole sign-off runs have not been done. The RTL is not frozen.

![rfu_top placed: four slices, the evaluator in the center column, the top's cells in the channels](runs/pictures/rfu_top_place.png)

## Targets against results

Figures come from commit e2c489a (RTL) unless a row says otherwise. The SRAMs
have a typical-corner view only, so every timing figure through them is an
estimate. "Placement" means after detailed placement with an ideal clock.

| target | specification | result | source |
|---|---|---|---|
| main clock, setup | 1.0 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slice -191.9 ps, evaluator -367.7 ps, top -664.8 ps: **not met** | placement, `runs/trial_placement.rst` |
| hold at FF | 8 ps uncertainty | slice -9.3 ps, evaluator -5.5 ps before any hold repair | placement |
| sustained workload | 2,500 cycles for a balanced 1,023-node treelet | **2,416** (worst of three input orders) | `signoff` bench, `bench_treelet_cycles` |
| latency, issue to record and parent count | 22 cycles | 22 cycles for a rotating node; port bounds 26 of 30 and 34 of 40 | top-level bench, latency run |
| testbench | every run passes | 12 of 12 runs pass | `signoff run --only bench` |
| coverage | 90% of lines and branches | passes | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20) | `signoff run --only mutants`, commit c565404 |
| cells, slice | 44,000 (synthesis may hold 1.5 times) | 34,478 synthesized, 40,289 placed | synthesis and placement |
| cells, evaluator | 38,000 (synthesis may hold 1.5 times) | 64,605 synthesized (56,820 without buffers): over the limit, under 1.5 times | synthesis |
| cells, top | 22,000 (synthesis may hold 1.5 times) | 26,492 synthesized with the partitions as black boxes, 32,136 placed: over the limit | top synthesis and placement |
| utilization | slices 46%, evaluator 52% | 46.3%, 50.8% | floorplan check |
| SLVT share | at most 28% of cells | slice 11.9%, evaluator 19.3% | placement report |
| routing layers | partitions M2 to M6, top to M7, power M8 and M9 | set in the flow; nothing routed yet | flow settings |
| outline | about 2:1, channels at most 12 um | die 471.7 x 205.7 um (2.29:1), channels 11.2 to 11.8 um; slice 168.5 x 85.3 um, evaluator 112.0 x 182.5 um | top floorplan report |
| static IR drop | 0.6% per partition, 1.4% in the top | not measured | |
| DRC, LVS, antennas | no error beyond a stock block's | not run | |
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
| `make place-rfu_top` | the top level with the partitions' placed abstracts |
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
`make ci` from a clean checkout took 31 minutes on 15 cores, 17 of them in
the mutant runs.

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

- **Timing.** Both partitions miss 1.0 ns after placement. The slice's worst
  paths run through the duplicate check into the link-queue and dirty-bit
  enables, and through the overflow check into the error address. The
  evaluator's start at the lane tags and end at its launch logic, and every
  stage of `rfu_area` is 110 to 190 ps long. The fixes are RTL changes that
  keep the latency table.
- **Evaluator size.** 64,605 synthesized cells against 38,000. The two area
  units are about 23,000 of them.
- **Mutants.** The six survivors are listed in `tb/pending` with the reason
  each one stays. One of them needs the specification to say whether a
  treelet that ends just before a main reset shows in STATUS.
- **Top level.** The top is placed on the partitions' placed views. Its
  worst path takes a slice's record across the die to the east output flop
  (-664.8 ps), which needs a record stage in the south and north channels
  within the latency table. Clock trees, routing, GDS, IR drop, DRC and LVS,
  and a whole `signoff run` at every level are the next milestone.
- **Scan.** Chains are stitched at every level, but `make scan-check-LEVEL
  STAGE=place` reads every chain as unknown at `scan_out`. Stitching moves
  each scan output port to its chain's last flop and leaves the RTL's tie-off
  buffer driving a net named after the port, which the written netlist joins
  to the port (`scan_out[0] has 2 drivers: _63482_ (BUFx2_ASAP7_75t_L),
  _01733_ (assign)` in the slice). With those buffers taken out of a copy of
  the netlists, all 16 chains of the top shifted at their recorded lengths,
  30,270 flops in all.
- **Reset.** `make reset-sim` passes on the RTL, where an `if` on an
  unknown condition takes its else branch, so that run is optimistic. On the
  placed netlists (`make reset-sim-netlist STAGE=place`) `out_valid` is
  unknown from 53 ns, eight cycles after the resets end and before any
  traffic, and `in_ready`, `tl_busy` and `tl_done` once the treelet starts;
  `ring_out_valid` stays known. The unknown reaches the slices' emitter
  (`u_emit.in_flight`, then `rec_valid`) from the lane's stage registers,
  which have no reset and load only with `wr_valid`. The RTL qualifies every
  use of them with `stage_valid`, so this may be the netlist's pessimism
  rather than a fault; it is not settled yet.
- **Outline.** The die is 2.29:1, and `make targets` reads "about 2:1" as
  1.75 to 2.25.

`tb/pending` lists every item that a check run by CI fails, with its
figure, and every surviving mutant with the reason it stays. No whole `signoff run` has been made yet, so `signoff/pending` does
not exist; the misses above are measured by the flow's own reports.

# Joaquinite-RFU

Joaquinite-RFU is the BVH refit and rotation unit of a GPU ray-tracing core.
It takes the node records of a treelet of up to 1,024 nodes, refits every box
bottom-up, applies the surface-area rotations that shrink a subtree, and sends
every changed record to the BVH write port. It is built in ASAP7 for a 1.0 GHz
main clock, as four copies of a slice partition (`rfu_slice`), one evaluator
partition (`rfu_eval`) and the top level (`rfu_top`), with 12 SRAMs.

**Status: fourth pass, not signed off.** The RTL is complete at full size
and passes its testbench, including the sustained workload. Every level
was built again at 7e33b0c, and every level now places within 5% of the
period: slice +1.2 ps, evaluator -36.4 ps, top -17.7 ps on the partitions'
placed views. The slice routes with its channel pins (0 markers), and a new
stage repairs the routed database on extracted parasitics before the final
one (`runs/fourth_pass.rst`). The evaluator's detailed route again stalls
near 8,000 markers, most of them M2 end-of-line keep-outs, so it still has
no GDS. The top's vertical channels still overflow on its global-route
probe (177,161 at 0 iterations); a probe that moves the write crossbar and
the output stage into the evaluator halves that, and is not merged. The RTL
is not frozen. Figures below name their commit.

![rfu_top placed: four slices, the evaluator in the center column, the top's cells in the channels](runs/pictures/rfu_top_place.png)

## Targets against results

Each row names the commit of the RTL that it was measured on. The SRAMs have
a typical-corner view only, so every timing figure through them is an
estimate, and the top's figures rest on the partitions' placed abstracts as
well. "Placement" is after detailed placement with an ideal clock; the later
stages have a propagated clock.

| target | specification | result | source |
|---|---|---|---|
| main clock, setup | 1.0 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slice -3.1 ps in its sign-off run (9 of 9,637 endpoints; database of 7e33b0c after the routed repair of e76ff26); evaluator -103.9 ps at global route (7e33b0c); top -17.7 ps at placement on placed views (324ca5d): **not met** | `runs/fourth_pass.rst`, `runs/signoff.csv` |
| placed timing within 5% of the period | WNS no worse than -50 ps at placement | slice +1.2 ps, evaluator -36.4 ps (7e33b0c); top -17.7 ps on placed partition views (324ca5d) | `runs/runs.csv` |
| hold at FF | 8 ps uncertainty | slice +9.5 ps in its sign-off run (e76ff26); evaluator +10.0 ps at global route (7e33b0c) | sign-off run, stage reports |
| sustained workload | 2,500 cycles for a balanced 1,023-node treelet | **2,454** (worst of three input orders) | `signoff` bench, `bench_treelet_cycles`, 1368696 |
| latency, issue to record and parent count | 22 cycles | 22 cycles for a rotating node; port bounds 26 of 30 and 35 of 40 | top-level bench, latency run |
| testbench | every run passes | 12 of 12 runs pass | `signoff run --only bench`, 1368696 |
| coverage | 90% of lines and branches | passes | `signoff run --only coverage`, 1368696 |
| mutants | 26 of 30, 14 of 20 in control | top 25 of 30 (83%), 18 of 20 (1368696): **not met**; slice's own draw 28 of 30, 18 of 20 (sign-off run on f26f87d) | `signoff run --only mutants`, `tb/pending` |
| cells, slice | 44,000 (synthesis may hold 1.5 times) | 34,492 synthesized, 37,478 placed | synthesis and placement, 83f9ab8 |
| cells, evaluator | 38,000 (synthesis may hold 1.5 times) | 55,318 synthesized, 71,170 after global route (7e33b0c): over the limit, under 1.5 times at synthesis | synthesis |
| cells, top | 22,000 (synthesis may hold 1.5 times) | 29,114 placed with the partitions as blocks (324ca5d): over the limit, under 1.5 times | top placement |
| utilization | slices 46%, evaluator 52% | slice 45.2% placed, 48.2% routed (7e33b0c); evaluator 49.8% placed, 53.8% at global route (7e33b0c) | floorplan check, stage reports |
| SLVT share | at most 28% of cells | slice 16.1% routed; evaluator 25.8% at global route (7e33b0c) | stage reports |
| routing layers | partitions M2 to M6, top to M7, power M8 and M9 | slice routed on M2 to M6; evaluator globally with no overflow, its detailed route not finished; top globally routed on M2 to M7 with overflow | flow settings, route reports |
| outline | about 2:1, channels at most 12 um | slice 168.5 x 86.4 um, evaluator 97.2 x 182.5 um; die 456.6 x 208.2 um (2.19:1), channels 11.2 to 11.9 um, as drawn for the probe t21b | floorplan reports |
| static IR drop | 0.6% per partition, 1.4% in the top | slice passes its sign-off IR check with ideal supplies at its M6 pins (e76ff26); evaluator and top not measured | slice sign-off run |
| DRC, LVS, antennas | no error beyond a stock block's | slice: DRC and routing checks pass (on 36 of 153 windows), LVS passes, the kit has no antenna rules (e76ff26); evaluator and top not run | slice sign-off run |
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
| `make gds-rfu_slice`, `make gds-rfu_eval` | a partition on through clock tree, global and detailed routing, repair on the routed database, final database and GDS |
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
(commit 29ffde1), with the mutant runs beside the slice flow, and 13.5
minutes at 1419d03 on a machine that was also running the slice's routed
repair at six threads.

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

- **Top-level channels.** The probe on placed views of this pass meets
  177,161 overflows at 0 repair iterations. The write crossbar halves and
  the output stage sit in the vertical channels, so buses of 200 to 600
  bits run along the channel past mid height, where each channel has about
  430 tracks. A probe on the side branch `wt-arch` moved both into the
  evaluator (same flops and latency, bench passing): 80,344 overflows, the
  east channel nearly clear, but the fetch sequencer then fills the west
  channel, the evaluator grows to 67,216 cells and a core 31% wider (die
  2.34:1), and four new evaluator ports miss the one-gate-level rule by up
  to 75.7 ps. Until the top routes it has no routed database, GDS, IR drop
  or sign-off run, and flat timing has nothing final to read
  (`runs/fourth_pass.rst`).
- **Evaluator.** Its detailed route stalls near 8,000 markers after the
  first pass (33,044, 8,714, 8,101), about half of them M2 end-of-line
  keep-outs, with a free site beside each cell and half of M2 held back in
  global routing as well, and its third pass was ended by the machine
  running out of memory. Its global route uses 55% of the routing
  resources against the slice's 31%, and it holds 71,170 cells against
  38,000. It has no GDS or sign-off run.
- **Slice.** Its sign-off run on the database of 7e33b0c after the routed
  repair (e76ff26) fails only setup, by 3.1 ps on 9 endpoints (an
  estimate, since the SRAM views are typical only). DRC, LVS, routing, IR,
  the gate-level runs and the mutants pass.
- **Mutants.** The top's draw catches 25 of 30 against 26; its survivors
  are listed in `tb/pending` with the reason each one stays.
- **Sizes.** The evaluator synthesizes to 55,318 cells against 38,000 and
  the top places 29,114 against 22,000, both within the 1.5 times that the
  size check allows.
- **Checks on placed netlists.** On the placed netlists (partitions of
  d5d33e5, top of dc6b1a1), `make reset-sim-netlist STAGE=place` passes with
  no unknown control output, and `make scan-check STAGE=place` shifts all 16
  chains through the top (32,363 flops). They have not run on final
  netlists, since the top has none.
- **Not started:** the two late changes, RTL freeze.

`tb/pending` lists every item that a check run by CI or by the last
sign-off runs fails, with its figure; the command keeps one list.

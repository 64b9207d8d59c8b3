# Joaquinite-RFU

Joaquinite-RFU is the BVH refit and rotation unit of a GPU ray-tracing core.
It takes the node records of a treelet of up to 1,024 nodes, refits every box
bottom-up, applies the surface-area rotations that shrink a subtree, and sends
every changed record to the BVH write port. It is built in ASAP7 for a 1.0 GHz
main clock, as four copies of a slice partition (`rfu_slice`), one evaluator
partition (`rfu_eval`) and the top level (`rfu_top`), with 12 SRAMs.

**Status: twenty-first pass, not signed off.** The sustained workload now
holds rotating balanced treelets whose internal nodes all lie in slices 1
and 2 and whose leaves lie in slices 3 and 0. They take up to 2,680 cycles
against the 2,500 of the specification (34dbfe1, `runs/twenty_first_pass.rst`),
so the workload run fails and coverage and mutants give no verdict. The
workload's other treelets take at most 2,464 cycles. The slice's port
arbiter changed at 34dbfe1, so no level has a finished layout of the current
RTL. The slice was routed again on 34dbfe1 (0 violations, +5.3 ps of setup
and +5.5 ps of hold after its routed repair), but its final database and
sign-off did not finish in the pass. The table below gives the last
finished layout of each level and the mends that it lacks. The top does not route: on the new outlines (a die of
489.9 x 224.1 um) its global route keeps 1,805 overflows with the slice's
routed views (e61fe05), two thirds of them where the fetch sequencer's
request logic and the input stage's head select share the east end of the
west middle channel with the merged west record. Other figures below name
their commits. Both late changes are patches on this RTL and bench. The RTL
is not frozen.

| level | last finished layout | its sign-off | mends it lacks |
|---|---|---|---|
| slice | database of 7986b2a, RTL of acd6e5e | SIGNOFF PASS, run of 0911250 | the port arbiter of 34dbfe1, under which the emitter waits for fetch reads |
| evaluator | final database of 0ec7df6 | fails setup by 256.9 ps (`tb/pending`) | the split L and R selects and wider core of c08650f, routed there with 0 violations but not finished |
| top | route of one pass at 46c311b, shorted | fails (`tb/pending`) | the abort that waits for a showing record and CONFIG through a synchronizer (8de8dd1), `in_room` in the write lanes (acd6e5e), the sequencer's tag hits (e076ccc), and the slice's arbiter (34dbfe1); placed and globally routed with the mends of 8de8dd1 and acd6e5e at e61fe05 (1,805 overflows), and placed with the tag hits as well at e076ccc |

![rfu_slice as signed off at 7986b2a, 180.6 x 86.4 um: the box SRAM pair and the link SRAM in grey on the west, flops red, logic blue, buffers green, clock tree magenta](runs/pictures/rfu_slice_final.png)

## Targets against results

Each row names the commit of the RTL that it was measured on. The SRAMs have
a typical-corner view only, so every timing figure through them is an
estimate, and the top's figures rest on the partitions' views as well. "Placement" is after detailed placement with an ideal clock; the later
stages have a propagated clock.

| target | specification | result | source |
|---|---|---|---|
| main clock, setup | 1.0 ns at SS, 0.63 V, 100 C, 5% OCV, 30 ps | slice +4.6 ps in its sign-off run (0911250), database of 7986b2a, on the RTL before 34dbfe1; evaluator -13.0 ps at global route and -45.7 ps on its routed parasitics on its wider core (c08650f), and -216.8 ps after a routed repair whose margin buffers stood by their old drivers (`runs/twentieth_pass.rst`); **-256.9 ps** in its sign-off run (0ec7df6), on lane inputs whose nets the routed repair laid again longer after sizing their drivers up, against -72.9 ps after its detailed route and -394.8 ps at 529a499; top -160.8 ps at placement on the new outlines with placed partition views (8f3ec4a), and before that -142.4 ps after its clock tree and -713.8 ps at global route, where the repair is skipped on overflow and detoured nets stay unbuffered, on the routed views of both partitions (8de7b98), and -728.5 ps in its only sign-off run, on a route of one pass (46c311b): **not met** | `runs/twentieth_pass.rst`, `runs/nineteenth_pass.rst`, `runs/thirteenth_pass.rst`, `runs/signoff.csv`, `runs/runs.csv` |
| placed timing within 5% of the period | WNS no worse than -50 ps at placement | slice +8.4 ps (6d7f141), evaluator +0.7 ps (c08650f); top -192.9 ps (TNS -18.0 ns) on the new outlines with the slice's routed views and the evaluator's placed views (e076ccc), -160.8 ps with placed views of both (8f3ec4a), -21.2 ps on the old outlines with routed views (8de7b98): top **not met** | `runs/runs.csv` |
| hold at FF | 8 ps uncertainty | slice +9.6 ps (0911250) and evaluator +5.6 ps (0ec7df6) in their sign-off runs; top +10.0 ps after its clock tree and -49.8 ps at global route (8de7b98; -349.0 ps at 39618b9), -291.0 ps in its sign-off run (46c311b) | sign-off runs, `runs/runs.csv` |
| sustained workload | 2,500 cycles for a balanced 1,023-node treelet | **2,680**, a rotating treelet whose internal nodes all lie in slices 1 and 2, with the leaf pairs in slices 3 and 0 by turns and by bit-reversed parent; 2,545 to 2,680 over the eight such treelets (2,556 to 2,760 before 34dbfe1); 2,464 for the other treelets, with all 255 nodes that have grandchildren rotating and the same leaf order (2,491 before 34dbfe1), and 2,172 with random boxes: **not met** | `signoff` bench, `bench_treelet_cycles`, 34dbfe1 |
| latency, issue to record and parent count | 22 cycles | the latency run passes its port bounds, at 26 of 30 and 35 of 40 cycles (acd6e5e); 22 cycles for a rotating node at 3281286 | top-level bench, latency run |
| testbench | every run passes | 15 of 16 bench items pass (34dbfe1); the workload run fails its 2,500-cycle check, and every other check of its treelets passes | `signoff run --only bench`, 34dbfe1 |
| coverage | 90% of lines and branches | no verdict while the workload run fails (34dbfe1); passed (3 of 3 items) at acd6e5e and d58528c | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | top: no verdict while the workload run fails (34dbfe1); 26 of 30 and 17 of 20 (acd6e5e and d58528c, and in CI on e076ccc; the new survivor, `fetch_box` stuck at 1 in the term that lowers `in_room`, is listed in `tb/pending` with its reason); evaluator 26 of 30 and 14 of 20 (70%) in its sign-off run (0ec7df6); slice 27 of 30 and 18 of 20 (0911250; its one new survivor was in the emitter's first turn, which 34dbfe1 removed) | `signoff run --only mutants`, `tb/pending` |
| cells, slice | 44,000 (synthesis may hold 1.5 times) | 37,664 synthesized and 41,677 routed (7986b2a, RTL before 34dbfe1) | synthesis and stage reports |
| cells, evaluator | 38,000 (synthesis may hold 1.5 times) | 67,047 placed and 71,895 at global route (c08650f); 74,658 routed (0ec7df6): over the limit, and the sign-off size check passes | stage reports, final report |
| cells, top | 22,000 (synthesis may hold 1.5 times) | 32,044 placed and 39,240 after the clock tree, with the partitions as blocks (8de7b98): over the limit; the sign-off size check passed at 46c311b | top stage reports |
| utilization | slices 46%, evaluator 52% | slice 43.5% placed and 47.0% routed on its widened core (7986b2a); evaluator 47.0% placed and 50.3% at global route on its 103.68 um core (c08650f), 55.1% routed on the 97.2 um core (0ec7df6) | `make targets`, stage reports |
| SLVT share | at most 28% of cells | slice 14.1% routed (7986b2a); evaluator 21.1% routed (0ec7df6); top 7.4% (46c311b) | `make targets`, stage reports |
| routing layers | partitions M2 to M6, top to M7, power M8 and M9 | slice and evaluator routed on M2 to M6 with 0 router markers (2fdf14d, 529a499), and the slice on the current RTL after its routed repair (7986b2a); top globally routed on M2 to M7 with 2,364 overflows on the new outlines and placed views (8f3ec4a) and 936 on the old outlines (8de7b98), and detailed-routed for four passes with 6,696 markers at 39339cc | flow settings, route reports |
| outline | about 2:1, channels at most 12 um | slice 180.6 x 86.4 um from 6d7f141, evaluator 105.8 x 182.5 um from c08650f; die 489.9 x 224.1 um (2.19:1) from the abstracts, channels between partitions 11.2 to 11.7 um, strips along the north and south edges 19.8 um (8f3ec4a, floorplan report; `make targets-rfu_top` not run on it) | floorplan reports, `make targets` |
| static IR drop | 0.6% per partition, 1.4% in the top | slice 0.38% (0911250) and evaluator 0.27% (529a499; passes again at 0ec7df6) with ideal supplies at their M6 pins; top 1.62% on VDD and 1.56% on VSS with ideal supplies at its M9 pins (46c311b, on a shorted route): top **not met** | sign-off runs |
| DRC, LVS, antennas | no error beyond a stock block's | slice and evaluator: DRC and routing checks pass (the evaluator on 38 of 190 windows), LVS passes, the kit has no antenna rules (slice 0911250, evaluator 529a499); top: routing check fails on shorts, and the DRC and LVS steps of its sign-off runs were killed for memory at 45 GB on the shorted route (46c311b): **not met** | sign-off runs |
| late changes | two ECOs, 300 cells each | both prepared as patches on a copy of the RTL and the bench, made again on the current RTL and bench (1126181); each revision passed 16 of 16 bench items, worst treelet 2,455 cycles, on 1126181 and again on e076ccc, and made again for the bench of 34dbfe1 each fails only the workload's 2,500-cycle check, with the same cycles as the base; hysteresis made on the routed evaluator with 71 cells added, 3 removed and none moved, routed with no marker; its sign-off run (aa8c10d) passes equivalence, frozen, bench, DRC and LVS and fails timing as its base does, with the select path at -73.3 ps at SS; the rotation count waits for a routed top: **not met** | `eco/`, `runs/fourteenth_pass.rst` |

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
| `make gds-rfu_slice`, `make gds-rfu_eval` | a partition on through clock tree, global and detailed routing, repair on the routed database, threshold-voltage swaps, sizing of paths that the swaps leave short, final database and GDS |
| `make views` | the partitions' GDS, LEF abstracts and Liberty models at each corner |
| `make place-rfu_top` | the top level with the partitions' abstracts |
| `make signoff` | every level from the committed files to GDS, `signoff run` on each, then `make checks` |
| `make check-floorplan-rfu_slice` | utilization, keep-outs, pin sides, macro orientation, chains and layers of a placed partition |
| `make scan-check-LEVEL` | shifts a random pattern through every chain of a level's netlist in Icarus, the top's 16 through its partitions |
| `make reset-sim`, `make reset-sim-netlist` | the top from an unknown state through both resets, on the RTL or the levels' netlists: no control output may be unknown |
| `make flat-timing` | setup and hold of the whole hierarchy in sta, both modes at the slow and the fast corner, from sign-off's netlists and parasitics |
| `make targets` | utilization and SLVT share of each level, and the top's channels and aspect ratio |
| `make checks`, `make selftest-checks` | all four on the final databases; each shown to fail on a faulty input |
| `make eco-rtl-NAME`, `make eco-bench-NAME` | a late change (`hysteresis`, or `rotation_count`, which carries both) applied to a copy of the RTL and the bench in `build/eco/NAME`, and that revision's bench through `signoff` |
| `make eco-hysteresis` | the hysteresis change made on the routed evaluator, in `build/eco/hysteresis/rfu_eval` |

The checks read `build/LEVEL/final.odb`; `STAGE=place` runs them on the
placed databases. On one core, `scan-check-rfu_top` takes 17 to 19 minutes
on placed netlists and 26 on final ones, `scan-check-rfu_eval` 3 to 4 and
`scan-check-rfu_slice` 1.5, `reset-sim` under a minute and
`reset-sim-netlist` 2, and the four flat timing sessions about 2 minutes
each without parasitics and 3 with them.

`build/` is scratch; every result is rebuilt from the committed files. A
stage reruns when the content of one of its committed inputs changes, not
its date. A `make ci` from a clean checkout took 12 minutes on 15 cores
(commit 29ffde1), with the mutant runs beside the slice flow, 16 minutes
at 9796d79 on an idle machine, 20 minutes at 1503247 beside a sign-off
run of the evaluator, 16 minutes at 33176d7, 17 minutes at 3eede16,
16 minutes at 0bf3e7e, 17.6 minutes at 6742f83 beside the slice's
routed repair, 16.4 minutes at 983f725, 15.2 minutes at 8dcc8d4, 15.4 minutes at 3281286 beside the evaluator's detailed route, 22.5 minutes at cbd8f0d beside the evaluator's routed repair and the slice's detailed route, 14.1 minutes at ff03322 on an idle machine, 15.0 minutes at 071bc11 beside a detailed route of the top at 6 threads, 15.0 minutes at e4f95df beside the hysteresis change's route on the evaluator, 14.2 minutes at 8a37431 on an idle machine, 14.4 minutes at 23987e8 beside the slice's detailed route and the evaluator's clock tree, 15.7 minutes at 3133ab6 on an idle machine, 16.6 minutes at 8ea57b0 beside the slice's detailed route, 17.0 minutes at 48e6067 on an idle machine, 18.6 minutes at 16b36bc beside two global routes of the evaluator, 16.3 minutes at 94ef9e3 on an idle machine, 22.5 minutes at 6573747 at low priority beside the slice's and the evaluator's flows, 16.6 minutes at d58528c beside the slice's detailed route, 18.3 minutes at 1126181 at low priority beside the evaluator's detailed route, 18.3 minutes at 8f5b308 beside the same route and a top run, 19.1 minutes at 25d5e73 and 17.8 minutes at e076ccc, each beside the evaluator's routed repair.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the SRAM simulation models |
| `model/` | the Python reference model, its tests and the vector generator |
| `tests/` | unit tests, generated vectors in `tests/cases/`, the floorplan check |
| `flow/` | constraints by level and mode, flow settings and Tcl stages |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/` | the late changes as patches on the RTL and the bench, and the scripts that make them on routed databases |
| `doc/` | specification, interface, arithmetic, partitions, design review |
| `runs/` | the runs table and the records of runs that decided something |

## Open items

The design is not signed off. The open work, in the order it will be done:

- **Throughput.** A rotating balanced treelet whose internal nodes all lie
  in slices 1 and 2 takes up to 2,680 cycles against 2,500 (34dbfe1). Those
  two slices serve nearly every operand read, and the four operand sets are
  then held 11.5 cycles each on average, against 10.3 with heap indices, and
  the parents become ready later, so the issue arbiter takes one node in 3.8
  cycles, against one in 3.05
  (`runs/twenty_first_pass.rst`). More operand sets, or grandchild reads
  that start before the child link words return, are the ways left; neither
  was tried. The workload's other treelets take at most 2,464 cycles.
- **Evaluator's layout.** On its old core, 97.2 um wide, every incremental
  route after the repairs at global route ended with congestion, and the
  stage read -259.4 ps (1469f54, `runs/seventeenth_pass.rst`). The core is
  103.68 um wide again, and the L and R operand selects come from their own
  feed flops (c08650f). Its global route reads -13.0 ps (TNS -0.05 ns) and
  +7.8 ps of hold at 50.3% with no overflow (`runs/eighteenth_pass.rst`).
  Its detailed route ended with 0 violations after twelve passes (3.7 hours
  at 6 threads, peak 27.1 GB), and on the route's parasitics it reads -45.7
  ps of setup (TNS -4.5 ns) and -3.7 ps of hold. One size step of 9
  drivers clears every slew and load miss. The routed repair then put 60
  buffers in within its 10% margin, 59 of them over 50 um from their
  loads, and after its incremental route (0 markers, 137 minutes) setup
  read -216.8 ps, -149.4 ps after the swaps. The repair now buffers only
  what sizing leaves short and takes up the nets of the scan pin that
  stopped its first route (b0cbf6e, `runs/twentieth_pass.rst`). Its new
  run put in 91 hold buffers and no other buffer, its incremental route
  ended with 0 markers, and it reads -56.7 ps, -12.6 ps (TNS -0.04 ns)
  after 502 swaps, with +7.9 ps of hold (b0cbf6e). Sizing, the final
  database, sign-off and the hysteresis change on that database come next.
  Those databases were lost with their machine. A new run from the
  committed files at 8 threads read -11.9 ps at global route and was
  stopped in its detailed route to free memory for the slice.
- **Top-level routing.** The top does not route. On the new outlines
  (die 489.9 x 224.1 um, 8f3ec4a, with placed views of both partitions)
  its global route keeps 2,364 overflows, 1,985 of them on M6 (1,805 and
  1,508 with the slice's routed views, e61fe05), and every overflowed
  gcell lies west of the evaluator's middle. Two thirds of the overflow
  lies at the east end of the west middle channel and over the slices'
  edges beside it. There the fetch sequencer's request logic and the input
  stage's head select stand among the merged west record's wires: 590 nets
  cross the line x = 170 um there, against 375 at the mirror line of the
  east middle channel, which does not overflow (`runs/twentieth_pass.rst`).
  Spreading those cells by a partial placement blockage moved the overflow
  west with them (2,603 overflows), and a slice corridor widened to 48 um
  in the abstract alone moved it west as well (1,308). Either the record
  has to leave the middle channel before the evaluator, which moves the
  slices' record pins and the evaluator's through-record pins, or the
  sequencer's request logic has to stand outside the middle channel. On
  the old outlines four passes of the detailed route left 6,878 markers
  (8de7b98). The flow skips the repair after global routing while
  overflow remains, so the top's timing, slew, clock, IR-drop and routing
  figures describe an overflowed or shorted route only. At placement it
  reads -192.9 ps (TNS -18.0 ns, e076ccc), worst on the sequencer's
  grandchild request, whose path spends about 400 ps in wires between the
  lanes and the request pins, then the landing tables and the write lanes
  from the input buffer.
- **Top's increment network.** With a context table per parent slice and
  a select tree (8de7b98) the top reads -183.9 ps after its clock tree,
  still on the path from a slice's `commit_ctx`, which leaves the slice
  435 ps after its clock pin, across the die to the landing table of the
  parent's slice (about twelve cells). The slices budget 600 ps of output
  delay on these ports, which leaves the top too little for a crossing of
  the die and the landing logic. It needs the landing decision inside the
  slices (new slice ports) or one more register, which breaks the 22-cycle
  bound that a rotating node meets exactly (`runs/thirteenth_pass.rst`).
- **Top's clock gates.** Clock-gate enables that start at the landing
  tables' busy bits and run through the issue arbiter read -137.9 ps after
  the clock tree (8de7b98), since each gate now sits among its registers
  at the foot of its region's tree and is clocked about 100 ps ahead of
  them.
- **Evaluator's sign-off.** The last sign-off run (0ec7df6, on the 97.2
  um core and the RTL before the fifteenth pass) reads -256.9 ps (904
  endpoints), -158.0 ps on outputs, 480 slew pins and 62.6 ps of clock
  slew on one pin against 60 (`tb/pending`), on lane inputs whose nets its
  routed repair laid again longer. Hold (+5.6 ps at FF) and the rest of
  the run passed. The evaluator was at 55.1% utilization once routed on
  that core, against 52% +-3.
- **Sizes.** The evaluator synthesizes to 63,767 cells against 38,000,
  and the top places 32,044 against 22,000, both within the 1.5 times
  that the size check allows.
- **Checks on final netlists.** On the final databases of the ninth pass
  (top 46c311b, evaluator 768c72b, slice 6742f83), `make
  scan-check-rfu_top` shifts all 16 chains through the top (33,077 flops,
  1,580 s on one core), `make reset-sim-netlist` passes with no unknown
  control output, and `make targets` passes at every level. `make
  flat-timing` runs on the sign-off netlists and parasitics of all three
  levels and misses (func at SS: setup -821.0 ps, hold -206.0 ps), on the
  top's shorted route.
- **Late changes.** Both are patches in `eco/` with their bench, made
  again on the current RTL and bench (1126181). `make eco-bench-NAME`
  passed 16 of 16 bench items for each revision, with 2,455 cycles for
  the worst treelet, and again on the sequencer's tag hits (e076ccc). On
  the bench of 34dbfe1 each revision fails only the workload's 2,500-cycle
  check, with the same cycles as the base. Under hysteresis the two searched rotation-heavy
  treelets rotate 196 to 198 of their 255 nodes and the line treelet all
  255. No arrangement was searched under hysteresis. The hysteresis ECO
  on the routed evaluator (`make eco-hysteresis`) ran at aa8c10d, on the
  routed evaluator of 0ec7df6: it added 71 cells and routed with no
  marker, but its select path read -73.3 ps at SS, from the three gates it
  adds at the end of that path. On the current RTL it waits for the
  evaluator's new layout, and the rotation count for a routed top.
- **Not started:** RTL freeze. The outline is not frozen while the top
  cannot route in it.

`tb/pending` lists every item that a check run by CI or by the last
sign-off runs fails, with its figure; the command keeps one list.

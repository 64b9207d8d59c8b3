# Joaquinite-RFU

Joaquinite-RFU is the BVH refit and rotation unit of a GPU ray-tracing core.
It takes the node records of a treelet of up to 1,024 nodes, refits every box
bottom-up, applies the surface-area rotations that shrink a subtree, and sends
every changed record to the BVH write port. It is built in ASAP7 for a 1.0 GHz
main clock, as four copies of a slice partition (`rfu_slice`), one evaluator
partition (`rfu_eval`) and the top level (`rfu_top`), with 12 SRAMs.

**Status: trial netlist. Not signed off.** The RTL is complete at full size
and runs the testbench; the partitions are placed; routing, GDS and sign-off
runs have not been done yet.

![rfu_slice placed](runs/pictures/rfu_slice_place.png)

## Targets against results

FIGURES_TABLE

## Using it

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5, Python 3.11. Nothing else is installed.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit tests, the top-level bench through `signoff`, the slice flow to global placement with its checks, the floorplan check's self-test, and `signoff run --early` on every level |
| `make test` | model tests, unit tests and the bench only |
| `make place-rfu_slice`, `make place-rfu_eval` | a partition from synthesis to placement, in `build/LEVEL/` |
| `make place-rfu_top` | the top level with the partitions' placed abstracts |
| `make check-floorplan-rfu_slice` | utilization, keep-outs, pin sides, macro orientation, chains and layers of a placed partition |

`build/` is scratch; every result is rebuilt from the committed files.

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

OPEN_ITEMS

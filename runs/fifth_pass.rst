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

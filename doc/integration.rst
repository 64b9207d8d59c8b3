Integration notes
=================

These notes are for the team that places the refit and rotation unit in the
graphics processing cluster. The RTL is complete but not frozen. The
partitions were routed on an earlier RTL, the slice signed off and the
evaluator missing timing, and both are being laid out again on wider
outlines. The top does not route yet, so its views are not made and the
outline can still change. The README gives the state of each level.

Hand-off views
--------------

=============  ==================================================  ======================================
view           made by                                             status
=============  ==================================================  ======================================
RTL            ``rtl/``, file list in ``design.json``              complete, not frozen
netlists       ``make gds-LEVEL``: ``build/LEVEL/final.v``         partitions; not yet on this RTL
partition LEF  ``make abstract-rfu_slice``, ``-rfu_eval``          from the routed partition; not yet on
                                                                   this RTL
Liberty        the same targets, one corner a session              as the LEF
constraints    ``flow/constraints/LEVEL.MODE.sdc``                 func and shift, every level
GDS, SPEF      ``make gds-LEVEL``: ``build/LEVEL/final.gds``,      partitions; not yet on this RTL
               ``final.spef``
=============  ==================================================  ======================================

The SRAMs have a typical-corner Liberty view only, so every timing view
through them is an estimate.

Clocks and resets
-----------------

``clk`` enters on the north edge and ``ring_clk`` on the south edge. They are
asynchronous to each other, and every crossing between them is inside the
ring station. ``rst_n`` and ``ring_rst_n`` are asynchronous, active low,
held at least 40 ns, and released inside the unit through its own
synchronizers (*Interface specification*, section Clocks and resets). No
reset sequencing between the two is needed.

Port timing
-----------

=============  ======  =======================================================
interface      edge    budget in the constraints
=============  ======  =======================================================
``in_*``       west    400 ps input and output delay from the mean clock
                       arrival at the unit's registers
``out_*``      east    520 ps
``tl_*``       north   450 ps
``ring_*``     south   40% of the ``ring_clk`` period
=============  ======  =======================================================

Every port is modelled with a BUFx2_ASAP7_75t_R driver and a 5 fF load.
``in_ready`` and ``out_valid`` come from flops, so neither handshake has a
combinational path through the unit.

Test
----

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz. The unit has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``:

==========  =====================  ==========  ==============================
bits        partition              clock       flops
==========  =====================  ==========  ==============================
1:0         slice 0                clk         2 x 2,763
3:2         slice 1                clk         as slice 0
5:4         slice 2                clk         as slice 0
7:6         slice 3                clk         as slice 0
11:8        evaluator              clk         1,604 and 3 x 1,605
14:12       top                    clk         in the top's netlist
15          top                    ring_clk    in the top's netlist
==========  =====================  ==========  ==============================

Every scan flop is ASAP7's SDFH, which has only an inverted output, so each
chain inverts at every stage. ``build/LEVEL/scan_chains.txt`` lists each
partition's chains in order.

Power
-----

Partitions carry supply pins on M6, and the top joins them through M7 from
its M8 and M9 grid. The static IR-drop budget is 0.6% inside each partition
and 1.4% in the top. Each SRAM is counted at 3 mW.

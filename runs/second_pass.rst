Second pass of the partitions
=============================

This pass rebuilt both hardened partitions from synthesis on commit
d5d33e5, with two flow changes and one RTL change that the slice's first
sign-off run called for. The partitions' pins are those before commit
f26f87d, which moved them for the top's channels, so these databases carry
the older pin order. Timing is at the slow corner with 5% OCV and 30 ps of
setup uncertainty, and the SRAMs have a typical view only, so every figure
through them is an estimate.

Gate-level runs from random start states
----------------------------------------

The slice's first sign-off run failed every gate-level run from a random
start on the evaluator's own lane-tag assertion::

    [1000] %Error: rfu_eval.sv:279: Assertion failed in rfu_tb.dut.u_eval...:
      set 0 slot 0: arrival flag disagrees with the lane tags

The time stamp is the first clock edge, before the bench asserts its
reset. The RTL bench built with ``--x-initial unique`` and run with
``+verilator+rand+reset+2`` fails the same way at seeds 1 and 2, so no
netlist register was at fault: the assertions judged the power-up state.
They now start after the first reset, through a flop that only they read
and that synthesis removes. With that change 48 RTL runs from random
starts (the twelve tests at seeds 1 to 3 and from all ones) pass, and the
slice's synthesized netlist passes every gate-level run
(``signoff run signoff/rfu_slice.toml --only gatesim``, 11 of 12 items, the
twelfth being the final netlist, which did not exist yet).

Port buffers and setup repair at placement
------------------------------------------

The sign-off run found 121 slice ports that meet logic without a buffer,
and slew and setup misses on the long nets from the write-lane ports into
the area unit's box copy. The place stage now inserts a buffer at every
port (``buffer_ports``) before electrical repair, and repairs setup after
legal placement with the knobs of the later stages (margin 0, 5% of TNS,
800 moves), so the clock tree starts from the netlist that it keeps.

==============================  ==============  ==============
figure at placement             before          after
==============================  ==============  ==============
slice WNS / TNS (ps / ns)       -105.4 / -7.0   -0.2 / 0.0
slice utilization               45.1%           45.1%
evaluator WNS / TNS (ps / ns)   -120.0 / -36.9  -29.2 / -3.7
evaluator utilization           51.8%           52.2%
==============================  ==============  ==============

The slice's "before" is its first placement in this pass, with the port
buffers (303 inputs, 588 outputs) but without setup repair; the evaluator's
is run t13-eval of commit 65f80fd, with neither. The evaluator took 935
input and 1,150 output buffers. The worst paths before repair were the
first stage of ``rfu_area`` in both partitions (``area_box`` into
``near_man`` in the slice, ``unit_box`` into ``far_window`` in the
evaluator), 20 to 24 cell levels deep. Both partitions are now within the 50 ps that placement is
held to.

Later stages
------------

==================  ==========  ==========  ============  ========  ===========
level, stage        setup WNS   setup TNS   hold WNS      overflow  utilization
                    (ps)        (ns)        SS / FF (ps)
==================  ==========  ==========  ============  ========  ===========
slice, clock tree   -8.8        -0.03       19.3 / 10.0             48.3%
slice, global rt.   -23.7       -0.40       10.8 / 0.7    0         48.6%
evaluator, tree     -50.7       -7.09       14.9 / 8.4              56.4%
evaluator, glb rt.  -45.1       -12.55      12.4 / 6.3    0         56.7%
==================  ==========  ==========  ============  ========  ===========

The evaluator's clock tree and hold repair take it from 52.2% to 56.4%,
most of it hold buffers on scan paths, so its routed utilization lies
outside the 52% +-3 that the targets check allows. Its outline has to grow
by about 7% (a core some 94 um wide) before the outline is frozen.

The slice routed to 0 markers (14,382, 2,664, 1,891, 88, 8, 3 and then 2
for several passes before 0), in 167 minutes at four threads and 15.2 GB,
on a machine that also ran the evaluator's route and the top's probes.
The final stage reads -9.6 ps at the slow corner and +4.9 ps of hold at
the fast one on the flow's extraction. The scan chains shift on its final
netlist (``make scan-check-rfu_slice``: 2 chains of 2,328 flops) and
``make targets-rfu_slice`` passes (48.6% utilization, 17.7% SLVT).

Slice sign-off run
------------------

``signoff run signoff/rfu_slice.toml --record -j 8`` on that database, with
the sources of commit f26f87d (the slice RTL is that of d5d33e5), ended
SIGNOFF FAIL with 24 checks passing and wrote ``runs/signoff.csv``::

    PASS  mutants      2 of 2 items passed
    OPEN  gatesim      21 of 22 items passed
          fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL
          [cycle 29613] treelet 45: output record is no legitimate state of node 675
    OPEN  slack        setup/func/SS: -0.024635 ns, wr_addr[0] to u_state.kill_repeat;
          83 of 9637 endpoints miss, by 0.4999 ns in all
    FAIL  electrical   slew/func/SS: 1 pins over; worst u_lane.box_data[47]/D 0.323 ns

=====================  ===============  ===============
figure                 first run        this run
=====================  ===============  ===============
setup WNS (ps)         -96.2            -24.6
failing endpoints      266              83
slew pins over limit   8                1
unbuffered ports       121              0
gate-level runs        0 of 22          21 of 22
slice mutant draw      23 of 30         28 of 30
power (mW)             25.6             25.8
=====================  ===============  ===============

DRC (0 outside the 14 rules that stock blocks break), LVS, IR drop,
equivalence, crossings, clocks and coverage pass as before. The resets run
fails only on the final netlist: the RTL and the synthesized netlist pass
it from every start, so the cause lies in what the back end adds (port
buffers, repair, scan stitching) and is not yet found.

Not finished
------------

The evaluator's detailed route was still running when this pass ended:
34,401 markers after the first pass (15,651 of them M2 end-of-line
keep-outs) and 8,898 after the second, at 22 GB. It has no final database,
GDS or sign-off run.

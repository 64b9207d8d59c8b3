Slice placement: the slice's own long paths
===========================================

These runs took ``rfu_slice`` through synthesis and placement after each RTL
change, with the flow and constraints of the trial netlist record (SS, 0.63 V,
100 C, 5% OCV, 30 ps setup uncertainty, ideal clock of 250 ps, scan flops and
clock gates in place). The SRAMs have a typical view only, so figures through
them are estimates. Run t4r is the committed RTL of the trial (e2c489a) placed
again as the reference, and it gave the trial's figures exactly.

Duplicate check
---------------

The worst path in t4r ran from the lane flop's address through the
``loaded[addr]`` lookup into the link queue's write enables and on to the
dirty bits::

    Startpoint: u_lane.box_addr[0]$_DFFE_PP_
    Endpoint: u_state.dirty[223]$_SDFF_PP0_
    -191.9   slack (VIOLATED)

The lookup was mapped as a chain and ended about 650 ps after the clock, and
most of the 1,947 failing endpoints sat behind it. In t5 the whole lookup
moved ahead of the lane flop, driven from ``wr_addr``, into a kill flop. That
cleared the enables (dirty bits -192 to -23 ps) but the lookup then missed the
port budget by 218 ps. In t7 it is split: the ports select the 16 loaded bits
of the record's row into flops, and the lane flop picks the bit with address
bits [3:0]. A record one cycle ahead on the same node is caught by an address
compare, as its loaded bit is set too late for the row. In t8 the port path
has +17 ps, and the ends behind the kill (loaded, internal, written, dirty and
the queue entries) have +25 ps or more.

Error address
-------------

The overflow bits of all 256 nodes come out of the increment merge at about
970 ps, and the lowest one was searched for in the same cycle. In t6 we
looked up the count of each of the five sources directly in place of the
search. That cost 1,822 cells (utilization 45.7 to 47.8%) for a gain from
-183 to -103 ps, so it was backed out. In t7 the search is a balanced tree,
which still left -200 ps at the clock gate of ``err_addr``. In t8 the
overflow bits are registered before the search. The duplicate and triple
flags wait one cycle with them, so every error flag leaves the slice in
cycle c + 3 instead of c + 2, in the same order and with the same node. The
partition description gives the new cycle.

Picker and link queue
---------------------

The ready picker and the emitter used the same lowest-bit search, which had
been synthesized as a ripple of sixteen-way priority chains (ready picker
-119 ps in t5). The tree of t7 brought it to +109 ps. The link queue looked
up the hold table through the queue head's context, and that lookup fed the
link SRAM data, the SRAM grants and the issued bits (-93 ps at the link SRAM
in t5). The held area is now copied into the NLINK entry when it is pushed,
or when its hold entry fills while it waits, and a filled bit replaces the
lookup at the head.

Results
-------

======  =======  ========  ========  ======  ===========  ===========================
run     commit   WNS (ps)  TNS (ns)  cells   utilization  worst end of the slice's
                                                          own logic (ps)
======  =======  ========  ========  ======  ===========  ===========================
t4r     392a124  -191.9    -247.4    40,289  46.3%        -191.9 (dirty bits)
t5      946f70e  -217.9    -50.6     39,727  45.7%        -217.9 (kill flop, port)
t6      cc5f07f  -276.6    -121.0    41,549  47.8%        -276.6 (kill flop, port)
t7      8c3434a  -200.0    -24.2     38,287  45.1%        -200.0 (``err_addr`` gate)
t8      5d2fdc5  -173.8    -26.8     36,942  44.6%        -17.8 (queue filled bits)
======  =======  ========  ========  ======  ===========  ===========================

In t8 every end worse than -18 ps is inside ``rfu_area``. Its first stage
starts at the lane flop's box word, which also drives the box SRAM write
pins, and it has 25 logic levels::

    Startpoint: u_lane.box_data[187]$_DFFE_PP_
    Endpoint: u_lane.u_area.near_man[0][32]$_DFFE_PP_
    -173.8   slack (VIOLATED)

Its second stage (``use_near`` to ``prod``) misses by 134 ps. The slice's own
worst ends are ``clear`` to the queue's filled bits (-17.8 ps, 3 levels from
the port), the link queue's read pointer to ``wr_room`` (-6.8 ps, 23 levels)
and to the issued bits (-4.7 ps, 18 levels).

Every change passed the eleven runs of the top-level testbench, with the
same latency figures and 2,416 cycles for the worst treelet. Each changed
module was also compared with its previous RTL in a random simulation, which
is not kept in the repository. The placement of t8 passes the early
sign-off check. Not done in these runs: clock tree, hold repair (hold is
-9.4 ps before the tree), routing and IR drop.

Interface specification
=======================

The refit and rotation unit takes the node records of one treelet on its west
edge, refits every box bottom-up, applies the surface-area rotations, and sends
every node's new record out on its east edge. This document gives everything
that is seen at the unit's ports and registers. The arithmetic is in *Box and
area arithmetic*.

Ports
-----

All signals are active high unless the name ends in ``_n``. Every port except
``ring_*``, ``ring_clk`` and ``ring_rst_n`` belongs to ``clk``.

=====================  =====  ===  =====  ==============================================
port                   bits   dir  edge   meaning
=====================  =====  ===  =====  ==============================================
``clk``                1      in   north  main clock, 1.0 GHz
``rst_n``              1      in   north  main reset, asynchronous assert
``tl_start``           1      in   north  start a treelet (one-cycle pulse)
``tl_busy``            1      out  north  a treelet is open or draining
``tl_done``            1      out  north  the treelet is complete (one-cycle pulse)
``in_valid``           1      in   west   input record present
``in_ready``           1      out  west   input record accepted when both are high
``in_index``           10     in   west   node index, 0 is the root
``in_box``             192    in   west   box (leaves only)
``in_parent``          10     in   west   parent index, ignored for the root and sent
                                          out as received
``in_child0``          10     in   west   child indices, 0 for none
``in_child1``          10     in   west
``in_area``            16     in   west   ignored on input
``out_valid``          1      out  east   output record present
``out_ready``          1      in   east
``out_index`` ...      248    out  east   fields as on input
``ring_clk``           1      in   south  register ring clock, 100 MHz
``ring_rst_n``         1      in   south  ring reset, asynchronous assert
``ring_station``       4      in   south  this unit's station number (strap)
``ring_in_valid``      1      in   south  ring packet from the previous station
``ring_in_write``      1      in   south
``ring_in_station``    4      in   south
``ring_in_address``    4      in   south
``ring_in_data``       32     in   south
``ring_in_response``   2      in   south
``ring_out_*``         as in  out  south  ring packet to the next station
``scan_en``            1      in   south  scan shift enable
``test_mode``          1      in   south  test mode
``scan_in``            16     in   south  scan chain inputs
``scan_out``           16     out  south  scan chain outputs
=====================  =====  ===  =====  ==============================================

Treelets
--------

A treelet is a tree of up to 1,024 nodes. A record with both child links 0 is
a leaf and carries its box. Any other record is an internal node, and its box
and area fields are ignored. Node 0 is the root. Records may arrive in any
order.

A treelet runs as follows:

1. ``tl_start`` is accepted in a cycle where ``tl_busy`` is low and the unit
   is out of reset. ``tl_busy`` rises in the next cycle. The configuration in
   the CONFIG register is sampled at that point and holds for the treelet.
2. ``in_ready`` rises a few cycles later, once all node state has been cleared.
   The primitive stage may offer a treelet's records only after its
   ``tl_start`` has been accepted. A record offered earlier waits (``in_ready``
   is low while the unit is idle), but a record offered while the previous
   treelet is still busy is taken into that treelet.
3. Every internal node is evaluated once both its children have landed. Its
   box becomes the union of its children's boxes, and a rotation may be
   applied (see *Box and area arithmetic*, section Rotation choice).
4. Every node that is written goes out on the output port. The last record of
   each index is that node's final record.
5. ``tl_done`` pulses for one cycle once the root has landed and no write,
   increment or record is left in the unit. ``tl_busy`` falls in the same
   cycle.

``tl_start`` while ``tl_busy`` is high is ignored and sets the START flag in
the ERROR register.

Node records
------------

``in_valid`` and ``in_ready`` form a standard valid/ready handshake: a record
transfers in each cycle in which both are high, and the payload must be held
while ``in_valid`` is high without ``in_ready``. ``in_ready`` is low during
reset, while the unit is idle, during the clear that follows ``tl_start``,
and after an abort. It may also fall for a few cycles while evaluator writes
use the slice lanes. Once the unit has been empty for a few cycles it lowers
``in_ready``, and ``tl_done`` follows two cycles later. A record accepted in
the last cycle before that keeps the treelet running, and ``in_ready`` rises
again.

The output port follows the same rules. ``out_valid`` is never withdrawn
before the record is taken. ``out_ready`` low stalls only the record
emitters, so the unit keeps evaluating. The output port sends at most one
record per cycle.

Output records follow these rules:

* Every node of a complete treelet appears at least once.
* The order of records is free, across nodes and slices.
* A node written twice before its record is read goes out once, with its
  latest contents. A node written again after its record was read goes out
  again. Only the last record of each index is final.
* A node is written once by its own record (a leaf's input record, or the
  link word that its evaluation writes), and again whenever an applied
  rotation moves it (X), raises it (G) or rebuilds it (Y). A node that no
  applied rotation names goes out exactly once.
* An internal node's record appears only after its evaluation has written its
  link word. Loading an internal node and the early write of its box produce
  no record.
* A leaf's area on output is computed from its box. An internal node's area is
  that of its final box.

The output record of a node carries all five fields as stored in the unit.

Timing
------

With no bank conflicts, a node issued for evaluation in cycle 0 reaches the
east port, and its parent's landed-children count, by cycle 22. Issue is not
seen at the ports, so the ports give two bounds that follow from it, with
``out_ready`` high and only one evaluation in flight. That excludes a node
issued while the LINK or SETPARENT writes of its child's rotation are still
under way, and a node with a grandchild in its own slice, since both share
SRAM ports with the node's own reads, and a rotating node whose Y or X is in
its own slice:

* an internal node's first record leaves at most 30 cycles after the record
  of its last child to land;
* a node whose children are both leaves sends its first record at most 40
  cycles after the later of the two leaf records was accepted.

A full balanced treelet of 1,023 nodes takes at most 2,500 cycles from the
first record in to the last record out, whatever its boxes and input order.
The testbench prints the worst treelet of its workload as
``FIGURE treelet_cycles N``.

Where requests meet
-------------------

=====================================================  =================================================
case                                                   outcome
=====================================================  =================================================
two landing increments for one node in one cycle       both count; the count rises by 2
an increment that would take a count past 2            dropped; OVER flag with the index of the node
                                                       whose count would pass 2
an input record for a node already loaded              dropped; DUP flag with the index
an evaluator write and an input record for one slice   the evaluator write goes first; ``in_ready`` may
                                                       fall
writes and set-parent updates to one SRAM              applied in arrival order
an operand read and input records for one slice        the read goes first; the slice takes no input
                                                       record while the read waits, and ``in_ready``
                                                       may fall
a read and a write to one node in one slice            order free: a read that misses the write is
                                                       followed by another record once the write lands
two slices offering ready nodes in one cycle           round robin; order free
records from several slices for the output port        round robin; order free
``tl_start`` while busy                                ignored; START flag
ring accesses while the main domain is in reset        main-domain registers answer with an error
=====================================================  =================================================

Two evaluations in flight never touch the same node, so no other case of two
requests on one node arises.

Errors and abort
----------------

The ERROR register keeps one flag for each kind of error and the index of the
first offending record. A treelet that can never complete (a missing record,
or a child link to a node never sent) is ended by writing 1 to the ABORT bit
of CONTROL. Abort stops input and issue, lets the evaluations in flight
finish, drops every record not yet on the output port, clears all node state,
and returns the unit to idle without ``tl_done``. A record already showing on
``out_valid`` stays until it is taken, and ``tl_busy`` stays high until then.
A record still offered on ``in_valid`` when the abort takes effect is not
taken. The primitive stage may then withdraw it, and a record still offered at
the next ``tl_start`` goes into that treelet. An ABORT while the unit is idle
has no effect.

Register ring
-------------

The register ring is a daisy chain of stations on ``ring_clk``. Each cycle a
station takes one packet from ``ring_in_*`` and presents one on ``ring_out_*``
one cycle later.

=============  =====  ===================================================
field          bits   meaning
=============  =====  ===================================================
valid          1      a packet is present
write          1      1 for a write, 0 for a read
station        4      the station addressed
address        4      register address
data           32     write data, or read data in a response
response       2      0 request, 1 done, 2 error
=============  =====  ===================================================

A station answers a valid request (response 0) whose station field equals its
``ring_station`` strap. It replaces the packet by its response, which keeps
the write, station and address fields: response 1 with the read data (or the
write data for a write), or response 2. Every
other packet, including responses, passes unchanged. A station never holds a
packet, so a read returns in the same ring revolution.

============  =========  ===  ===========================================================
address       name       r/w  content
============  =========  ===  ===========================================================
0             ID         r    ``0x52465501``
1             CONFIG     rw   bit 0: rotations enabled (reset 1), bits 31:1 read 0.
                              Sampled at ``tl_start``
2             CONTROL    w    bit 0: ABORT. Reads 0
3             STATUS     r    [7:0] sequence number, [8] last treelet aborted,
                              [9] DUP, [10] OVER, [11] START, [21:12] index of the
                              first DUP or OVER, 0 if none
4             CYCLES     r    cycles from the one in which ``tl_start`` was accepted to
                              the first one with ``tl_busy`` low (the ``tl_done``
                              cycle, or the end of an abort)
5             ROTATIONS  r    reserved, reads 0
6 to 15       none            error
============  =========  ===  ===========================================================

A write to a read-only register, or to an unused address, answers with an
error. CONFIG, CONTROL, STATUS and CYCLES are main-domain registers: while the
main domain is in reset, any access to them answers with an error, and ID
still answers.

CONFIG is a ring-side register. The main domain reads its bit through a
two-flop synchronizer, so a treelet started from the third ``clk`` edge after
the write's response leaves the station uses the new value. The same holds
through a reset of either domain alone, since the main domain follows CONFIG
without a reset of its own. CONTROL writes cross to the main domain through a
request and acknowledge handshake. A CONTROL write that arrives while the
previous one is still crossing answers with an error and has no effect. A
CONTROL write is accepted again 6 ``ring_clk`` cycles after the previous
accepted one, so a refused write can simply be repeated. An error response
carries the request's data unchanged.

STATUS and CYCLES describe the last treelet that ended, by ``tl_done`` or by
abort. At each end, the main domain writes them, with the next sequence number
and its error flags, into a newest-status register. A hold register is loaded
from it and crosses to the ring domain, and stays stable until the ring side
has taken it. When a crossing ends and the newest-status register holds a
later treelet, the hold register is loaded again and crosses again. So
back-to-back treelets never wait, a read never sees a mix of two treelets, and
the ring settles on the last treelet that ended. Treelets that end while a
crossing is under way are skipped, which the sequence number shows. STATUS
and CYCLES show a treelet within 12 ``ring_clk`` cycles of its end, unless a
later treelet ends first or the main reset is asserted first. The ring side
sees the main reset through a synchronizer, so a crossing under way when
``rst_n`` falls either completes within two ``ring_clk`` cycles or is
cancelled. A treelet that ends less than 12 ``ring_clk`` cycles before
``rst_n`` falls may therefore never show, and STATUS and CYCLES then keep the
treelet before it.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous to each other. Each reset is
asserted asynchronously and released synchronously inside the unit, through
two-flop synchronizers. Each must be held low for at least 40 ns, four
periods of ``ring_clk``, which covers every synchronizer and handshake that it
must clear in either domain.

============================  ============================================================
event                         effect
============================  ============================================================
``rst_n`` low                 All main-domain state is cleared and any treelet is lost.
                              ``in_ready``, ``out_valid``, ``tl_busy`` and ``tl_done`` are 0.
                              ``tl_start`` is ignored. SRAM contents are undefined. The ring
                              station keeps forwarding packets, answers main-domain
                              registers with an error, and keeps CONFIG and the last
                              STATUS and CYCLES.
``ring_rst_n`` low            The ring side is cleared: ``ring_out_valid`` is 0, incoming
                              packets are dropped, CONFIG returns to 1, STATUS and CYCLES to
                              0. The main domain keeps running, and a treelet started
                              from the third ``clk`` edge after CONFIG returns to 1 has
                              rotations enabled. After release, the main domain sends its
                              newest status again, so STATUS and CYCLES read 0 only until
                              that crossing ends. A CONTROL write answered before the ring
                              reset may still take effect.
both low                      Both of the above.
============================  ============================================================

Inside the unit a reset ends later than its pin, because of the
synchronizer. The main reset ends at the third rising edge of ``clk`` after
``rst_n`` rises (two synchronizer stages and the reset register), so a
``tl_start`` is accepted from the fourth rising edge on. The ring reset ends
at the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises, so a
ring packet is taken from the third rising edge on. The first cycle after
each reset ends accepts a transfer as usual.

The ring side sees the main reset through a synchronizer. Main-domain
registers answer with an error from the packet taken at the third
``ring_clk`` edge after ``rst_n`` falls, or at the fourth when no ``clk``
edge comes between the fall and the next ``ring_clk`` edge. They answer
normally again from the third or fourth ``ring_clk`` edge after ``rst_n``
rises, depending on the phase of the two clocks. No write is refused after either reset has ended
unless a CONTROL write is still crossing.

Test mode
---------

In scan shift, ``test_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz. The unit has 16 scan chains, each on one clock: two in each slice,
four in the evaluator, three on ``clk`` in the top and one on ``ring_clk``.
Chain lengths are given in the integration notes. ``scan_en`` high holds
every clock gate open, so in capture the gates follow their enables.
``test_mode`` high keeps the reset synchronizers controlled from ``rst_n``
and ``ring_rst_n`` and leaves the unit otherwise functional.
The synchronizer stages are then bypassed, so the main reset ends at the first
rising edge of ``clk`` after ``rst_n`` rises (the reset register alone) and a
``tl_start`` is accepted from the second. The ring reset ends with
``ring_rst_n`` itself, and a ring packet is taken from the first rising edge
of ``ring_clk`` after it rises.

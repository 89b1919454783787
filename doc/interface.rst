..
   -------------------------------------------------------------------------
   interface.rst
   Ports, registers and behaviour of the tile
   -------------------------------------------------------------------------

=====================================
BANNOCK-XBAR interface specification
=====================================

1. Design
=========

BANNOCK-XBAR (``bannock_xbar``) is the 8-port source-routed wormhole crossbar
tile of the fabric switch. Each port receives 256-bit flits from its link
partner, checks them, buffers them in four virtual lanes and forwards them
through an 8x8 crossbar to the egress port that the head flit's turn pool
selects. Eight copies of the port partition ``xbar_port`` stand in two columns
about the spine ``xbar_spine``, which holds the crossbar, the switch allocator,
the configuration ring stop and one row bus stage.

The tile has two clocks, ``core_clk`` (1.125 GHz, 888.9 ps) and ``ring_clk``
(250 MHz, 4 ns), which are asynchronous to each other. Every datapath port is
timed by ``core_clk``. The configuration ring is timed by ``ring_clk``.

The sizes below are fixed by the package ``xbar_pkg``. They apply to every
instance, because the hardened partition takes no parameter override.

.. table:: Sizes

   ==================  =======  ===========================================
   Name                Value    Meaning
   ==================  =======  ===========================================
   ``PORTS``           8        ports per tile
   ``LANES``           4        virtual lanes per port
   ``FLIT_BITS``       256      flit width
   ``BUFFER_FLITS``    256      receive buffer per port
   ``LANE_DEPTH``      64       receive buffer per lane (256 / ``LANES``)
   ``QUEUE_DEPTH``     4        announced, ungranted flits per input lane
   ``CREDIT_FLITS``    8        flits per link credit
   ==================  =======  ===========================================

2. Ports
========

2.1 Tile ports
--------------

The tile's ports are listed below. ``P`` is the port number (0 to 7). Every
``core_clk`` input is sampled on the rising edge, and every output changes
only after a rising edge of its clock.

.. table:: Tile ports

   ================================  =====  =====  ==========  =================================================
   Port                              Dir    Width  Clock       Function
   ================================  =====  =====  ==========  =================================================
   ``core_clk``                      in     1                  core clock
   ``ring_clk``                      in     1                  ring clock
   ``core_rst_n``                    in     1      async       core domain reset, active low
   ``ring_rst_n``                    in     1      async       ring domain reset, active low
   ``linkP_rx_valid``                in     1      core_clk    flit valid from the link partner
   ``linkP_rx_flit``                 in     256    core_clk    flit from the link partner
   ``linkP_rx_credit_valid``         out    1      core_clk    credit returned to the partner
   ``linkP_rx_credit_lane``          out    3      core_clk    lane of the returned credit
   ``linkP_tx_valid``                out    1      core_clk    flit valid to the link partner
   ``linkP_tx_flit``                 out    256    core_clk    flit to the link partner
   ``linkP_tx_credit_valid``         in     1      core_clk    credit granted by the partner
   ``linkP_tx_credit_lane``          in     3      core_clk    lane of the granted credit
   ``linkP_ready``                   out    1      core_clk    port out of reset and enabled
   ``linkP_peer_ready``              in     1      core_clk    partner's ``ready``
   ``row_eb_in_valid``               in     1      core_clk    eastbound row bus, west edge
   ``row_eb_in_data``                in     128    core_clk
   ``row_eb_out_valid``              out    1      core_clk    eastbound row bus, east edge
   ``row_eb_out_data``               out    128    core_clk
   ``row_wb_in_valid``               in     1      core_clk    westbound row bus, east edge
   ``row_wb_in_data``                in     128    core_clk
   ``row_wb_out_valid``              out    1      core_clk    westbound row bus, west edge
   ``row_wb_out_data``               out    128    core_clk
   ``ring_in_valid``                 in     1      ring_clk    ring beat valid, north edge
   ``ring_in_data``                  in     16     ring_clk
   ``ring_out_valid``                out    1      ring_clk    ring beat valid, south edge
   ``ring_out_data``                 out    16     ring_clk
   ``scan_en``                       in     1                  scan shift enable
   ``scan_in``                       in     36                 scan chain inputs
   ``scan_out``                      out    36                 scan chain outputs
   ================================  =====  =====  ==========  =================================================

Partition ``P`` uses scan chains ``4P`` to ``4P+3``, and the spine uses chains
32 to 35. ``scan_en`` is 0 in functional mode.

2.2 Partition ports
-------------------

The partition ``xbar_port`` has the ports below. Its link edge faces the tile
edge and its spine edge faces the spine. Every ``link_`` and ``xb_`` output
leaves a register directly, and every ``link_`` and ``xb_`` input enters a
register directly.

.. table:: Partition ports

   ==========================  =====  =====  ===========  ============================================
   Port                        Dir    Width  Edge         Function
   ==========================  =====  =====  ===========  ============================================
   ``port_id``                 in     3      north        port number, tied per instance
   ``link_rx_valid``           in     1      link         as ``linkP_rx_valid``
   ``link_rx_flit``            in     256    link         as ``linkP_rx_flit``
   ``link_rx_credit_valid``    out    1      link         as ``linkP_rx_credit_valid``
   ``link_rx_credit_lane``     out    3      link         as ``linkP_rx_credit_lane``
   ``link_tx_valid``           out    1      link         as ``linkP_tx_valid``
   ``link_tx_flit``            out    256    link         as ``linkP_tx_flit``
   ``link_tx_credit_valid``    in     1      link         as ``linkP_tx_credit_valid``
   ``link_tx_credit_lane``     in     3      link         as ``linkP_tx_credit_lane``
   ``link_ready``              out    1      link         as ``linkP_ready``
   ``link_peer_ready``         in     1      link         as ``linkP_peer_ready``
   ``xb_ann_valid``            out    1      spine        flit announcement
   ``xb_ann_lane``             out    3      spine        lane of the announced flit
   ``xb_ann_egress``           out    3      spine        egress port of its packet
   ``xb_ann_type``             out    2      spine        flit type (bit 1 head, bit 0 tail)
   ``xb_grant_valid``          in     1      spine        grant from the allocator
   ``xb_grant_lane``           in     3      spine        granted lane
   ``xb_flit_valid``           out    1      spine        launched flit valid
   ``xb_flit``                 out    256    spine        launched flit, turn pool rewritten
   ``xb_out_valid``            in     1      spine        crossbar output valid
   ``xb_out_flit``             in     256    spine        crossbar output flit
   ``xb_credit_valid``         out    1      spine        link credit forwarded to the allocator
   ``xb_credit_lane``          out    3      spine        its lane
   ``xb_link_up``              out    1      spine        ``link_ready`` and ``link_peer_ready``
   ``row_outer_in_valid``      in     1      link         row bus in at the link edge
   ``row_outer_in_data``       in     128    link
   ``row_inner_out_valid``     out    1      spine        the same word one cycle later
   ``row_inner_out_data``      out    128    spine
   ``row_inner_in_valid``      in     1      spine        row bus in at the spine edge
   ``row_inner_in_data``       in     128    spine
   ``row_outer_out_valid``     out    1      link         the same word one cycle later
   ``row_outer_out_data``      out    128    link
   ``ring_in_valid``           in     1      north        ring beat in
   ``ring_in_data``            in     16     north
   ``ring_out_valid``          out    1      south        ring beat out
   ``ring_out_data``           out    16     south
   ``scan_en``                 in     1      north
   ``scan_in``                 in     4      north
   ``scan_out``                out    4      south
   ==========================  =====  =====  ===========  ============================================

The clocks and resets enter at the spine edge. ``row_inner_out`` and
``row_outer_out`` are driven by the register at the opposite edge and cross the
partition.

3. Flit format
==============

A flit is 256 bits. Its fields are placed as follows.

.. table:: Flit fields

   ==========  =========  ==========================================================
   Bits        Flits      Field
   ==========  =========  ==========================================================
   255:254     every      type: 10 head, 00 body, 01 tail, 11 head and tail
   253:251     every      lane
   250         every      poison, set on a packet found bad at any hop
   249:248     every      reserved, forwarded unchanged
   247:216     head       turn pool: turn ``j`` (0 to 9) in bits ``216+3j+2 : 216+3j``,
                          bits 247:246 reserved
   215:211     head       turn pointer
   210         head       direction: 0 outbound, 1 reply
   31:0        tail       CRC-32 of the packet
   ==========  =========  ==========================================================

Bits that no row names are payload and pass unchanged. A packet is one head,
any number of body flits and one tail, or a single flit of type 11. Flits of
one packet travel on one lane, and a packet leaves the tile on the lane on
which it arrived.

4. Routing
==========

Each head is routed at ingress by the port that receives it. With ingress port
``i``, pointer ``ptr`` and turn ``t``, the egress port is ``e = (i + t) mod 8``.

.. table:: Route of a head

   ===========  =====================  ================================  =============================
   Direction    Route error when       Turn used                         Head as launched
   ===========  =====================  ================================  =============================
   outbound     ``ptr >= 10``          ``t = pool[ptr]``                 ``pool[ptr] = (8 - t) mod 8``,
                                                                         ``ptr = ptr + 1``
   reply        ``ptr = 0`` or         ``t = pool[ptr - 1]``             ``ptr = ptr - 1``,
                ``ptr > 10``                                             ``pool[ptr] = (8 - t) mod 8``
   ===========  =====================  ================================  =============================

A turn of 0 sends the packet back out of its own port. A reply therefore
retraces the outbound path and leaves the pool as it was first sent. Only the
pool slot and the pointer change, and only in heads. The rewrite is made at
launch, in the same cycle as lane selection.

5. Link interface
=================

5.1 Link state
--------------

A port drives ``ready`` high while its core domain is out of reset and its
``CONTROL.link_enable`` bit is 1, except that after the link goes down it
keeps ``ready`` low for nine cycles. Every flit granted against the credits
held before the drop then reaches the link register while the link is down and
is discarded, however briefly the partner's ``ready`` fell. The hold counts
from the cycle after the drop (cycles t+1 to t+9 after a drop in cycle t), is
not extended by a further drop of ``peer_ready`` within it, and ends with a
core reset, after which ``ready`` rises as section 11.2 gives. The link of
port ``P`` is up in a cycle in which ``linkP_ready`` and ``linkP_peer_ready``
are both 1. A flit on ``linkP_rx_*`` is accepted at a rising edge only if
``linkP_rx_valid`` and the link is up in the cycle before that edge.
``linkP_tx_credit_*`` is accepted under the same condition. While the link is
down the port ignores both, drives ``linkP_tx_valid`` and
``linkP_rx_credit_valid`` low, and keeps every buffered packet, which drains
once the link is up again.

5.2 Flow control
----------------

One credit stands for eight flits of one lane, as the flow-control token of
the DS-link stands for eight tokens of buffer space ("T9000 et C104, La
Nouvelle Generation De Transputers", section 1.4.6). Credits are granted by
return. The transmitter of each port starts with no credit, adds eight flits
of credit to a lane at each accepted ``linkP_tx_credit_*``, spends one per
flit sent, and clears every count while the link is down.

The receiver of each port keeps, for each lane, the space that it has not yet
granted. The space grows by one flit when a buffered flit is read out of the
lane buffer on its way to the crossbar, and by one flit when a flit on a lane
below ``LANES`` is dropped for a route or framing error. A packet open on a
lane holds one flit of the lane's space for its closing tail (section 6.2).
A head without a tail driven on a lane in cycle ``k`` holds the flit from the
credits of that lane driven from cycle ``k + 1`` on, so that a credit picked
while the head is on the link never counts it. A packet that the head opens
keeps the flit until the edge that accepts the packet's tail, or the head that
is written as its closing tail. A head that opens no packet (dropped, overrun,
closing an open packet, or not accepted) holds it at most from the credits of
cycles ``k + 1`` and ``k + 2``. While the link is up, the receiver returns one credit in every cycle in which some lane has
eight or more flits of ungranted space, taking the lanes in round-robin order,
and subtracts eight from that lane. The order starts at lane 0 after a core
reset and carries on from the last credited lane across a link drop. While the link is down, each lane's
ungranted space is its 64 flits less the flits it still holds (in the buffer
and in the ingress pipeline) and less one for a closing tail not yet written.
While any closing tail is owed, no credit is returned on any lane. At link-up
the receiver therefore grants its whole free space, one credit a cycle for its
256 flits, within 32 cycles of the last closing tail, whether it or its
partner was reset.

The first credit after a link-up is driven in the second cycle after the first
cycle with the link up, provided that some lane then has eight or more flits of
ungranted space and no closing tail is owed. This holds whichever of
``linkP_ready`` and ``linkP_peer_ready`` rose last. After a core reset it is
the cycle after E5 (section 11.2).

The receiver also counts, for each lane, the granted flits that the partner
has not yet used: eight more at each returned credit, one less at each
accepted flit, and 0 while the link is down. A flit that arrives on a lane
whose count is 0, or on a lane of ``LANES`` or above, has broken the credit
rule. It is dropped and counted (section 6.2), and its space is not
refunded.

5.3 Transmit timing
-------------------

The tile sends on an output lane only while the allocator holds credit for it
(section 8.3). A partner can therefore grant any number of credits, one
included. The allocator counts up to 511 flits of credit on each output lane
and saturates there, so every granted flit of space can be used while no more
than 511 are outstanding. Credit that arrives above that count is never used,
and the lane keeps sending on the 511.

6. Ingress checking
===================

6.1 Framing, route and CRC
--------------------------

Each port checks the flits of every lane in arrival order. A lane is idle,
inside a packet, or discarding the rest of a dropped packet. The outcome of
each accepted flit is given below. "Refund" means that the flit's space is
counted as freed at once.

.. table:: Ingress outcome of an accepted flit on a lane below ``LANES``

   ===========  ===============  ===================================================  ==============  ==========
   Lane state   Flit type        Outcome                                              Counter         Next state
   ===========  ===============  ===================================================  ==============  ==========
   idle         head             buffered                                             none            packet
   idle         head, bad route  dropped, refund                                      ROUTE_ERRORS    discard
   idle         head and tail    CRC checked, buffered, poisoned if the CRC fails     CRC_ERRORS      idle
                                                                                      if it fails
   idle         head and tail,   dropped, refund                                      ROUTE_ERRORS    idle
                bad route
   idle         body or tail     dropped, refund                                      FRAME_ERRORS    idle
   packet       body             buffered                                             none            packet
   packet       tail             CRC checked, buffered, poisoned if the CRC fails     CRC_ERRORS      idle
                                                                                      if it fails
   packet       head             buffered as the closing tail of the open packet      FRAME_ERRORS    discard
   packet       head and tail    buffered as the closing tail of the open packet      FRAME_ERRORS    idle
   discard      body             dropped, refund                                      none            discard
   discard      tail             dropped, refund                                      none            idle
   discard      head, or head    as in the idle state, and counted                    FRAME_ERRORS    as idle
                and tail
   ===========  ===============  ===================================================  ==============  ==========

A closing tail is a flit of type 01 on the lane, with the poison bit set and
every other bit 0. It ends the open packet, so that its output lane is
released downstream of the allocator.

The CRC-32 uses the IEEE 802.3 polynomial 0x04C11DB7, starts at 0xFFFFFFFF,
shifts each flit in from bit 255 down to bit 0, is not reflected, and is
complemented at the end (the CRC-32/BZIP2 parameters, whose check value for the
ASCII string "123456789" is 0xFC891918). It covers every bit of every flit of
the packet, as the flit arrives at this port, except bits 31:0 of the tail,
which hold the result. A tail passes if the register, after the tail's 256
bits including its CRC field, equals the residue 0xC704DD7B. A tail that
already has its poison bit set is never counted as a CRC error, so an error is
counted only once along the path.

6.2 Overrun, lane errors and link-down
--------------------------------------

These cases come from a partner that has broken the protocol, or from a link
that went down inside a packet.

.. table:: Dropped flits that are not refunded

   ================================  ==========================================  ================  ==============================
   Case                              Outcome                                     Counter           Next state
   ================================  ==========================================  ================  ==============================
   lane field ``LANES`` or above     dropped                                     LANE_ERRORS       unchanged
   no granted space left (overrun)   dropped; a packet open on the lane is       OVERRUN_ERRORS    idle after a tail, a head and
                                     closed by a closing tail                                      tail, or a body on an idle
                                                                                                   lane, and discard after any
                                                                                                   other flit
   ================================  ==========================================  ================  ==============================

An overrun flit is counted in OVERRUN_ERRORS alone, whatever its type and the
lane's state.

An overrun flit on a lane inside a packet is replaced by the packet's closing
tail. The tail is written in the overrun flit's place, in the cycle after the
edge that accepted it, into the entry held for it (section 5.2), so it is
buffered ahead of every flit accepted later on any lane. Only when every entry
of the lane is already written is the tail owed instead. That happens only
when the packet's head found no ungranted space to hold and the partner has
since spent all its credit on the lane. No credit is then driven from
the third cycle after the edge that accepted the overrun flit until the tail
is written, so a credit on another lane can still be driven in the two cycles
after that edge.

When the link goes down, every lane that is inside a packet owes a closing
tail, and every lane that is discarding becomes idle. A closing tail that is
owed is written in the first cycle in which no accepted flit is written and
its lane has a free entry, lowest lane first. Because no credit is returned
while a closing tail is owed, the lane receives no credited flit before its
tail. A partner that breaks the rule on one lane and keeps every other lane
busy in every cycle can delay that lane's closing tail, but not reorder it.

7. Egress
=========

Egress keeps a CRC per lane over the flits as it sends them, after the turn
pool rewrite, with the parameters of section 6.1. A head or a head-and-tail
restarts the lane's CRC. Egress writes the CRC into bits 31:0 of each tail,
complemented if the tail's poison bit is set, so that the next hop sees the
error and does not count it again. Every other bit is sent as it left the
crossbar. A flit that reaches the link output register while the link is down
is discarded. Every lane's CRC restarts while the link is down, whether or not
a flit is discarded.

8. Switch
=========

8.1 Pipeline
------------

The lane arbiter of each input announces at most one flit a cycle to the
allocator, in round-robin order over the lanes that hold a buffered,
unannounced flit and have fewer than four announced, ungranted flits. In the
same cycle the flit is read from the lane buffer into that lane's prefetch,
which holds four flits. The allocator's grant names an input and a lane, and
the input then launches that lane's oldest prefetched flit. Without
contention a flit moves through the edges of ``core_clk`` given below, where
edge ``G`` loads the allocator's grant register.

.. table:: Switch pipeline

   =======  =================================================================
   Edge     Register loaded
   =======  =================================================================
   G-2      ``xb_ann_*`` and the lane buffer read address (input partition)
   G-1      prefetch (input partition) and allocator request queue (spine)
   G        allocator grant register (spine), drives ``xb_grant_*``
   G+1      grant input register (input partition)
   G+2      ``xb_flit``, after lane selection and pool rewrite
   G+3      crossbar output register (spine), drives ``xb_out_*``
   G+4      egress input register (output partition)
   G+5      ``link_tx_*`` (output partition)
   =======  =================================================================

A granted flit is therefore at the output port's link register five cycles
after its grant, for every pair of ports. A flit accepted from the link at
edge ``R`` is written into the lane buffer at ``R+2``. A flit written at edge
``W`` is announced at ``W+1`` if its input has no other flit to announce and
its lane has fewer than four announced, ungranted flits. On an idle tile, with
credit at the output lane, a flit accepted at ``R`` reaches ``link_tx_*`` at
``R+10``.

8.2 Allocation
--------------

The allocator keeps, for each input and lane, a queue of four announcements,
and for each output and lane an owner and a credit count. An input lane
requests the output of its oldest announcement when that output lane has
credit and is either free (for a head or head-and-tail) or owned by the same
input (for a body or tail). In each cycle every output grants one requesting
input, and every input accepts one of its grants, taking its lanes in
round-robin order. An output ranks the requesting inputs in four classes
and takes the highest, and among equals takes them in round-robin order:
first an input with a starving lane to this output, then an input that
requested exactly one output in the previous cycle, then the rest, and last
an input with a starving lane to another output. An input lane starves when
its oldest announcement has waited 63 cycles with credit at its output lane
without being granted, and stays starving until the tail of that packet is
granted. An input with a starving lane takes that lane first among its
grants. Both pointers move only when a grant is accepted. The single-choice
class raises the uniform random throughput; the starving class bounds the
wait of a lane whose output other inputs keep busy, such as a head left from
an earlier permutation behind an input that asks for one output only. A granted
head takes ownership of its output lane and the granted tail gives it back. A
head-and-tail never takes it. Each input and each output carries at most one
flit a cycle.

8.3 Output credits
------------------

The allocator holds the transmit credit count of every output lane. A credit
accepted at ``linkP_tx_credit_*`` at edge ``C`` is registered at
``xb_credit_*`` at ``C+1``, again beside the allocator at ``C+2``, and adds
eight to the count at ``C+3``. A flit that waits for this credit alone is
granted at ``C+4`` and reaches ``link_tx_*`` at ``C+9``. Every
grant to the lane subtracts one. The count is cleared while ``xb_link_up`` of
that output is 0, and credits that arrive then are discarded. Flits granted before the link went down that reach the link
register while it is down are discarded (section 7).

9. Row bus
==========

The row bus carries a 128-bit word with a valid bit each way across the tile,
through the pair of ports 1 and 5. An eastbound word at ``row_eb_in_*`` is
registered in port 1, in the spine and in port 5, at three successive edges of
which the first is the edge that accepts it. A word driven in cycle ``k`` is
therefore at ``row_eb_out_*`` in cycle ``k+3``. The westbound bus takes the
mirror path. The data registers load only words with the valid bit set and
are not reset, so the data outputs keep the last valid word, also across a
core reset. The other six partitions carry the same registers with their
inputs tied to 0.

10. Configuration ring
======================

10.1 Frames
-----------

The ring is a 16-bit bus with a valid bit, registered once in every node. It
enters at the north edge and visits the ring stop (node 8), then ports 0 to 7
(nodes 0 to 7), and leaves at the south edge. A frame is two beats on
consecutive cycles, a header and a data beat. Valid beats pair up as header
and data, and the pairing restarts after every cycle without a valid beat.

.. table:: Ring header

   =======  ======================================================================
   Bits     Field
   =======  ======================================================================
   15       response: 0 request, 1 response
   14       write: 1 write, 0 read
   13:12    status in a response: 00 done, 01 core domain in reset, 10 no such register
   11:8     node: 0 to 7 port, 8 ring stop
   7:0      register address
   =======  ======================================================================

A request carries 00 in the status field and, for a write, the data in its
second beat. The data beat of a read is ignored. The addressed node takes the
request off the ring, performs the access and then puts the response on the
ring in place of idle beats. The response's header carries the request's write
bit, node and address, with bit 15 set and the status in bits 13:12. Its data
beat holds the register's value after the access, or 0 with a status other
than 00. Every other frame passes each node unchanged, one cycle later. A
request for nodes 9 to 15 leaves the south edge unchanged.

Only one access may be outstanding on the whole ring. The ring controller
sends the next request only after the response (or the unchanged request) has
left the south edge, or after 64 ``ring_clk`` cycles without one, which covers
a ring reset.

A ring reset can leave a lone valid beat on the ring, the data beat of a frame
whose header fell in the reset. The nodes take it as a header without data. A
lone beat with bit 15 at 0 that names a port node is removed by that node
without an access. One that names the ring stop is answered like any request
to the ring stop's read-only registers. Every other node passes the beat on,
and no register is changed.

10.2 Port registers
-------------------

Each port node holds the registers below in the core domain. An access crosses
from ``ring_clk`` to ``core_clk`` and back, by a four-phase handshake through
two-flop synchronizers.

.. table:: Port registers

   =======  ==================  ======  ========  =======================================================
   Address  Name                Access  Reset     Contents
   =======  ==================  ======  ========  =======================================================
   0x00     ``STATUS``          RO      --        [2:0] port number, [3] link up, [7:4] ``LANES``
   0x01     ``CONTROL``         RW      0x0001    [0] ``link_enable``
   0x02     ``CRC_ERRORS``      RC      0x0000    tails that failed the CRC check
   0x03     ``FRAME_ERRORS``    RC      0x0000    flits dropped or converted for framing
   0x04     ``ROUTE_ERRORS``    RC      0x0000    heads with a bad pointer
   0x05     ``OVERRUN_ERRORS``  RC      0x0000    flits that arrived without space
   0x06     ``LANE_ERRORS``     RC      0x0000    flits on a lane of ``LANES`` or above
   =======  ==================  ======  ========  =======================================================

Unnamed bits read 0. A write to ``STATUS`` is ignored and answered with status
00. The counters (RC) are 16 bits, saturate at 0xFFFF and are cleared by a
write of any value. Any other address is answered with status 10.

10.3 Ring stop registers
------------------------

The ring stop holds two read-only registers in the ring domain.

.. table:: Ring stop registers

   =======  ==========  ======  =====================================================
   Address  Name        Access  Contents
   =======  ==========  ======  =====================================================
   0x00     ``ID``      RO      [3:0] ``LANES``, [7:4] ports (8), [15:8] revision 0x01
   0x01     ``STATUS``  RO      [0] core domain out of reset
   =======  ==========  ======  =====================================================

A write to either is ignored and answered with status 00. Any other address is
answered with status 10.

11. Resets
==========

11.1 Each domain alone
----------------------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is
synchronized by two flip-flops in every partition and in the spine. A reset of
``core_rst_n`` alone clears every packet, pointer, credit count, error counter
and ``CONTROL`` register. While it lasts the tile returns no credit, ignores
``linkP_rx_*``, ``linkP_tx_credit_*`` and the row bus inputs, holds
``linkP_ready``, ``linkP_tx_valid``, ``linkP_rx_credit_valid`` and the row bus
valid outputs low, and every access to a port node is answered with status 01,
whatever its address. An access whose request reaches the core domain after
a core reset has ended is performed once and answered with status 00. One
that was waiting for the core domain when the reset began is answered with
status 01 and changes no register. Status 00 says only that the access was
performed, and a later core reset clears its register like any other. A reset of ``ring_rst_n`` alone clears the ring nodes and drops any
frame on the ring, and traffic and configuration are kept. An access cut by a
ring reset may or may not have taken effect, and it is never repeated. A low
pulse on ``core_rst_n`` or ``ring_rst_n`` must last at least 170 ps at the
tile pin (integration notes, section 4). A shorter pulse is forbidden,
because it can reset some of the nine synchronizers of its domain and miss
the others. No access is repeated or invented by a reset of either domain
alone that lasts 170 ps or more, including one shorter than a clock cycle.

11.2 First accepted transfer
----------------------------

Let E1 be the first rising edge of a clock at which its reset input is sampled
high, and E2 to E7 the edges after it. The first transfer that each interface
accepts is given below, for a partner whose own reset has already ended.

.. table:: First accepted transfer after a reset

   =========================================  ===============  ==========================================
   Interface                                  Reset            First edge that accepts a transfer
   =========================================  ===============  ==========================================
   ``linkP_tx_credit_*``                      ``core_rst_n``   E4 (``linkP_ready`` is first 1 after E3)
   ``linkP_rx_credit_*`` (output)             ``core_rst_n``   first credit driven after E5
   ``linkP_rx_*``                             ``core_rst_n``   E7, a flit sent in the cycle after the
                                                               first credit
   row bus inputs                             ``core_rst_n``   E3
   ``ring_in_*``                              ``ring_rst_n``   E3 of ``ring_clk``
   port register access                       ``core_rst_n``   first request that reaches the node after
                                                               the ring sees the core domain out of reset
   =========================================  ===============  ==========================================

The link samples ``linkP_rx_*`` from E4, but a flit sent before the partner
holds a credit for its lane is an overrun (section 5.2), so the first flit
that is buffered is the one sent in the cycle after the first credit for its
lane appears on ``linkP_rx_credit_*``.

12. Contention
==============

The outcome wherever two requests meet on one resource is given below.

.. table:: Outcome of simultaneous requests

   ====================================================  ==========================================================
   Requests in one cycle                                 Outcome
   ====================================================  ==========================================================
   a lane buffer entry written and read                  cannot happen: an entry is readable only from the cycle
                                                         after its write
   two inputs' heads for one free output lane            the input of higher rank wins (section 8.2), else the
                                                         output's round-robin pointer decides; the loser waits
   a head for an output lane owned by another input      waits until that owner's tail is granted
   two grants for one input                              a starving lane is accepted first, else the input's
                                                         round-robin pointer accepts one; the other output
                                                         grants nobody this cycle
   a credit returned and a flit received on one lane     both take effect; the returned credit does not count the
                                                         space of the flit received
   a credit accepted and a grant on one output lane      both take effect: the count adds eight and subtracts one
   a grant and a link-down of its output                 the grant stands; its flit is discarded at the link register
                                                         if the link is still down when it arrives
   a link-down and a flit on ``linkP_rx_*``              the flit is ignored if the link is down in its cycle
   an overrun flit that cuts a packet and a later flit   the closing tail takes the overrun flit's cycle, so it is
   on its lane                                           written first
   a closing tail owed and an accepted flit              the accepted flit is written first; no credit is returned
                                                         until every owed tail is written
   an error counter event and a write that clears it     the counter reads 0 and the event is lost
   a ring access during a core reset                     answered with status 01, no register changes
   a ring access during a ring reset                     dropped with the frame; the access may or may not take effect
   a ring access just after a core reset of 170 ps to a  performed once and answered with status 00 if its request
   few cycles                                            reaches the core domain after the reset, else answered
                                                         with status 01 and no register changes; never performed
                                                         twice
   ====================================================  ==========================================================

13. Test mode
=============

In the ``shift`` mode ``scan_en`` is 1, both clocks run at 10 ns, and each of
the 36 scan chains shifts from its ``scan_in`` bit to its ``scan_out`` bit.
Every chain stays within one clock domain. Clock gates open while ``scan_en``
is 1. Scan flip-flops have no asynchronous reset, so every register resets
synchronously.

14. Performance
===============

Each port moves one flit per cycle (288 Gb/s at 1.125 GHz) under permutation
traffic, and at least 65% of that under uniform random traffic at full load.
A granted flit reaches the farthest output port's link register within six
cycles of its grant (five by section 8.1), and a row bus word crosses the tile
in exactly three cycles (section 9).

The testbench measures throughput at saturation, with every link partner
keeping two packets queued on each lane. Each partner grants the tile the whole
64 flits of every lane and frees each flit in the cycle in which it appears on
``linkP_tx_*``. It returns one credit in every cycle in which some lane has
eight or more freed flits not yet granted, taking the lanes in round-robin
order. A flit is counted at a link when it is accepted there (sent with credit
while the link is up), and a figure is the lowest count of any port in percent
of one flit a cycle.

Under uniform random traffic the packets have 1 to 8 flits and an egress port
drawn uniformly from all eight, the port's own included. After 400 cycles of
warm-up the flits that each input link accepts are counted over 4,000 cycles
and reported as ``FIGURE uniform_pct``.

Under permutation traffic the packets have 1 to 16 flits, and each port sends
every packet to the port that a fixed permutation gives it. Two permutations
are measured in turn, port P to port 7-P and then port P to port P+3 modulo
8, each over a window of 800 cycles in which both the flits that each link
accepts from its partner and the flits that it sends are counted. The first
window opens 200 cycles after the traffic starts. The second opens 200 cycles
after the change of permutation, or later, once every packet sent under the
first permutation has been delivered. Until then the traffic is not a
permutation: while an input still sends flits of the first permutation, the
output that it alone feeds under the second one can idle. The lower result
of the two windows is reported as ``FIGURE permutation_pct``. The row bus
latency of section 9 is reported as ``FIGURE rowbus_cycles``.

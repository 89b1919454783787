..
   -------------------------------------------------------------------------
   integration.rst
   Tile datasheet for chip integration
   -------------------------------------------------------------------------

===================================
BANNOCK-XBAR integration notes
===================================

1. Design
=========

BANNOCK-XBAR (``bannock_xbar``) is a hard block of 381.024 by 412.560 um in
ASAP7, an 8-port wormhole crossbar clocked at 1.125 GHz. Eight hardened port
partitions (``u_port0`` to ``u_port7``) stand in two columns about a vertical
spine, ports 0 to 3 in the west column and 4 to 7 in the east, each from
north to south. Every link port leaves the tile on the edge beside its
partition, the row bus crosses the tile from west to east and back, and the
configuration ring runs from the north edge to the south edge. Its ports
and their behaviour are given in the interface specification.

The block is handed over as GDS, LEF, Liberty at the slow, typical and fast
corners, netlist, SPEF and SDC of each mode (``make views``, gathered with
the partition's by ``make handoff``). The tile is not signed off. Its open
items, each with its figure and run, are listed in section 8. Figures that
touch a register file rest on the register file's typical-only timing and
power views and are estimates.

2. Outline and pins
===================

2.1 Outline and orientation
---------------------------

The outline is fixed at the RTL freeze (plan, section 9) and is given below.

.. table:: Outline

   ============================  ===========================================
   Item                          Value
   ============================  ===========================================
   size                          381.024 x 412.560 um (157,195 um2)
   origin                        lower left corner, LEF class ``BLOCK``
   obstruction                   M1 to M9 over the whole outline
   orientation                   R0 only
   placement grid                0.048 um in x and y, which keeps the edge
                                 pins on the M4 and M5 tracks (offset 0.012 um)
   ============================  ===========================================

The block is signed off in R0 and must be placed in R0. A mirror about the
x axis (MX, R180) puts the ring's entry on the south edge, and a mirror
about the y axis (MY) reverses the row bus and moves the M9 supply straps off
the bump columns of section 6.1. A rotation by 90 degrees puts the M4 edge
pins on layers across their routing direction. No routing may cross the
block, so every signal reaches it at its edges.

2.2 Pins by edge
----------------

The pins below are read from the routed DEF of run 05 (tile flow at 557f3e4).
Positions are pin centres in um from the lower left corner. Every signal
pin is 24 nm wide on its routing track, and the whole order is listed pin
by pin in ``pins/bannock_xbar.pins``.

.. table:: West and east edges, M4, pins 0.084 um deep

   ==================================================  ====  =========  =================  =========
   Pins                                                Edge  Direction  y (um)             Count
   ==================================================  ====  =========  =================  =========
   ``link0_tx_valid``, ``link0_tx_flit``               W     out        317.388 - 347.820  257
   ``link0_rx_credit_*``, ``link0_ready``              W     out        347.916 - 348.396  5
   ``link0_rx_valid``, ``link0_rx_flit``               W     in         375.180 - 405.660  257
   ``link0_tx_credit_*``, ``link0_peer_ready``         W     in         405.756 - 406.236  5
   ``link1_*``, in the same order                      W     in, out    213.708 - 302.556  524
   ``row_eb_in_valid``, ``row_eb_in_data``             W     in         245.772 - 270.348  129
   ``row_wb_out_valid``, ``row_wb_out_data``           W     out        245.868 - 270.444  129
   ``link2_*``                                         W     in, out    110.028 - 198.876  524
   ``link3_*``                                         W     in, out    6.348 - 95.196     524
   ``link4_*`` to ``link7_*``                          E     in, out    as ports 0 to 3    4 x 524
   ``row_wb_in_valid``, ``row_wb_in_data``             E     in         245.772 - 270.348  129
   ``row_eb_out_valid``, ``row_eb_out_data``           E     out        245.868 - 270.444  129
   ==================================================  ====  =========  =================  =========

Each link port spans 88.85 um of its edge, level with its partition's link
pins, and port ``P + 4`` stands at the height of port ``P`` on the other
edge. The row bus runs in the span of ports 1 and 5, with its input and
output bits on alternate tracks (bit ``i`` of an input at 245.964 + 0.192
``i`` um, the same bit of the output 0.096 um higher).

.. table:: North and south edges, M5, pins 0.084 um deep

   ================================================  ====  =========  =================
   Pins                                              Edge  Direction  x (um)
   ================================================  ====  =========  =================
   ``scan_in[0:35]``                                 N     in         171.132 - 177.852
   ``core_rst_n``                                    N     in         184.236
   ``ring_clk``                                      N     in         184.428
   ``ring_rst_n``                                    N     in         184.620
   ``scan_en``                                       N     in         184.812
   ``core_clk``                                      N     in         190.524
   ``ring_in_data[0:15]``, ``ring_in_valid``         N     in         196.956 - 200.028
   ``scan_out[0:35]``                                S     out        171.132 - 177.852
   ``ring_out_data[0:15]``, ``ring_out_valid``       S     out        196.956 - 200.028
   ================================================  ====  =========  =================

Scan and ring bits step 0.192 um along the edge. The supply pins are the M9
straps of section 6.1. The partitions' port number inputs (``port_id``) have
no tile pin. Each is tied to its instance number by tie cells in the top.

2.3 Layers
----------

The layers are used as below. The block draws nothing above M9.

.. table:: Layers

   ==========  ========================================================
   Layer       Use
   ==========  ========================================================
   M1 - M6     partitions: cells, signal routing on M2 - M6, grid on M1 - M6
   M2 - M7     top signal routing (1,743 mm, run 05, run 2)
   M4          west and east edge pins
   M5          north and south edge pins
   M5 - M7     top grid straps (section 6.1)
   M8, M9      top power mesh, M9 supply pins
   ==========  ========================================================

2.4 Abutment
------------

Two tiles stacked north to south line up by abutment. Each ``ring_out`` bit
on the south edge stands at the x of the same ``ring_in`` bit on the north
edge, and each ``scan_out`` bit at the x of its ``scan_in`` bit, so the
upper tile's outputs meet the lower tile's inputs. The clock, reset and
``scan_en`` pins of the lower tile's north edge then have no way in, so a
stack needs a channel or a feed for them.

Two tiles placed west to east do not line up. Bit ``i`` of every row bus
input stands at the same height on both edges, and so does bit ``i`` of
every output, 0.096 um above it. On a shared edge the east tile's
``row_eb_in`` therefore faces the west tile's ``row_wb_in``, and the two
outputs face each other two tracks higher. Every one of the 258 row bus
connections needs a jog of 0.096 um, and each eastbound bit crosses
its westbound neighbour, which needs a channel between the tiles. Placing
each output on the east edge at the height of the matching input on the
west edge would let the tiles abut (section 8, item 8).

3. Clocks
=========

3.1 Insertion delay
-------------------

Both clocks enter at the north edge. ``core_clk`` drives a trunk down the
centre of the spine with one tap per partition row. Each tap feeds its two
partitions through two ``BUFx2`` cells ahead of each partition's clock pin,
and the spine registers of its row. The crossbar output registers are
clocked late on purpose through four ``BUFx2`` cells ahead of each output's
data gate, because their inputs come from up to the tile's height away while
their outputs go only to the partition beside them. ``ring_clk`` has a tree
of its own.

The insertion delays below were measured with the timing tool on the routed
tile read flat, with both levels' extracted parasitics, the functional
constraints and the 5% derates (``checks/clock_insertion.tcl`` at 3e5ab85,
on the layouts of run 05 and run 03, every clock net annotated). Each range
runs from the earliest early arrival to the latest late arrival of the
rising edge, and the mean is that of the midpoints.

.. table:: Clock insertion delay from the tile pin, rising edge (ps)

   ======================================  =======  ===============  ===============  ===============
   Sinks                                   Count    SS               TT               FF
   ======================================  =======  ===============  ===============  ===============
   ``core_clk``, top registers             2,772    354 - 478, 410   274 - 366, 315   229 - 305, 262
   ``core_clk``, crossbar output regs      2,048    454 - 552, 503   342 - 418, 380   281 - 344, 313
   ``core_clk``, partition clock pins      8        261 - 316        194 - 238        158 - 195
   ``core_clk``, partition registers       59,128   411 - 528, 459   309 - 406, 348   254 - 341, 288
   ``core_clk``, register files            64       348 - 523, 465   260 - 398, 352   213 - 330, 291
   ``ring_clk``, top registers             34       262 - 298, 280   197 - 224, 210   161 - 183, 172
   ``ring_clk``, partition registers       472      255 - 307, 278   194 - 235, 212   160 - 196, 177
   ======================================  =======  ===============  ===============  ===============

The planned offsets show in the means at SS: the crossbar output registers
sit 93 ps after the top's other registers and the partitions' registers
49 ps after them. ``core_clk`` spreads 124 ps across both levels at SS, with
the crossbar output registers counted apart, against the 44.4 ps of the
clock skew check (``make check-clock-skew``, run 05, section 8, item 2).

3.2 What the chip must deliver
------------------------------

The tile's port delays count from the ``core_clk`` arrival at the top
register nearest the mean arrival, and from the same point of ``ring_clk``.
The reference arrivals, pulse width and period below are those of run 05,
run 2, and the pin loads and slews come from a timing session on the same
flat tile at 3e5ab85. A partner register in the chip therefore sees the
tile's budgets of section 5.1 when its own clock arrives that much after
the edge at the tile's clock pin.

.. table:: Clock requirements at the tile pins

   ====================================  ===============================================
   Item                                  Value
   ====================================  ===============================================
   ``core_clk`` period                   888.9 ps (1.125 GHz), 10 ns in shift
   ``ring_clk`` period                   4 ns (250 MHz), 10 ns in shift, asynchronous
   port delay reference, ``core_clk``    446.5 ps SS, 342.9 ps TT, 284.0 ps FF
   port delay reference, ``ring_clk``    285.2 ps SS, 216.8 ps TT, 179.2 ps FF
   uncertainty assumed                   25 ps setup, 8 ps hold, on both clocks
   on-chip variation                     5% on cells and nets, 10% on register files
   pin load, ``core_clk``                1.6 - 1.9 fF (one ``BUFx12`` input)
   pin load, ``ring_clk``                12.0 - 12.2 fF (one ``BUFx8`` input)
   pin slew assumed                      a ``BUFx4`` driving the pin: 16.5 - 17.5 ps
                                         (``core_clk``), 56.3 - 57.1 ps (``ring_clk``)
                                         at SS
   duty cycle                            50%; pulse width slack +314.6 ps at SS
   minimum period                        853.4 ps at SS (slack +35.5 ps at
                                         ``u_port0/core_clk``)
   ====================================  ===============================================

The uncertainty must cover the jitter of each clock at the pin and the skew
between the tile's pin and the partner registers beyond the reference
arrival. The two clocks need no phase relation in either mode.

4. Resets
=========

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each
level takes each of them into its own two-flop synchronizer, which asserts
at once and releases at the second rising edge of its clock, and every
other register resets synchronously. What a reset of each domain alone
does is given in the interface specification, section 11.1. A core reset
clears packets, credits, counters and ``CONTROL``, holds ``linkP_ready``,
the link and row bus valid outputs and the returned credits low, ignores
the link and row bus inputs, and answers ring accesses to the ports with
status 01. A ring reset clears the ring and drops its frame, and keeps traffic and
configuration.

The design needs no minimum pulse. A pulse of any width, one shorter than a
clock cycle included, neither repeats nor invents an access (interface
specification, section 11.1). The kit's timing view of the synchronizer
flip-flop (``DFFASRHQNx1``) gives no minimum pulse width for its clear pin,
so none is signed off. The raw reset must reach every synchronizer within
one core period (888.9 ps), so that the copies release within a cycle of
each other. The top meets this with +118.1 ps at SS and 432.0 ps of recovery
slack (run 05, run 2), and the flat path into ``u_port7`` misses by 49.1 ps
(section 8, item 1). The release needs no alignment to either clock.

The first transfer that each interface accepts after its reset is given in
the interface specification, section 11.2, and summarized below. E1 is the
first rising edge at which the reset is sampled high.

.. table:: First accepted transfer after a reset

   ==========================  ==============  ===============================================
   Interface                   Reset           First accepting edge
   ==========================  ==============  ===============================================
   ``linkP_tx_credit_*``       ``core_rst_n``  E4 (``linkP_ready`` is 1 after E3)
   ``linkP_rx_credit_*``       ``core_rst_n``  first credit driven after E5
   ``linkP_rx_*``              ``core_rst_n``  E7, the flit sent after the first credit
   row bus inputs              ``core_rst_n``  E3
   ``ring_in_*``               ``ring_rst_n``  E3 of ``ring_clk``
   port register access        ``core_rst_n``  the first request that reaches the node after
                                               the ring stop sees the core domain out of reset
   ==========================  ==============  ===============================================

5. Timing
=========

5.1 Tile port budgets
---------------------

The tile is signed off with the port delays below (plan, section 5.1),
counted from the reference arrivals of section 3.2. Every input is driven by
a ``BUFx4`` and every output drives 10 fF. The worst slacks are those of the
sign-off run 05, run 2, which times the top against the partitions' timing
views. A path into a partition there ends at the partition pin, and the
partition's share is judged by the budgets of section 5.2.

.. table:: Tile port delays and worst slack of run 05, run 2 (ps)

   ===================  ========  ==========  ============  ===========  ==========  ==========
   Ports                Clock     Max delay   Setup SS      Setup FF     Hold SS     Hold FF
   ===================  ========  ==========  ============  ===========  ==========  ==========
   link inputs          core      400         +70.2         +235.9       +44.0       +5.0
   link outputs         core      400         +70.8         +268.0       +185.8      +81.9
   row inputs           core      450         +135.9        +257.4       +44.3       +13.3
   row outputs          core      450         +58.8         +206.1       +190.4      +98.2
   ring inputs          ring      2,000       +1,549.1      +1,766.2     +33.0       +5.4
   ring outputs         ring      2,000       +1,691.6      +1,832.0     +211.5      +106.2
   scan inputs, func    core      100         +26.9         +311.2       +65.2       +24.2
   scan outputs, func   core      100         +144.2        +417.5       +81.3       +31.3
   scan, shift          core      5,000       +4,238.0      +4,522.3     +65.2       +24.2
   ===================  ========  ==========  ============  ===========  ==========  ==========

Every minimum delay is 0. The worst internal paths of the same run have
+9.3 ps of setup at SS and +2.5 ps of hold at FF. The scan ports carry data
only in shift, and in func they keep 100 ps outside so that every chain end
stays timed.

5.2 Partition budgets
---------------------

The partition budgets are the contract between the top and the hardened
partition (plan, section 5.2). The partition is signed off against them,
and the top against the partitions' timing views. The least margins below
come from ``make check-port-budgets`` on the routed layouts of both levels,
read flat (run 05). It measures each pin's path inside each instance from
that instance's own mean clock arrival, with the net across the edge
counted inside, and a margin below 0 means that this path takes longer than
its inside share.

.. table:: Partition port budgets and least margin across eight instances (ps)

   ==========================================  =======  ======  ======================================
   Ports                                       Outside  Inside  Least margin
   ==========================================  =======  ======  ======================================
   ``xb_*`` other than ``xb_out_*``            714      150     -41.3 (``u_port2/xb_flit[221]``)
   ``xb_out_*``, ``row_inner_in_*``            600      264     +18.1 (``u_port1/xb_out_flit[196]``)
   ``row_inner_out_*``, ``row_outer_out_*``    514      350     +1.0 (``u_port5/row_inner_out_data``)
   ``link_*``                                  450      414     +82.0 (``u_port2/link_tx_flit[16]``)
   ``row_outer_in_*``                          500      364     +152.3 (``u_port1``)
   ``scan_in``, ``scan_out``                   444      420     -128.8 (``u_port2/scan_in[3]``)
   ``ring_*``                                  2,000    1,975   +1,509.0
   ==========================================  =======  ======  ======================================

The scan figure counts a ``ring_clk`` chain input on ``core_clk``, which the
partition's budget does. The ``port_id`` strap keeps 10 ps outside, because
its tie cells stand beside the pins.

5.3 Switch latencies
--------------------

The two latencies that the fabric relies on were measured in the simulator
on the RTL and on the routed netlists of both levels (the tile's and the
partition's ``final.v``, with the kit's cell models at zero delay), all at
commit b8aa76c. The netlist runs read the tile netlist e4b6b677d1f7 and
the partition netlist 2e6028c23c2f (first 12 hex digits of their SHA-256).

.. table:: Latencies

   ===================================  =========  ======  ========  ===================================
   Latency                              Limit      RTL     Netlist   Run
   ===================================  =========  ======  ========  ===================================
   grant to farthest link register      6 cycles   5       5         ``make test-latency``,
                                                                     ``test-latency-netlist``
   row bus, west edge to east edge      3 cycles   3       3         ``make test-rowbus``,
                                                                     ``test-rowbus-netlist``
   ===================================  =========  ======  ========  ===================================

The grant latency test sends one packet on each lane between the corner
partitions diagonally across the spine (0 to 7, 3 to 4, 4 to 3, 7 to 0). It
takes the grant from the input partition's ``xb_grant_*`` pins, which the
allocator's grant register drives with no logic between, and counts cycles
to the output's ``linkP_tx_valid``. The partition is a hardened block, so
its pins keep their names in the netlist. The tile testbench cannot take
this figure, because the grant has no tile port and the testbench sees only
the tile ports, where a flit's time from ``rx`` to ``tx`` also holds its
buffering, announcement and wait for allocation. The row bus figure is the
testbench's own ``rowbus`` run (``FIGURE rowbus_cycles``), which checks
every word at the far edge. Both runs fail on cases that add a register
(``make test-latency-cases``). The figures count whole cycles and say
nothing of the paths' timing, which section 5.1 covers.

6. Power
========

6.1 Supplies and grid
---------------------

The tile has one supply, VDD at 0.7 V nominal (0.63 V at SS), and VSS. Both
are pins on M9 straps, 1.6 um wide, over the whole height (0.531 to
412.029 um), as listed below.

.. table:: Supply pins

   =====  ======  ================================  ==========
   Net    Layer   Strap x (um)                      Straps
   =====  ======  ================================  ==========
   VDD    M9      15.04 + 25 i, i = 0 to 14         15
   VSS    M9      2.54 + 25 i, i = 0 to 15          16
   =====  ======  ================================  ==========

The grid below is the present one. The top's grid is being redesigned,
because its straps are too few for the partitions' current (section 6.3),
so the M7 to M9 rows will change.

.. table:: Power grid of the top

   ======  ==========  ==========  ==========  ================================================
   Layer   Direction   Width (um)  Pitch (um)  Use
   ======  ==========  ==========  ==========  ================================================
   M1, M2  rails       0.018       0.27        spine, channels and margins
   M5      vertical    0.12        5.4         spine, channels and margins
   M6      horizontal  0.288       5.4         spine, channels and margins
   M7      vertical    0.544       10.8        over the whole tile, onto the partitions' M6 pins
   M8      horizontal  1.6         25          mesh
   M9      vertical    1.6         25          mesh and supply pins
   ======  ==========  ==========  ==========  ================================================

The partition has its own grid on M1 to M6 with its supply pins on M6, and
each register file gets M5 straps every 1.08 um (run 03).

The sign-off assumes one bump a rail every 50 um on the M9 straps, 64 a
rail: VDD at x = 15.04 + 50 i, y = 25 + 50 j and VSS at x = 27.54 + 50 i,
y = 50 + 50 j (i, j = 0 to 7, from the tile's lower left corner), each fed
at three points 7 um apart along its strap. A bump must land on a strap of
its rail. The pattern is drawn from the tile's own corner, so in a row of
abutted tiles it repeats at the tile's pitch of 381.024 um, not at 50 um
(section 8, item 9).

6.2 Power
---------

Power has been computed only in ``func`` at TT, with the activity of the
testbench's ``workload`` run (uniform traffic at full load, 7,507 ns). Shift
mode and the SS and FF corners have not been run. Every figure is an
estimate, because the register files have only a typical view and their
power is that view's. Both of its clock pins draw 1.345 pJ at each rising
and each falling edge, about 6 mW an instance at 1.125 GHz (6.19 mW in the
partition's run), against the specification's 2 mW at full load.

.. table:: Power in func at TT, workload (mW)

   ===========================  ==========  ===========  ===========  ============================
   Part                         Cells       Register     Total        Run
                                            files
   ===========================  ==========  ===========  ===========  ============================
   one partition                12.24       65.55        77.79        run 03, run 6 (83bc533)
   top (spine)                  35.77       none         35.77        run 05, run 2 (7f7e282)
   tile, as counted             133.7       524.4        658.1        eight partitions and the top
   tile, Liberty alone          133.7       396.4        530.1        sum, 6.19 mW a register file
   tile, 2 mW a register file   133.7       128.0        261.7        sum, specification's figure
   ===========================  ==========  ===========  ===========  ============================

The partition's run counted each register file at its Liberty power plus
the 2 mW of the specification (8.19 mW an instance). From 26fc017 the
sign-off limits add nothing, so later runs count the Liberty power alone.
Either way the register files count three to four times the specification's
figure. The top's run 2 counted the partitions with no power because their
GDS had been written again after their run. At 658 mW the tile draws about
0.94 A at 0.7 V, 14.7 mA a bump.

6.3 IR drop
-----------

The static drop limit of 3% a rail is shared as 0.8% inside a partition and
2.1% at the top (plan, section 6). The figures below are the sign-off's,
with ideal sources at the bumps of section 6.1.

.. table:: Static IR drop

   =========  ===============  ===============  ======  ==========================================
   Level      VDD              VSS              Limit   Run
   =========  ===============  ===============  ======  ==========================================
   partition  0.50% (3.49 mV)  0.48% (3.33 mV)  0.8%    run 03, run 6, register files at 8.19 mW
   top        16.3% (114 mV)   12.3% (86.1 mV)  2.1%    run 05, run 1, partitions at 77.79 mW
   =========  ===============  ===============  ======  ==========================================

Both figures are pessimistic, because each counts every register file at
its Liberty power or more. The top's figure is open (section 8, item 3).
Its worst nodes stand for the partitions (``u_port3`` on VDD, ``u_port7``
on VSS), the spine's cells drop 3 to 5% and the filler rows of the margins
up to 12.7%. Run 2's 2.04% counted the partitions with no power and does
not stand.

7. Test
=======

The tile has full scan with mux-D scan flip-flops (``SDFHx1`` to
``SDFHx4``) on 36 chains, each on its own pin pair and each within one
clock domain. ``scan_en`` is 1 in shift, and both clocks then run at 10 ns
(100 MHz). The chains below were walked on the placed netlists of both
levels and shifted in the simulator by ``make check-scan-shift`` (run 05),
which passes on all 36.

.. table:: Scan chains

   =============================  =========  ===========  ===========  =========
   Chains                         Clock      Length       Inverting    Level
   =============================  =========  ===========  ===========  =========
   4P, 4P+1, 4P+2 (P = 0 to 7)    core_clk   2,527 each   yes          partition
   4P+3 (P = 0 to 7)              ring_clk   57 each      yes          partition
   32, 33, 34                     core_clk   1,606 each   no           spine
   35                             ring_clk   32           no           spine
   =============================  =========  ===========  ===========  =========

"Inverting" means that a bit leaves ``scan_out`` as the complement of the
bit shifted in. The chains hold 65,954 flip-flops. The 36 reset synchronizer
flip-flops (four in each level) stay plain and off the chains, because the
kit has no scan flip-flop with an asynchronous clear.

Shift is signed off at 10 ns with 4,238 ps of setup slack at SS and
+2.5 ps of hold at FF (run 05, run 2). Every clock gate is the kit's ICG
with its test enable (``SE``) on ``scan_en`` (23 gates in each partition
and 10 in the top), so all gated clocks run while ``scan_en`` is 1. Both
resets must be held high while the chains shift.

8. Known limits and open items
==============================

The items below stand open. Items 1 to 7 have rows in ``signoff/pending``
and items 13 and 14 stand in the design review, section 5. Items 8 and 9
were found in the pin and supply data read for these notes.

.. table:: Known limits and open items

   ===  ====================================  ==========================================  ==========================================
   No.  Item                                  Figure                                      Run
   ===  ====================================  ==========================================  ==========================================
   1    flat timing across both levels        setup -49.1 ps at SS (``core_rst_n`` to     ``make check-flat-timing``, routed
                                              ``u_port7``'s synchronizer), -37.3 ps       layouts with both SPEF (run 05)
                                              (``scan_in[15]``); hold -1.0 ps func,
                                              -3.1 ps shift at FF (``scan_out[34]``)
   2    clock skew across both levels         124.0 ps at SS against 44.4 ps              ``make check-clock-skew`` (run 05)
   3    static IR drop of the top             16.3% VDD, 12.3% VSS against 2.1%           run 05, run 1 (2cc3e5b)
   4    partition port budgets                1,046 of 9,694 pins over, least -128.8 ps   ``make check-port-budgets`` (run 05)
   5    slew                                  10 pins over 320 ps at SS, worst 354.5 ps   run 05, run 2 (7f7e282)
                                              (``rebuffer917/A``)
   6    constraint audits (sdc, exceptions,   not run: time-out after 60 minutes          run 05, run 2 (7f7e282)
        clocks, constrained)
   7    partition GDS in the top's run        not judged by the partition's own run       run 05, run 2; run 03, run 7
                                              when the top ran; run 7 judged it later
   8    row bus pins for west-east abutment   outputs 0.096 um above the inputs on both   routed DEF of run 05 (section 2.4)
                                              edges, so outputs face outputs
   9    bump columns for abutted tiles        tile pitch 381.024 um is not a multiple     ``signoff/bannock_xbar.toml``, DEF
                                              of 25 um, so a bump grid common to a row
                                              of tiles misses the straps of most
   10   power at SS, FF and in shift          not run; TT func only                       run 03, run 6; run 05, run 2
   11   register file power                   about 6.2 mW an instance from its Liberty   kit Liberty view; run 03, run 6
                                              view against 2 mW specified; power and IR
                                              figures are pessimistic estimates
   12   thin setup margin                     +9.3 ps tile, +1.2 ps partition at SS       run 05, run 2; run 03, run 6
   13   permutation change at one seed        47 of 48 seeds pass (design review W1)      bench ``permutation`` (83bc533)
   14   surviving mutants in the allocator    four (design review W2)                     mutant check (83bc533)
   ===  ====================================  ==========================================  ==========================================

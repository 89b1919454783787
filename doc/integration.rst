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
the partition's by ``make handoff``). The whole runs of 74d1f5c (run 14)
judge both levels SIGNOFF PASS, but the tile is not signed off, because
two of the project's own checks fail on its layouts: 22 spine registers lie
outside their clock window by up to 1.1 ps, and the flat timing misses
setup by 1.9 ps at one link input (section 8, items 1 and 3). The open
items, each with its figure and run, are listed in section 8. These
notes describe release 1.0 (commit c1c724e, run 08); section 9 lists what
the later commits change and which whole sign-off run judged each of
them (runs 10 to 14). Figures that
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
about the y axis (MY) reverses the row bus and moves the M9 supply straps
against the bumps for which the drop was judged (section 6.1). A rotation
by 90 degrees puts the M4 edge pins on layers across their routing
direction. No routing may cross the block, so every signal reaches it at
its edges.

2.2 Pins by edge
----------------

The pins below are read from the routed DEF of run 06 (tile flow at 36916a2).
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
   ``row_eb_out_valid``, ``row_eb_out_data``           E     out        245.772 - 270.348  129
   ``row_wb_in_valid``, ``row_wb_in_data``             E     in         245.868 - 270.444  129
   ==================================================  ====  =========  =================  =========

Each link port spans 88.85 um of its edge, level with its partition's link
pins, and port ``P + 4`` stands at the height of port ``P`` on the other
edge. The row bus runs in the span of ports 1 and 5, with its eastbound
and westbound bits on alternate tracks. Bit ``i`` of the eastbound bus
stands at 245.964 + 0.192 ``i`` um on both edges (``row_eb_in`` on the
west, ``row_eb_out`` on the east), and the same bit of the westbound bus
0.096 um higher (``row_wb_out`` on the west, ``row_wb_in`` on the east).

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

Two tiles placed west to east meet pin to pin on the row bus. Each row
bus pin of the east edge stands at the height of the west edge pin of the
same bus and bit (``flow/floorplan_tile.tcl``, held by
``checks/pin_rules.py``), so the west tile's ``row_eb_out`` faces the east
tile's ``row_eb_in`` and the east tile's ``row_wb_out`` faces the west
tile's ``row_wb_in``, all 258 connections with no jog and no crossing.
The link ports of the shared edge face each other in the same way, port
``P + 4`` of the west tile against port ``P`` of the east tile, outputs
against outputs and inputs against inputs. Abutted tiles would short
those pins, so a row of tiles needs a channel between them for its links
(section 8, item 9), across which every row bus bit runs straight on
its own track.

3. Clocks
=========

3.1 Insertion delay
-------------------

Both clocks enter at the north edge. ``core_clk`` drives a trunk down the
centre of the spine with one tap per partition row and a fifth tap for the
crossbar. Each row tap feeds its two partitions through two ``BUFx2`` and a
``BUFx3`` ahead of each partition's clock pin, and the spine registers of
its row. The crossbar output registers are clocked late on purpose through
seven stages ahead of each output's data gate, because their inputs come
from up to the tile's height away while their outputs go only to the
partition beside them. ``ring_clk`` has a tree of its own.

The insertion delays below were measured with the timing tool on the routed
tile read flat, with both levels' extracted parasitics, the functional
constraints and the 5% derates, on the layouts of run 14. Each range runs
over the midpoints between the early and the late arrival of the rising
edge, as ``make check-clock-skew`` takes them, and the mean is that of the
midpoints. A register file counts once, at the mean of its two clock pins.

.. table:: Clock insertion delay from the tile pin, rising edge (ps)

   ======================================  =======  ===============  ===============  ===============
   Sinks                                   Count    SS               TT               FF
   ======================================  =======  ===============  ===============  ===============
   ``core_clk``, top registers             2,772    389 - 456, 404   299 - 351, 313   250 - 294, 264
   ``core_clk``, crossbar output regs      2,048    489 - 513, 499   367 - 389, 376   298 - 321, 307
   ``core_clk``, partition clock pins      8        282 - 289, 285   211 - 217, 214   173 - 177, 175
   ``core_clk``, partition registers       59,160   437 - 474, 450   331 - 364, 343   273 - 304, 284
   ``core_clk``, register files            64       434 - 460, 447   331 - 350, 341   274 - 290, 283
   ``ring_clk``, top registers             34       262 - 264, 264   198 - 200, 199   164 - 165, 165
   ``ring_clk``, partition registers       488      260 - 267, 264   196 - 204, 202   163 - 172, 169
   ======================================  =======  ===============  ===============  ===============

The planned offsets show in the means at SS: the crossbar output registers
sit 95 ps after the top's other registers and the partitions' registers
46 ps after them. ``make check-clock-skew`` judges every group across both
levels against its planned insertion delay, within 5% of the period
(plan, section 4.3). On the layouts of run 14 every group lies within its
window except 22 spine registers at SS and 21 at FF, by up to 1.1 ps
(section 8, item 1). The top registers above include the six scan chain
ends, which are clocked with the partitions' registers.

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

A low pulse on either raw reset must last at least 170 ps at the tile pin.
A shorter pulse is forbidden. The spine and each partition take the raw
reset into a synchronizer of their own, through buffer chains of different
length, and a pulse that clears some of the nine copies and misses the
others leaves the tile in a state that no reset gives. A spine reset alone
clears the output credit counts and lane owners while no partition drops
``ready``, so that credit is never granted again, and a partition reset
alone drops open packets without a closing tail, so their output lanes stay
owned.

The minimum is derived from the routed reset paths of run 14 by ``make
report-reset-pulse``. A low pulse starts with a fall and ends with a rise,
so at each synchronizer it is shorter by the fall's late arrival less the
rise's early arrival (5% derates). The synchronizer's clear pin
(``DFFASRHQNx1``, ``RESETN``) then needs the low pulse width of its timing
view, read from the RVT view, whose width is the largest of the three, at
the worst slew on any of the 36 clear pins. The sign-off does not check
that width, because the reset is not a clock.

.. table:: Minimum reset pulse at the tile pin

   ======  =================================  ===============  ================  =========
   Corner  Worst narrowing                    Worst pin slew   Clear pin needs   Sum
   ======  =================================  ===============  ================  =========
   SS      115.6 ps, ``core_rst_n`` to        31.9 ps          47.4 ps           163.0 ps
           ``u_port7/u_core_reset``
   FF      61.4 ps, ``core_rst_n`` to         15.5 ps          21.8 ps           83.2 ps
           ``u_port3/u_core_reset``
   ======  =================================  ===============  ================  =========

``ring_rst_n`` narrows less, by 59.4 ps at SS and 37.3 ps at FF. The
minimum of 170 ps for both resets was set from the layouts of e1e4a06,
whose sum was 167.3 ps at SS, and covers the 163.0 ps of these layouts. A
pulse of 170 ps or more neither repeats nor invents an access (interface
specification, section 11.1).

The raw reset must also reach every synchronizer within one core period
(888.9 ps), so that the copies release within a cycle of each other. The
period is split as 588.9 ps from the tile pin to the partition pin and
300 ps inside the partition (section 5.2). On the routed layouts of run 06
the flat paths meet the whole period at SS with 379.8 ps to spare on
``core_rst_n`` and 595.1 ps on ``ring_rst_n``. The release needs no
alignment to either clock.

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

The tile is timed with the port delays below (plan, section 5.1),
counted from the reference arrivals of section 3.2. Every input is driven by
a ``BUFx4`` and every output drives 10 fF. The worst slacks are those of the
sign-off's slack check on the layout of run 07 (S2, 201337a), which times
the top against the partitions' timing views. A path into a partition there ends at the partition pin, and the
partition's share is judged by the budgets of section 5.2.

.. table:: Tile port delays and worst slack of run 07, S2 (ps)

   ===================  ========  ==========  ============  ===========  ==========  ==========
   Ports                Clock     Max delay   Setup SS      Setup FF     Hold SS     Hold FF
   ===================  ========  ==========  ============  ===========  ==========  ==========
   link inputs          core      400         +76.8         +252.8       +40.2       +6.7
   link outputs         core      400         +123.7        +293.7       +168.8      +71.7
   row inputs           core      450         +111.4        +243.3       +66.3       +24.7
   row outputs          core      450         +84.2         +224.5       +171.4      +85.6
   ring inputs          ring      2,000       +1,573.1      +1,780.2     +29.5       +3.6
   ring outputs         ring      2,000       +1,675.3      +1,820.1     +215.7      +111.2
   scan inputs, func    core      100         +97.7         +367.0       +48.5       +9.6
   scan outputs, func   core      100         +186.2        +446.5       +160.1      +78.6
   scan, shift          core      5,000       +4,299.3      +4,578.1     +48.5       +9.6
   ===================  ========  ==========  ============  ===========  ==========  ==========

Every minimum delay is 0. The worst internal paths of the same run have
+27.7 ps of setup at SS and +2.7 ps of hold at FF. The scan ports carry data
only in shift, and in func they keep 100 ps outside so that every chain end
stays timed.

The tile was placed and routed again in run 06 (36916a2) with the grid of
section 6.1, and its last slew misses were repaired in run 07. On the
layout of run 07, rebuilt for the release (run 08), the sign-off gives
+27.7 ps of setup at SS and +2.7 ps of hold at FF, and read flat with the partition the same layout gives
+3.6 ps of setup at SS and +2.8 ps of hold at FF (section 8, item 5).

5.2 Partition budgets
---------------------

The partition budgets are the contract between the top and the hardened
partition (plan, section 5.2). The partition is signed off against them,
and the top against the partitions' timing views. Each pin keeps inside
the period less 25 ps of uncertainty and less its delay outside, so that
both sides add up to 863.9 ps of ``core_clk`` or 3,975 ps of ``ring_clk``.

The least margins below were measured by ``make check-own FLAT_STAGE=final``
with both levels' SPEF on the routed layouts of run 14, read flat. The check
measures each pin's path inside each instance from that instance's own
mean clock arrival, with the net across the edge counted inside. The
inside margin is what the pin's inside share leaves, and the outside
margin is what the flat path's slack leaves beyond it, so a margin below 0
means that that side takes longer than its share.

.. table:: Partition port budgets and least margins across eight instances (ps)

   ===============================================================  =======  =========  ===========================================  ===========================================
   Ports                                                            Outside  Inside     Least inside margin                          Least outside margin
   ===============================================================  =======  =========  ===========================================  ===========================================
   ``xb_flit*``                                                     714      149.9      +5.5 (``u_port7/xb_flit[231]``)              -10.3 (``u_port3/xb_flit[212]``)
   ``xb_ann_*``, ``xb_grant_*``, ``xb_credit_*``, ``xb_link_up``    664      199.9      +16.1 (``u_port6/xb_grant_lane[2]``)         +30.9 (``u_port3/xb_ann_lane[2]``)
   ``xb_out_*``, ``row_inner_in_*``                                 600      263.9      +32.4 (``u_port1/xb_out_flit[233]``)         +137.6 (``u_port6/xb_out_flit[239]``)
   ``row_inner_out_*``                                              514      349.9      +34.9 (``u_port1/row_inner_out_data[38]``)   +236.0 (``u_port5/row_inner_out_data[8]``)
   ``link_*``                                                       450      413.9      +56.0 (``u_port2/link_rx_flit[254]``)        -60.3 (``u_port6/link_rx_flit[152]``)
   ``row_outer_in_*``, ``row_outer_out_*``                          500      363.9      +34.5 (``u_port5/row_outer_out_data[47]``)   -55.8 (``u_port1/row_outer_in_data[101]``)
   ``scan_in[0-2]``, ``scan_out[0-2]`` (``core_clk``)               444      419.9      +120.6 (``u_port6/scan_out[2]``)             see below
   ``scan_in[3]``, ``scan_out[3]`` (``ring_clk``)                   444      3,531      see below                                    -189.2 (``u_port7/scan_in[3]``)
   ``ring_*``                                                       2,000    1,975      +1,552.6 (``u_port4/ring_in_valid``)         -115.4 (``u_port7/ring_out_data[11]``)
   ``core_rst_n``, ``ring_rst_n``                                   588.9    300.0      +97.9 (``u_port5/core_rst_n``)               +58.8 (``u_port7/core_rst_n``)
   ===============================================================  =======  =========  ===========================================  ===========================================

The raw resets are bounded at 888.9 ps from the tile pins with clock
latency ignored, and the partition keeps the last 300 ps of the bound.
Of the 9,730 pins measured, none misses its inside share and 4,418 miss
their outside share, which the flat timing covers. A further 3,222 pins have no timed path and are not
counted, most of them the row bus pins of the six partitions that carry
it tied off.

The check takes the least margin of a pin name over all of its bits, so
each scan figure covers both chain clocks. The least inside margin of the
scan pins falls on a ``core_clk`` chain and the least outside margin on a
``ring_clk`` chain (chain 3 of ``u_port7``, at the far end of the tile
from its pin on the north edge), and the check gives no separate figure
for the other two cells.

The flits keep their split of 863.9 ps inside each instance, and the
outside part runs up to 10.3 ps over its 714 ps at ``u_port3/xb_flit[212]``,
which the flat timing covers. The ``port_id`` strap keeps 10 ps outside, because its tie
cells stand beside the pins.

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
are pins on the M9 straps, 2.0 um wide and over the whole height (0.531 to
412.029 um), as listed below from the routed DEF of run 06. Each VDD strap
stands 3.125 um east of a VSS strap with 1.125 um between their edges, so
a strap of each rail comes every 6.25 um across the whole width.

.. table:: Supply pins

   =====  ======  ================================  ==========
   Net    Layer   Strap x (um)                      Straps
   =====  ======  ================================  ==========
   VDD    M9      5.665 + 6.25 i, i = 0 to 59       60
   VSS    M9      2.54 + 6.25 i, i = 0 to 60        61
   =====  ======  ================================  ==========

The grid of the top is given below. M8 and M9 were rebuilt for the top's
drop share in run 06 (plan, section 6.2), and M7, M5, M6 and the rails
are as in run 05. M8 carries VSS at y = 2.54 + 6.25 j and VDD at
y = 5.665 + 6.25 j, 66 and 65 straps.

.. table:: Power grid of the top

   ======  ==========  ==========  ==========  ================================================
   Layer   Direction   Width (um)  Pitch (um)  Use
   ======  ==========  ==========  ==========  ================================================
   M1, M2  rails       0.018       0.27        spine, channels and margins
   M5      vertical    0.12        5.4         spine, channels and margins
   M6      horizontal  0.288       5.4         spine, channels and margins
   M7      vertical    0.544       10.8        over the whole tile, onto the partitions' M6 pins
   M8      horizontal  2.0         6.25        mesh over the whole tile
   M9      vertical    2.0         6.25        mesh over the whole tile, supply pins
   ======  ==========  ==========  ==========  ================================================

The partition has its own grid on M1 to M6 with its supply pins on M6, and
each register file gets M5 straps every 1.08 um (run 03). Over the
logic its M5 straps stand every 5.4 um while it is placed and its clock
tree is built, and are drawn again every 2.7 um at the start of global
routing, so the routed partition carries straps every 2.7 um (608a5a9,
plan section 6.3). Each of its 17
M6 straps a rail is drawn as eight pin shapes of about 18 um (17.955 um)
along the same metal (``PDN_PIN_SEGMENT`` in ``flow/pdn_port.tcl``, from
85d00e1). The sign-off's drop analysis feeds a hardened block's current
into the middle of each of its supply pin shapes. A pin that spans the
whole 143.6 um strap takes the partition's current on its centre line,
which the top's mesh must then carry sideways from bumps up to 25 um away.
With eight shapes every point of the partition is within 9 um of a feed
(plan, section 6.2). The metal is unchanged, so the partition's own drop
is not affected.

The sign-off assumes one bump a rail every 50 um on the M9 straps, 64 a
rail: VDD at x = 18.165 + 50 i, y = 25 + 50 j and VSS at x = 27.54 + 50 i,
y = 50 + 50 j (i, j = 0 to 7, in um from the tile's lower left corner).
Each is fed at three points 7 um apart along one M9 strap of its net
(``signoff/bannock_xbar.toml``). A bump must land on a strap of its rail.
With a strap of each rail every 6.25 um, a pad wider than 6.25 um covers a
strap of its rail wherever it stands, so a bump array common to a row of
tiles no longer needs to repeat at the tile's pitch of 381.024 um. The
drop figures of section 6.3 hold for the array as modelled only (section
8, item 7).

6.2 Power
---------

Power has been computed only in ``func`` at TT, with the activity of the
testbench's ``workload`` run (uniform traffic at full load, 7,507 ns). Shift
mode and the SS and FF corners have not been run. Every figure is an
estimate, because the register files have only a typical view and their
power is that view's. Both of its clock pins draw 1.345 pJ at each rising
and each falling edge, about 6 mW an instance at 1.125 GHz (6.19 mW in the
partition's run), against the specification's 2 mW at full load.

The partition's own sign-off measures its power again since the lock
change of 0a14e4d, which removed the register file's ``macro_mw`` entry
of 0.0 that the command had refused. It counts each register file at its
Liberty power alone. The tile counts each partition at 61.792 mW
(``macro_mw.xbar_port`` in ``signoff/bannock_xbar.toml``), the figure of
the partition's run 7 less the 8 x 2.0 mW that its limits then added, which
is 0.10 mW above the partition's own figure on the layouts of run 14. In
that run the cells' share is the total less the register files' 49.55 mW,
which their clock pins alone draw.

.. table:: Power in func at TT, workload (mW)

   ===========================  ==========  ===========  ===========  ================================
   Part                         Cells       Register     Total        Run
                                            files
   ===========================  ==========  ===========  ===========  ================================
   one partition, own run       12.14       49.55        61.69        run 14, whole run of 74d1f5c
   one partition, as counted    12.24       49.55        61.79        run 03, run 7, less 8 x 2.0 mW
   top (spine)                  35.77       none         35.77        run 05, run 2 (7f7e282)
   tile, as counted             133.7       396.4        530.1        eight partitions and the top
   tile, own run                138.1       396.4        534.5        run 14, whole run of 74d1f5c
   tile, 2 mW a register file   133.7       128.0        261.7        sum, specification's figure
   ===========================  ==========  ===========  ===========  ================================

Both levels count each register file at its Liberty power alone (6.19 mW
an instance), about three times the specification's figure. The top's run 2
counted the partitions with no power, because their GDS had been written
again after their run, so its figure is the spine's alone. The tile's own
run of 74d1f5c counts the partitions at 61.792 mW and its top cells at
40.2 mW. At 530 mW the
tile draws about 0.76 A at 0.7 V, 11.8 mA a bump.

6.3 IR drop
-----------

The static drop limit of 3% a rail is shared as 0.8% inside a partition and
2.1% at the top (plan, section 6.1). The figures below are those of the
sign-off's ``ir`` check, with ideal sources at the bumps of section 6.1.

.. table:: Static IR drop

   =========  ===============  ===============  ======  ================================================
   Level      VDD              VSS              Limit   Run
   =========  ===============  ===============  ======  ================================================
   partition  0.50% (3.49 mV)  0.48% (3.33 mV)  0.8%    run 03, run 7, register files at 8.19 mW
   partition  0.47% (3.32 mV)  0.52% (3.67 mV)  0.8%    run 14, whole run of 74d1f5c, register files
                                                        at their Liberty power
   top        1.27% (8.92 mV)  1.31% (9.17 mV)  2.1%    run 08, the release layout, partitions at
                                                        61.792 mW
   top        1.27% (8.87 mV)  1.30% (9.10 mV)  2.1%    run 06, run 3, the tile routed on its grid,
                                                        partitions at 61.792 mW
   top        1.08% (7.55 mV)  1.08% (7.56 mV)  2.1%    run 06, routed tile of run 05 with the grid
                                                        rebuilt, partitions at 61.792 mW
   top        1.44% (10.0 mV)  1.23% (8.59 mV)  2.1%    run 12, whole run of aa6ede2, partitions at
                                                        61.792 mW
   top        1.03% (7.22 mV)  1.15% (8.02 mV)  2.1%    run 13, whole run of 2f7886d, partitions at
                                                        61.792 mW
   top        1.31% (9.17 mV)  1.17% (8.22 mV)  2.1%    run 14, whole run of 74d1f5c, partitions at
                                                        61.792 mW
   =========  ===============  ===============  ======  ================================================

The release's figure (run 08) and the tile's own figure of run 06, run 3,
are worst at ``rebuffer12995`` on VDD, beside the spine's east edge. The second top figure was taken before the tile was
routed again, on the routed tile of run 05 with its grid rebuilt. That grid
had M8 and M9 as in section 6.1, the M7 straps over the partitions four
times as dense, and the partition pins in 18 um shapes. Its worst nodes on
both rails are clock buffers in the spine. The grid of run 05 had dropped
16.3% on VDD (run 05, run 1).

The partition's drop is measured by the sign-off again from run 13, with
each register file at its Liberty power. Its M5 straps over the logic are
drawn every 2.7 um from global routing on (plan, section 6.3), which took
the drop beside the gated clocks' root buffers from 1.17% to 0.57% in the
project's own estimate of run 12. On the layouts of run 14 its worst node
on both rails is a register file's clock buffer (``sram_clock_buffer_0``).
The figures are estimates. The top's worst nodes in runs 12 to 14 are
clock buffers, in run 14 a leaf of the row 2 tap's tree on VDD and one of
the crossbar tap's tree on VSS.

7. Test
=======

The tile has full scan with mux-D scan flip-flops (``SDFHx1`` to
``SDFHx4``) on 36 chains, each on its own pin pair and each within one
clock domain. ``scan_en`` is 1 in shift, and both clocks then run at 10 ns
(100 MHz). The chains below were walked on the placed netlists of both
levels and shifted in the simulator by ``make check-scan-shift``, which
passes on all 36 (run 05, and again on the layouts of run 06).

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

The items below stand open on the layouts of run 14, which the whole runs
of 74d1f5c judge SIGNOFF PASS at both levels. Items 1, 3, 5 and 12 are
misses or margins of the sign-off command or of the project's own checks, and items 10 and 11 stand in the design review,
section 5. Items 7 and 9 were found in the pin and supply data read for
these notes.

.. table:: Known limits and open items

   ===  ====================================  ==========================================  ==========================================
   No.  Item                                  Figure                                      Run
   ===  ====================================  ==========================================  ==========================================
   1    clock groups across both levels       at SS 22 of 2,766 spine registers outside   ``make check-own FLAT_STAGE=final`` with
                                              their window, by up to 1.1 ps, at FF 21,    both SPEF, layouts of run 14 (run 14,
                                              by up to 0.8 ps; every other group within   section 4)
                                              (10,093 and 3,393 outside on 0ff5f4c)
   2    partition port budgets                met: every one of 9,730 pins within its     the same run
                                              inside share, least +5.5 ps
                                              (``u_port7/xb_flit[231]``); 4,418 over
                                              their outside share, which the flat check
                                              covers (item 3)
   3    flat timing across both levels        setup -1.9 ps at SS at one endpoint, from   the same run
                                              ``link6_rx_flit[253]`` into ``u_port6``,
                                              behind a 38.4 ps hold buffer of the top;
                                              hold +8.4 ps at FF
   4    tile slew at SS                       met: worst 276.9 ps against 320 ps at SS       the tile's whole run of 74d1f5c (run 14,
                                                                                          section 5)
   5    thin setup margin                     tile +0.5 ps at SS after the routed ECO     flow's report and the tile's whole run
                                              in the flow, +8.6 ps at sign-off against     of 74d1f5c (run 14, section 5)
                                              the partition's views, -1.9 ps flat
   6    power at SS, FF and in shift          not run; TT func only                       run 03, run 6; run 05, run 2
   7    bump placement for a row of tiles     a pad wider than 6.25 um covers a strap     ``signoff/bannock_xbar.toml``, routed DEF
                                              of its rail wherever it stands, but the     of run 06; drop of run 06
                                              drop was judged for the modelled array
                                              only, not for other placements of it
                                              against the tile
   8    register file power                   about 6.2 mW an instance from its Liberty   kit Liberty view; run 03, run 6
                                              view against 2 mW specified; power and IR
                                              figures are pessimistic estimates
   9    link pins on a shared west-east edge  port ``P + 4`` of one tile faces port       ``pins/bannock_xbar.pins``, routed DEF of
                                              ``P`` of the next, outputs against          run 06 (section 2.4)
                                              outputs, so abutted tiles would short
                                              them and a row needs a channel
   10   permutation change                    100% at seeds 1 to 48 with the second       bench ``permutation`` (7541021)
                                              window opening after 200 cycles (202 at
                                              seed 38, design review W1)
   11   surviving mutants in the allocator    six in the tile's mutant check; five        mutant check (run 05, run 2);
                                              killed by ``make test-allocator``, the      ``make test-allocator``;
                                              sixth proved harmless at the ports          ``make prove-allocator-queue``
                                              (design review W2)
   12   tile timing audits                    all four pass; they search each of 4,814    the tile's whole run of 74d1f5c (run 14,
                                              ports twice and ended 6,362 s into a       section 5)
                                              6,379 s run, so a whole tile run takes
                                              about two hours
   ===  ====================================  ==========================================  ==========================================

9. Changes after release 1.0
============================

The commits up to f316c86 change the tile's layout only. Commit f316c86
had a whole sign-off run of its own from a clean checkout (run 10), and so
had 7a46eb0 (run 11), d841048 and aa6ede2 (run 12). The commits from e9c792e to 047a9a8 change the clock
trees of both levels, put a buffer beside each spine-edge partition output
and widen the tile's hold margin in its routed repair; 7a46eb0 holds them.
The two commits after it, 29f29d7 and 930dcce, change the tile's placement
repair and clock nets. They were judged with the flow's own timing,
``make check-own`` and the sign-off's checks named in run 11, section 5,
and by the whole run of d841048, which holds them (run 12). Commit
608a5a9 draws the partition's M5 straps again every 2.7 um at the start
of global routing; the whole run of aa6ede2 holds it (run 12, section 5).
The RTL repairs and flow changes from 2301343 to 14fd934 are held by the
whole runs of e1e4a06 (run 13, section 4), and the port buffer changes
c0c61c6 and e67014f by the whole runs of e67014f (run 13, section 5).
Commit 0ff5f4c is held by the whole runs of 2f7886d, SIGNOFF PASS at
both levels (run 13, section 6). The clock and pin buffer changes from
490f94e to 8072c61, the last change to the layouts, are held by the whole
runs of 74d1f5c, SIGNOFF PASS at both levels with two own checks failing
(run 14). ``make handoff`` at those commits packages both levels as
built by them.

.. table:: Changes after release 1.0

   ==========  ==============================================  ==============================================
   Commit      Change                                          Effect for integration
   ==========  ==============================================  ==============================================
   d7f515e,    no spine scan chain starts or ends on a         tile chain lengths and pins unchanged; the
   0877ded,    crossbar output register; the first and last    spine's scan chain ends are clocked two
   2ccef44     flops of each spine ``core_clk`` chain and the  ``BUFx2`` stages late (plan, section 4.3)
               chain start's scan input get two ``BUFx2``
               stages
   6b75a4e     the tile's ``ring_clk`` to ``core_clk`` bound   the tile's SDC holds only the ``core_clk`` to
               and hold cut dropped in both modes              ``ring_clk`` crossing exceptions
   e9c792e     each register file's clock buffer hangs on the  the partition's views change; its pins, LEF
               tree net that brings it level with the          outline and constraints do not
               partition's flip-flops
   04530da,    the tile's tap trees are built without regard   the tile's clock arrivals change (plan,
   7dee10b     to the data paths                               section 4.3)
   d6765da     a ``BUFx4f`` beside every spine-edge            the top's wire counts outside the partition's
               partition output                                budget (plan, section 5.2)
   a9099f0     the routed ECO puts slew repeaters on nets      none
               driven by partition pins and pin buffers
   047a9a8     the tile's routed repair rounds keep 10 ps of   none
               hold in hand
   29f29d7     a pin buffer left over 10 um from its pin is    the top's wire between a partition pin and
               held on the free site nearest it; setup repair  its buffer stays within the partition's
               behind the tree neither removes buffers nor     4 fF output load (plan, section 5.2)
               sizes cells down
   930dcce     the tap trees' clock nets above the registers   the tile's clock arrivals change (plan,
               carry the tree builder's spacing rule           section 4.3); pins and outline do not
   608a5a9     the partition's M5 straps over the logic are    the partition's views and routed metal
               drawn every 2.7 um from global routing on       change; its signal pins and outline do not
   2301343     an open packet holds one entry of its lane for  a lane's credit returns one flit later while
               its closing tail, and an overrun's closing      a packet is open on it (interface
               tail takes the overrun flit's cycle             specification, sections 5.2 and 6.2)
   b0e3d8a,    that entry is held from the cycle in which the  the credit driven in the cycle after a head
   f0c3164,    head is on the link input, and the head only    was driven never counts the entry (interface
   898d99c     selects among picks made from the registered    specification, section 5.2)
               counts
   2fedfbb     the allocator's output credit count saturates   a partner sees at most 511 flits of its
               at 511 flits                                    credit used on a lane (section 5.3)
   0b4fc89     a ring access across a short core reset is      status 01 now always means no register
               answered by what the core half did              changed (sections 11.1 and 12)
   37dbf69     the partition keeps its outline of the RTL      pins and outlines of both levels unchanged
               freeze, 144.72 by 92.88 um
   b5c47be,    a port's lone buffer is held from later         none; every switching partition port keeps
   8211b24     repairs, and the routed slew repair leaves      a buffer of its own
               held loads on their nets
   a2e0665,    the tile's routed repair takes rounds of few    both levels' views, netlists and routed
   d216ea9,    cells; both levels' global routes use 0.05 of   metal change; pins and outlines do not
   666d92d     each layer's capacity as reserve
   c0c61c6,    a port's lone output buffer is kept as its own  every partition and tile output is driven
   e67014f,    only within 10 um of the pin, else a port       by a buffer within 10 um of its pin; the
   0ff5f4c     buffer is added there; setup repair at          views, netlists and routed metal of both
               placement in the tile neither removes buffers   levels change, and pins and outlines do not
               nor sizes cells down
   490f94e     a register file's clock buffer hangs beside     the partition's views, netlist and routed
               the nearest flip-flop, never a clock gate       metal change; pins and outline do not
   17b58cf     the trunk is held with a spacing rule, the      the tile's clock arrivals change (plan,
               crossbar gates have a tap of their own, and     section 4.3, and section 3.1 here); pins
               each partition's pin hangs on its tap behind    and outline do not
               two ``BUFx2`` and a ``BUFx3``
   8072c61     the top buffers each row bus output of the      the tile's netlist and routed metal change;
               partitions beside its pin                       the row bus budgets hold (section 5.2)
   74d1f5c     the flat timing reads its wires before its      none; the flat check's reference register
               constraints                                     is picked on extracted arrivals
   \-          a reset pulse of at least 170 ps at the tile    a requirement on the chip's reset drivers
               pin (section 4)
   ==========  ==============================================  ==============================================


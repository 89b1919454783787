..
   -------------------------------------------------------------------------
   plan.rst
   Tile plan with floorplan, clocking and budgets
   -------------------------------------------------------------------------

=================
BANNOCK-XBAR plan
=================

1. Design
=========

BANNOCK-XBAR is the 8-port source-routed wormhole crossbar tile of the fabric
switch, in ASAP7 at 1.125 GHz. Eight copies of one hardened port partition
stand in two columns of four, mirrored about a vertical spine that holds the
8x8, 256-bit crossbar, the switch allocator, the configuration ring stop and
one row bus stage. The spine is placed and routed with the top level. What is
seen at the ports and registers is specified in the interface specification.

The levels are listed below with their planned and synthesized sizes. The
synthesized figures come from ``make synth`` at the slow corner with
``LANES`` = 4 (section 8), at the RTL freeze (section 9).

.. table:: Levels

   =========  ================  ===================  ========  ===========  ===========
   Level      Module            Instances            Planned   Synthesized  Registers
   =========  ================  ===================  ========  ===========  ===========
   Top        ``bannock_xbar``  1 (spine inside)     18,000    26,930       4,854
   Partition  ``xbar_port``     8 (``u_port0-7``)    21,000    24,178       7,642
   Tile       flat              1                    186,000   220,354      65,990
   =========  ================  ===================  ========  ===========  ===========

The partition contains the units below, one module each, and the wrappers
``sram_2p_128x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

.. table:: Partition units

   =====================  ======================================================================
   Module                 Function
   =====================  ======================================================================
   ``port_rx_frame``      link input register, framing and CRC check per lane, error counters
   ``port_turn_pool``     route of each head at ingress, pool rewrite at launch
   ``port_lane_buffer``   eight SRAMs, lane pointers, descriptors, 4-flit prefetch, credit return
   ``port_lane_arbiter``  round-robin announcement, launch of the granted lane
   ``port_egress``        CRC generation, link output register
   ``port_ring_node``     configuration registers and the ring-to-core crossing
   ``row_stage``          one 129-bit register each way, each at its input pin
   ``crc32_step``         CRC-32 update of one flit, shared by ingress and egress
   =====================  ======================================================================

The spine contains ``spine_allocator``, ``spine_crossbar``,
``spine_ring_stop``, one ``row_stage`` and its own reset synchronizers.

2. Clocks, resets and modes
===========================

Both clocks are tile inputs and are asynchronous to each other.

.. table:: Clocks

   ============  ======================  ============  =============================
   Clock         Functional period       Shift period  Loads
   ============  ======================  ============  =============================
   ``core_clk``  888.9 ps (1.125 GHz)    10 ns         datapath, SRAMs, allocator
   ``ring_clk``  4.0 ns (250 MHz)        10 ns         ring nodes, ring stop
   ============  ======================  ============  =============================

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% on-chip variation on cells and nets, 10% on the register file
(whose only view is typical), 25 ps setup and 8 ps hold uncertainty. The two
modes are ``func`` and ``shift``, with one constraint file per level and mode
in ``constraints/``.

Each level synchronizes ``core_rst_n`` and ``ring_rst_n`` with its own
two-flop synchronizer per domain. The synchronizer asserts asynchronously and
releases on the clock, and every other flip-flop resets synchronously, because
no ASAP7 scan flip-flop has an asynchronous reset. The four synchronizer
flip-flops of each level therefore stay plain and are kept out of the scan
chains.

The ring crosses into ``core_clk`` in each partition by a four-phase request
and acknowledge handshake through two-flop synchronizers, with the request
held in ring-domain registers while it crosses and the response held in
core-domain registers. After its own reset the core half is disarmed until it
sees the request low, and it answers a request that it finds already raised
with the core-reset status, so a short core reset can never repeat a write.

Test uses full scan with mux-D scan flip-flops (``SDFHx1`` to ``SDFHx3``)
swapped in after the floorplan and stitched by location after the first global
placement. Each partition has four chains and the spine four, each on its own
tile pins, and no chain mixes clock domains. The clock gates are the wrapped
``ICGx1`` cell with its test enable on ``scan_en``.

3. Switch pipeline
==================

The pipeline is given in the interface specification (section 8.1). The
figures that the floorplan must honour are these:

.. table:: Register-to-register paths that cross a boundary

   ===============================  ======================================  ====================================
   From                             To                                      Distance
   ===============================  ======================================  ====================================
   ``xb_ann_*`` (partition edge)    allocator queue (spine centre)          up to about 190 um vertical
   allocator grant (centre)         grant input register (partition)        up to about 190 um vertical
   ``xb_flit`` (input partition)    crossbar output register                up to about 300 um, and an 8:1 mux
   crossbar output register         egress input register                   under 20 um
   ``xb_credit_*`` (partition)      credit register beside the allocator    up to about 190 um, no logic
   egress input register            ``link_tx_*`` register                  across the partition, about 140 um
   ===============================  ======================================  ====================================

A granted flit reaches the farthest output port's link register five cycles
after its grant, against the limit of six. The sixth cycle is held for one
more crossbar stage if the routed crossbar path needs it.

4. Floorplan
============

4.1 Partition
-------------

The partition is drawn with its spine edge on the west and its link edge on
the east. Ingress runs from the link edge through framing and the CRC check to
the SRAM block in the middle, the prefetch, lane arbiter and launch register
sit along the spine edge, and egress runs back to the link edge in a band of
its own along the south. Each row bus register sits at its input pin.

The outline comes from the synthesized area at the required start
utilization of 53%. The floorplan counts 4,656 um2 of standard cells with
the scan flip-flops that replace the plain ones, 2,247 um2 of SRAM (eight
macros of 8.36 by 33.60 um) and 69 um2 of taps, so the core is 13,186 um2
(143.64 by 91.80 um) at 52.9%. With a 0.54 um margin the die is 144.72 by
92.88 um. This outline was fixed at the RTL freeze, and the floorplan keeps
it (``DIE_WIDTH`` and ``DIE_HEIGHT``). With the RTL repairs of run 13 the
partition starts at 52.99%, which is the specification's 53% to its whole
point (``make check-floorplan``). The first of those repairs had added
31.6 um2 of cells, and sized afresh from the area the die would then have
been 145.152 um wide and the tile 0.864 um wider than its fixed outline. The aspect follows from the tile: four rows of partitions with
three channels must stay close to the plan's 386 um, and the link edge must
hold 780 signal pins on M4.

The SRAMs stand in four columns of two, bank 0 above bank 1, flush with the
north edge. The columns alternate R0 and MY, so the pins of the two inner
columns face a 20 um channel of logic between them and the outer columns face
the logic on either side. Every read path then reaches the spine edge across
at most about 90 um, within the cycle that the 240 ps read access (with the
10% derate) leaves.

4.2 Tile
--------

The west column (ports 0 to 3) is placed MY and the east column (ports 4 to
7) R0, so every link edge faces the tile edge and every spine edge faces the
spine. The spine is sized by its wires. At the centre line 2,128 bits cross
north to south (the crossbar's input buses, the announcements, grants and
credits), and M3, M5 and M7 used at 40% of their tracks give 25.7 tracks a
micron, so the spine is 82.9 um wide. Its 4,065 um2 of cells would need
only 19 um. At half the tracks (66.5 um) global routing failed once the
allocator had grown by its per-lane starvation guard, with the allocator's
own wires and the crossbar buses crowding its edges (run 05). The allocator
sits at the centre at 40% fill, the spine's row stage in row 1 at the
centre line, and each crossbar output multiplexer and its register beside
its output partition's spine edge. The channels between partition rows are
closed to cells.

.. table:: Tile outline

   =======================  ================================================  ==========
   Dimension                Derivation                                        Value (um)
   =======================  ================================================  ==========
   width                    2 x 144.72 + 82.944 spine + 2 x 4.32 margin       381.024
   height                   4 x 92.88 + 3 x 10.8 channel + 2 x 4.32 margin    412.560
   area                     381.024 x 412.560 um                              157,195 um2
   channel between rows     at most 12 by the specification                   10.8
   =======================  ================================================  ==========

The link pins of each port stand on the tile edge level with their
partition's link pins, the row bus pins at the height of pair 1, the ring
input at the north edge and its output at the south, the scan pins north and
south, and ``core_clk`` at the middle of the north edge.

4.3 Clock insertion
-------------------

The clock enters at the middle of the north edge and runs down the centre
of the spine on a trunk of fixed cells: a root below the pin, a repeater,
a middle cell at the height midway between the outer rows, and two arms of
equal length to one cell between rows 0 and 1 and one between rows 2 and
3. Each arm cell drives two row taps, level with the clock pins of the
row's two partitions. Every trunk cell is held on the row and site nearest
its spot, and the trunk's nets carry the tree builder's spacing rule, so
that the four taps are clocked within 2 ps of one another. Left to
legalization, the middle cell stood 22 um north of its spot, and the south
taps were clocked 13 ps after the north ones (runs 10 and 14).

Under each tap the tree builder builds a tree, with a 20 ps skew target,
to the spine's registers nearest it and to the row's two partition pins,
which it counts with the insertion delay of the partition's timing view,
so that the spine's registers stand level with the partitions' own. The
trees are built without regard to the data paths, since a tree built for
timing clocked 229 of the allocator's registers 50 to 60 ps after the rest
of the spine (run 10). Their nets above the registers carry the spacing
rule too (``CTS_TAP_NDR``). Without it the row 2 tree, routed through the
spine's dense middle, carried 30 to 58% more capacitance than the
estimate it was balanced on, and its registers came 38 ps later than
estimated (run 11). In each partition a register file's two clock pins
hang on a buffer of their own, fed from the net of the partition's tree
whose arrival brings them level with the partition's flip-flops.

Three groups are moved later on purpose. The crossbar output gates hang on
a fifth tap beside the middle cell, with a tree of their own, and seven
stages ahead of each gate (six ``BUFx2`` and one SLVT ``BUFx2``) clock its
256 output registers late, because their inputs come from up to the
tile's height away. On the row taps the gates' trees, which differ by up
to 50 ps in depth, had set the depth of the whole row: the row 2 tree
clocked its 1,658 spine registers 24 to 37 ps after the other rows' in its estimate (run
14). Each partition's clock pin hangs directly on its tap behind two
``BUFx2`` and a ``BUFx3``, which move the partitions' registers towards
the mean that the tile's port budgets count from. The last stage drives
the partition's root buffer, 11.8 fF with its wire, so it is stronger
than a ``BUFx2``, which took 61 ps there. The cells that the tree builder
puts ahead of the pins are taken out, because with them the pins were
clocked 279 to 300 ps on the same tap time (run 14). The third group, the
spine's scan chain ends, follows from the port skew check.

The sign-off's port skew check counts every register on a tile port path
against one mean, at every corner, within 5% of the period (44.4 ps). At
the tile those registers are the partitions' clock pins, counted with their
views' insertion, and the first and last flops of the spine's scan chains.
The mean is dominated by the partitions' registers, so a chain end clocked
like any other spine register stands about 46 ps before it, and a crossbar
output register about 47 ps after it. Two rules follow:

- No chain starts or ends on a crossbar output register
  (``SCAN_OFFSET_FLOPS``). The stitcher moves the first and last other flop
  of each chain to its ends, and ``make check-floorplan`` fails a chain that
  still starts or ends on one.
- The first and last flops of each ``core_clk`` chain of the spine hang
  behind two ``BUFx2`` stages of their own (``SCAN_END_LATE_CLOCK``), so
  that they stand level with the partitions' registers. A chain start's
  scan input passes two more such stages, so that its hold from the
  tile's scan pin, which counts from the mean, stays as it was.

The ``ring_clk`` chain of the spine keeps its ends on the ring tree.

The planned insertion delay of each group is given below at SS and FF. It
follows from the top's latency to the spine's registers (the mean of the
routed tree of run 05) and from the delay of one ``BUFx2`` stage on the
clock, 23.2 ps at SS and 12.7 ps at FF on the same layout: the partitions'
registers and the chain ends stand two such stages after the spine's
registers, and the crossbar output registers four. The chains of the
partitions and the crossbar are longer than that because they start at
their taps, above the trees.

.. table:: Planned clock insertion delay

   ==============================  =======  ==========================================  ========  ========
   Group                           Sinks    Clock path                                  SS (ps)   FF (ps)
   ==============================  =======  ==========================================  ========  ========
   spine registers                 2,766    row tap's tree                              410       262
   crossbar output registers       2,048    crossbar tap's tree, 7 stages, data gate    503       313
   spine scan chain ends           6        row tap's tree, 2 ``BUFx2``                 456       288
   partition registers             59,128   row tap, 3 stages, partition's tree         456       288
   register file clock pins        128      as the partition registers                  456       288
   ``ring_clk`` registers          506      ring tree of both levels                    280       175
   ==============================  =======  ==========================================  ========  ========

The crossbar output registers are the flops named
``u_spine.u_crossbar.g_output*flit_held*``, the scan chain ends are the
registers whose clock net is named ``chain_end_late_*``, and the register
file clock pins are ``rclk`` and ``wclk`` of every ``fakeregfile_128x64``.
Every clock pin's rising edge, taken midway between its early and late
arrival, must lie in a window of 5% of the period centred on its group's
planned value, that is
within 22.2 ps for ``core_clk`` and 100 ps for ``ring_clk``. The skew inside
a group is then at most 5% of the period, and the offsets between groups
are the planned ones, which the paths that cross between them are timed
with. ``make check-clock-skew`` judges every group in this way across both
levels, flat, at both corners.

5. Budgets
==========

5.1 Tile ports
--------------

The specification gives 400 ps of input and output delay to the link ports
and 450 ps to the row bus. A link input therefore has 888.9 - 400 - 25 =
464 ps, less setup and derate, to reach its partition's input register, and a
row bus input has 414 ps.

The ring ports take half the ring period (2 ns) on each side. The scan pins
carry data only in the ``shift`` mode, where they take half its 10 ns period.
In ``func`` they keep 100 ps outside the tile so that every chain end stays
timed. Every output drives a 10 fF load and every input is driven by a
``BUFx4``.

5.2 Partition ports
-------------------

Every path inside a partition is the same in R0 and MY, so one set of
budgets serves all eight placed instances. On the layouts of run 14 they
hold in every instance, with a least inside margin of +5.5 ps at
``u_port7/xb_flit[231]`` (``make check-port-budgets``). The partition
keeps the period less 25 ps of uncertainty and less the delay outside, as
below, so that the
two sides of every port add up to 863.9 ps of ``core_clk`` or 3,975 ps of
``ring_clk``.

.. table:: Partition port budgets

   ===============================================================  ============  ===========  ==========================================
   Ports                                                            Outside (ps)  Inside (ps)  Reason
   ===============================================================  ============  ===========  ==========================================
   ``xb_flit*``                                                     714           149.9        register at the pin and a port buffer
   ``xb_ann_*``, ``xb_grant_*``, ``xb_credit_*``, ``xb_link_up``    664           199.9        register at the pin and a port buffer
   ``xb_out_*``, ``row_inner_in_*``                                 600           263.9        spine register beside the edge
   ``row_inner_out_*``                                              514           349.9        crosses the partition, about 140 um
   ``link_*``                                                       450           413.9        the tile's 400 and 50 for the top
   ``row_outer_in_*``, ``row_outer_out_*``                          500           363.9        the tile's 450 and 50 for the top
   ``scan_in[0-2]``, ``scan_out[0-2]`` (``core_clk``, ``func``)     444           419.9        the tile's 100 and the run to its edge
   ``scan_in[3]``, ``scan_out[3]`` (``ring_clk``, ``func``)         444           3,531        the same, on the ring period
   ``ring_*`` (``ring_clk``)                                        2,000         1,975        half the ring period on each side
   ===============================================================  ============  ===========  ==========================================

The spine therefore has 714 ps for its longest path, the crossbar's 300 um
and 8:1 multiplexer. The announcements, grants and credits run at most
190 um to the allocator and the credit registers at the spine centre with
no logic, so they keep 664 ps outside and leave the partition 199.9 ps. On
the routed layouts of run 05 (``make check-port-budgets FLAT_STAGE=final``
with both levels' SPEF) they used at most 180 ps inside, at
``u_port6/xb_ann_type[1]``, and at most 612 ps outside, at
``u_port7/xb_ann_egress[0]``. The flits used up to 191 ps inside
(``u_port2/xb_flit[221]``) and, on other pins, up to 728 ps outside
(``u_port5/xb_flit[118]``). Together these exceed the 863.9 ps that the two
sides share, so no split fits that layout, and the flits keep theirs. The
partition's outputs assume the 4 fF of its own constraints, so the top must
place the first buffer of every spine-edge net beside the partition pin. On
run 05 the port buffer of ``u_port2/xb_flit[221]`` drove 29 fF of the top's
wire and took 73 ps where 38 ps is usual. The tile's placement repair therefore
puts a ``BUFx4f`` beside each spine-edge output that drives a load
(``PARTITION_PIN_BUFFER``): the 2,168 crossbar pins and the 258 row bus
outputs of the two partitions that carry the row bus. Without it a row bus
output's port buffer drove up to 18.5 fF of the top's wire to the spine's
row stage in 111 ps, and 9 pins missed their inside share by up to
16.9 ps (run 14). On the tile of run 10 (T4) 10 pins of
``u_port2`` and ``u_port6`` still missed their inside share, by up to
25.3 ps at ``u_port2/xb_flit[127]``, whose buffer stands 28.5 um from the
pin where the mean is 10.2 um. The rows beside the middle partitions' pins
are full of the allocator's registers by the time the buffers are made, so
legalization had pushed those buffers away. On the routed tile of 047a9a8
the pin's net took about 0.35 fF a micron of distance to its buffer, so
within 10 um (``PARTITION_PIN_REACH``) the net and the buffer's input stay
under the 4 fF that the partition's outputs are timed with. A buffer that
legalization leaves farther away is placed again on the free site nearest
its pin and held there, and the logic it overlaps moves. On run 11 (P3)
484 of the 2,168 buffers were, the farthest buffer stands 10.0 um from its
pin at the end of the flow, and no pin misses its share: the least inside
margin is +5.2 ps.

The partition's link-edge outputs carry the tile's 10 fF load. Every scan
chain end is timed on its own chain's clock. Chains 0 to 2 of each partition
are ``core_clk`` chains, and chain 3 holds the ring node's flops. On the
tile, each partition's chain 3 (tile chains 3, 7, ... 31) and the spine's
chain 35 are the ``ring_clk`` chains. In ``shift`` every chain end keeps half
of the 10 ns shift period on each side. The port number strap is tied to
constants beside the pins, so it keeps only 10 ps outside.

The raw resets ``core_rst_n`` and ``ring_rst_n`` must reach every reset
synchronizer within one core period (888.9 ps), with clock latency ignored
and the recovery time of the synchronizer's first flip-flop counted. That
period is split between the levels as below.

.. table:: Raw reset budget

   ====================================  =========  =====================================================
   Part                                  Time (ps)  Constraint
   ====================================  =========  =====================================================
   tile pin to partition pin (top)       588.9      top's bound from the tile pins to the partition pins
   partition pin to synchronizer         300.0      partition's input delay of 588.9 under its bound
   whole path                            888.9      bound from the tile pins in both levels
   ====================================  =========  =====================================================

Before the split each level took the whole period, and the flat path from
``core_rst_n`` to the synchronizer of ``u_port7`` took 954 ps on run 05:
631 ps through 20 buffers of the top and 323 ps inside the partition. The
partition's own routed layout meets its 300 ps with 10.3 ps to spare. In the
flat run, which drives the pin through the top's real wire, the partition
takes up to 317 ps (``u_port5``) and the top up to 633 ps (``u_port7``), so
both levels must be routed again with the new constraints.

5.3 Slew and load
-----------------

Sign-off holds every pin to the cells' 320 ps slew limit at SS. In the
tile the limit is set by the spine's long vertical nets. After routing
and the routed repair rounds of run 06, 45 pins missed it at sign-off,
each at the far end of a spine wire of 120 to 140 um. Most of these
wires are driven by a ``BUFx6f`` to ``BUFx12f``, so the wire's
resistance, not the driver, sets the slew, and a larger driver gains
little.

Three ways of meeting the limit in placement repair were tried on the
tile (run 06): a fifth of the slew and capacitance limits kept in hand
with wires cut at 120 um, the same with a ``BUFx4f`` beside each of the
2,168 partition spine-edge outputs, and wires cut at 150 um alone. Each
put between 600 and 5,300 buffers into the spine, whose tracks are sized
for its wires alone, and global routing then read 70 to 180 ps worse than
without them. Placement repair therefore works to the plain limits. The
pin buffers alone, without the margins, cost nothing at global routing
(run 10: -66.5 ps against -128.3 ps without them), and the tile keeps them
for the budgets of section 5.2.

Setup repair behind the tree removes no buffers and sizes no cell down
(``REPAIR_SETUP_ARGS``). On the placement's estimate it had removed 3,267 of
the buffers that the electrical repair put on the long spine wires and
sized 12,039 cells down, and global routing then read -225 to -234 ps on
chains of ``BUFx2`` at 150 to 275 ps of slew (run 11, P1 and P2). On T7 of
run 10, whose global routing read -66.5 ps, the same repair had been taken
back in full, since timed in full it ended worse than it began. With both
options it stands and global routing reads -58.4 ps (run 11, P3).

The ECO stage mends the remaining nets one at a time, ahead of its
routed repair rounds. Each net over 290 ps is handled as follows:

- A buffer or inverter weaker than x6 is sized up to x6.
- A stronger driver gets a ``BUFx6f`` repeater halfway to its far loads,
  which are those more than half the net's longest driver-to-load
  distance away.
- A net driven by a partition pin or by a kept buffer, such as a pin
  buffer, gets the repeater too, since neither driver may change.

Only the new and resized cells move, and only their nets are routed
again, so the spine's other wires keep their tracks. A wire's own delay
and slew grow with the square of its length, so each half of a split
wire has about a quarter of them. The target of 290 ps lies 30 ps under
the limit, which covers the difference between the flow's extraction and
sign-off's (503.3 ps against 470.8 ps at the worst pin in run 06). The
routed repair rounds then repair the setup and hold that the repeaters
and new routes leave.

6. Power
========

6.1 Drop shares and currents
----------------------------

The static drop limit of 3% per rail is shared as 0.8% inside a partition,
measured from its M6 power pins, and 2.1% at the top, from the bumps to the
partition pins and the spine cells. The specification assumes 2 mW per
register file at full load. The register file's Liberty view already draws
about 6 mW an instance from its two clock pins at 1.125 GHz (1.345 pJ an
edge), so sign-off counts each register file at its Liberty power alone,
which is above 2 mW, and the drop figures of both levels are pessimistic.

The currents below are those of the sign-off's power check at its typical
corner (0.7 V). The partition's figure is the 77.792 mW of its run 7 less
the 2 mW that its limits then added to each of its eight register files.
The tile's 3.4 W/mm2 is well above the 2 W/mm2 first planned.

.. table:: Supply currents

   ===========================  =========  ============  ==============================
   Load                         Power      Current       Source
   ===========================  =========  ============  ==============================
   one partition                61.8 mW    88.3 mA       run 03 run 7, less 8 x 2 mW
   spine                        35.8 mW    51.1 mA       run 05 run 2 (``ir`` check)
   tile                         530 mW     757 mA        sum
   one bump, tile average       \-         11.8 mA       64 bumps a rail
   one bump over a partition    \-         16.4 mA       2,500 of the partition's 13,442 um2
   ===========================  =========  ============  ==============================

The bump model is one bump per rail every 50 um on M9, each fed over a
pad's width (three points 7 um apart along one strap of its net). The top's
share of 2.1% is 14.7 mV.

6.2 Top grid
------------

The path from a bump to a partition's M6 pins runs through the M9 and M8
mesh, down the M7 straps and through the V6 vias onto the pins. Every
metal from M7 to M9 has 0.401 ohm a square, V6 and V7 have 8.2 ohm a cut
and V8 6.3 ohm a cut (the sign-off's values). The rules limit M8 and M9 to
2 um a strap with 1 um between edges of 1 um or more, and M7 to 0.64 um.
The grid is therefore built as below.

.. table:: Tile grid

   ==========  ===============  ==================  ==============  ==============================
   Layer       Width (um)       Pitch a rail (um)   Share a rail    Where
   ==========  ===============  ==================  ==============  ==============================
   M9          2.0              6.25                32%             whole tile, north to south
   M8          2.0              6.25                32%             whole tile, west to east
   M7          0.544            10.8                5%              whole tile
   M5, M6      0.12, 0.288      5.4                 2%, 5%          spine, margins and channels
   ==========  ===============  ==================  ==============  ==============================

Each element of the path was sized for its drop at the currents of section
6.1, as below.

.. table:: Drop from a bump to a partition pin

   ===============================  =====================================================  =========  ========
   Element                          Model                                                  Current    Drop
   ===============================  =====================================================  =========  ========
   M9 and M8 mesh                   1.25 ohm a square a rail, one bump's 50 um cell,        16.4 mA    5.1 mV
                                    fed over the pad and drawn evenly (sheet model)
   V8, V7                           306 and 208 cuts at each crossing                      \-         < 0.1 mV
   M7 over a partition              4.6 ohm between M8 straps, fed from both ends           0.44 mA    0.3 mV
   V6 onto the M6 pins              6 cuts (1.37 ohm) at each of 238 crossings a rail      0.37 mA    0.5 mV
   pin shape to nearest V6          up to 5.1 um of M6 pin each way and a V6 array          0.65 mA    2.7 mV
   total                                                                                              8.7 mV
   ===============================  =====================================================  =========  ========

The estimate of 8.7 mV (1.2%) leaves 40% of the 14.7 mV share. The
sign-off's drop analysis feeds a hardened block's current into the middle
of each of its supply pin shapes. A partition pin that spans the whole
143.6 um strap takes the partition's 88 mA on its centre line, and the
top's mesh must then carry it sideways from bumps up to 25 um away. Each M6
strap of the partition is therefore drawn as eight pin shapes of about
18 um (``PDN_PIN_SEGMENT``), so that each shape takes 0.65 mA and every
point of the partition is within 9 um of a feed. The metal is the same, so
the partition's own drop does not change.

The sign-off's ``ir`` check was run on the routed tile of run 05 with its
grid rebuilt with the M8 and M9 of the table, the M7 straps over the
partitions drawn four times as dense, and the partition pins in segments.
It gave 1.08% on each rail (run 06). With the whole-strap pins the same
grid read 2.2% on VDD and 3.2% on VSS, and the old grid 13.0% on VDD, in
the router's own drop analysis.
The M7 straps of the table keep the density that the spine was sized with,
because the denser straps over the partitions gave no better drop, and
the tile built with them, whose grid halo took out the rows beside the
partitions, read 45 ps worse at global routing (run 06).

Over the spine the M7 straps keep 10% of M7, and the M5 and M6 straps take
4.4% of M5 and 10.7% of M6, as before, so the spine keeps the vertical and
horizontal tracks for which it was sized. M8 and M9 carry no signals. The
rows in the tile's margins and channels keep the spine's rails and straps,
so their cells and fillers are fed through the same mesh.

6.3 Partition drop
------------------

The partition is fed through the pin shapes of its M6 straps. A cell's
current runs along the M1 and M2 rails to the nearest crossing with an M5
strap of its net, and up through a V2, V3 and V4 stack there, so the drop
at a cell is set mostly by the current on its rail segment between two
crossings. The prefetch's sixteen gated clocks share one centroid, so
their clock gates and ``BUFx24`` root buffers, each buffer drawing about
60 uA at TT, stand within 8 um of each other. The partition's grid is
built as below.

.. table:: Partition grid

   ==========  ==========  ==================  ==============================
   Layer       Width (um)  Pitch a rail (um)   Where
   ==========  ==========  ==================  ==============================
   M1, M2      0.018       0.54 (cell rows)    every row
   M5          0.12        2.7                 logic area, from global routing
   M5          0.12        1.08                over the register files
   M6          0.288       5.4                 whole partition, supply pins
   ==========  ==========  ==================  ==============================

With M5 straps every 5.4 um a rail, the rail segments beside the root
buffers dropped 1.17% on VDD and 0.93% on VSS, while the mean drop was
0.06%. Straps every 2.7 um halve the segments and double the via stacks.
Each pair of straps takes 0.36 um of M5 with its spacing, which is 13% of
M5's tracks over the logic against 7% before. The placer reads the straps
as blocked M5, and placed with the dense straps, the partition's placement
and clock tree changed, its clock arrived about 15 ps later and the tile
missed setup by 66 ps (run 12). The partition is therefore placed and its
tree built on straps every 5.4 um, and the grid is drawn again with straps
every 2.7 um at the start of global routing (``flow/pdn_port_route.tcl``).
The partition still routes with the same ten router markers beside the
register files' edges.

The strap pitch was chosen on the figures below, from the project's own
static drop check of the time, which held every supply pin shape of the
routed partition at its rail's voltage, gave every net 10% switching a
cycle and counted the register files at their Liberty power. That check was
removed (d7489dd) once the sign-off's ``ir`` check measured the partition's
drop, with the register files at their Liberty power as well; its figures
are in the integration notes, section 6.3. All of these figures are
estimates, because the register file's views are typical only.

.. table:: Partition drop by M5 strap pitch (own check, worst instance pin)

   ====================================  ========  ========  ========  ==================
   M5 straps a rail                      Power     VDD       VSS       Run
   ====================================  ========  ========  ========  ==================
   5.4 um                                72.7 mW   1.17%     0.93%     run 11 (7a46eb0)
   2.7 um from the floorplan             72.8 mW   0.68%     0.74%     run 12, trial G1
   5.4 um placed, 2.7 um routed          72.6 mW   0.57%     0.64%     run 12, trial G2
   ====================================  ========  ========  ========  ==================

7. Verification
===============

The testbench drives all eight links with link-partner models that check
credits, ``ready`` and per-lane order, and scores every packet against the
reference model in ``model/``. The protocol of announcements, grants, credits,
prefetch and output-lane ownership is model-checked in ``model/`` before the
allocator is relied on (see the protocol model note). A separate test
observes the allocator's grant and measures the grant-to-farthest-output
latency.

8. Size and lanes
=================

``LANES`` moves the partition's size most, through the prefetch of four flits
a lane. Synthesis of the partition with each legal value gave the cell counts
below (``make synth-lanes``). The allocation rates come from
``model/allocation_rate.py`` (40,000 cycles, seed 1), a saturation model of
the one-iteration allocator with output-lane ownership, for packets of 1 to 8
flits with uniform random destinations. They are estimates of the testbench's
figure, which also counts the link credits and the lane arbiter.

.. table:: Partition size and allocation rate against lanes

   =======  ========  =========================  =========================
   LANES    Cells     Lowest port, round robin   Lowest port, single first
   =======  ========  =========================  =========================
   2        19,753    64.0%                      63.4%
   4        23,751    64.8%                      68.4%
   8        33,509    66.1%                      66.7%
   =======  ========  =========================  =========================

Two lanes come nearest the planned 21,000 cells, but they leave the uniform
random throughput below the specification's 65% at the lowest port, so
``LANES`` stays at 4 and the partition is 13% over its estimate. With four
lanes the plain round robin is also short at the lowest port, so each output
grants first to the inputs that requested a single output in the previous
cycle ("single first"). The excess in cells comes from the scan-ready
registers that synthesis keeps (7,573 where the plan counted 7,500) and from
two 256-bit CRC trees and the 256-bit prefetch multiplexer, which the plan's
0.1 um2 a cell did not count. No logic was added or removed to reach a size.

9. RTL freeze
=============

The RTL is frozen at commit 83bc533, the allocator's per-lane starvation
guard, which the bench's permutation run asked for (design review D6). From
it the partitions at 53% start utilization give the tile outline of section
4.2: 381.024 um wide, 412.560 um high, 157,195 um2. The outline is fixed and
never grows. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

The RTL changes below followed the freeze. Each repair of a fault found at
the tile's ports or by a bench case is named by the case that failed before
it, and each timing change by the report that asked for it (run 13).

.. table:: RTL changes after the freeze

   ==========  ===================================================  ======================
   Commit      Repair                                               Failing case
   ==========  ===================================================  ======================
   2301343     an open packet holds an entry for its closing tail,  ``overrun_order``
               which takes the overrun flit's cycle
   b0e3d8a     that entry is held from the cycle in which the       ``head_hold``
               packet's head is on the link
   f0c3164,    the head on the link only selects among credit       flow timing reports
   898d99c     picks made from the registered counts
   2fedfbb     the allocator's output credit count saturates at     ``wide_credit``
               511 flits
   0b4fc89     a ring access across a short core reset is           ``reset_access``
               answered by what the core half did
   f0efbef     the allocator's lane assertion compares at a width   ``make test-lanes``
               that holds ``LANES``
   ==========  ===================================================  ======================

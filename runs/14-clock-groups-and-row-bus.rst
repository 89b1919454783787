..
   -------------------------------------------------------------------------
   14-clock-groups-and-row-bus.rst
   Clock groups, row bus budgets and flat reference
   -------------------------------------------------------------------------

============================================================
Run 14: clock groups, row bus budgets and the flat reference
============================================================

On the layouts of 0ff5f4c (run 13) two of the project's own checks failed
by far more than before the RTL repairs: 9 partition pins missed their
inside share, by up to 16.9 ps, and 10,093 clock pins at SS and 3,393 at
FF lay outside their group's window. This run traces both to their causes
on those layouts, mends them in the flow of both levels, and judges the
one new layout that takes every mend with the whole sign-off of both
levels.

1. Causes on the layouts of 0ff5f4c
===================================

The figures in this section come from the routed layouts of 0ff5f4c read
flat at SS, with both levels' SPEF, each clock edge taken midway between
its early and late arrival as ``make check-clock-skew`` does.

The partitions' registers stood 174 to 175 ps after their clock pin in
every instance, so their spread across the tile came from the pins. Those
of rows 2 and 3 were clocked 13 to 19 ps after those of rows 0 and 1,
because the trunk's middle cell had been legalized 22.7 um north of its
spot. The south arm was then 126 um long against the north arm's 81 um,
and the south taps were clocked at 193 ps against 180 ps. The same was
found on run 10 and not mended on main.

.. table:: Partition clock pins and registers on 0ff5f4c at SS (ps)

   ========  ==========  ==============  =================
   Row       Tap output  Clock pins      Registers' mean
   ========  ==========  ==============  =================
   0         179.8       282.9, 283.8    457.1, 458.0
   1         180.2       285.0, 283.8    459.5, 458.1
   2         193.3       302.0, 300.8    477.3, 475.4
   3         192.7       296.2, 296.4    470.9, 470.7
   ========  ==========  ==============  =================

The spine's registers under the row 2 tap, 1,658 of its 2,772, stood at
442.1 ps on average, against 390.9 to 398.9 ps under the other taps, and
1,549 of them lay outside the window. The lateness was already in the
tree builder's estimate (437.9 ps against 401.2 to 413.7 ps), so it came
from the tree and not from the routing. Each tap's tree balanced its
registers against the crossbar output gates under it, whose own trees are
82 to 134 ps deep, although those gates are clocked late on purpose
afterwards. Built with the gates kept off the taps, on the same
placement, the row 2 registers stood at 410.8 ps in the estimate, with
the other rows at 409.4 to 420.0 ps.

One register file of each partition, ``gen_bank[1].gen_word[0]``, was
clocked 77 ps before the partition's flip-flops (106.8 ps against a mean
of 184.2 ps in the partition's own estimate). Its buffer hangs on the net
above the nearest sequential cell, and that cell was a clock gate, which
the partition's tree hangs next to its root. This put 28 register file
clock pins outside their window at SS and 16 at FF.

The second of the two ``BUFx2`` stages ahead of each partition's clock pin
drove the partition's root buffer, 11.8 fF with its wire, in 61 ps, and
left a 95 ps edge at the root.

The 9 pins over their share were all row bus outputs of ``u_port1`` and
``u_port5``, the two partitions that carry the row bus. Since the port
buffer change of c0c61c6 each of these outputs has a ``BUFx4`` beside its
pin inside the partition, fed over about 140 um of the partition's wire,
and the top had no buffer of its own on these nets, since only the
``xb_*`` pins got one. The partition's buffer then drove the top's wire to
the spine's row stage register directly.

.. table:: Worst row bus output on 0ff5f4c at SS

   ===================================================  ===========  =========
   Stage                                                Delay (ps)   Load (fF)
   ===================================================  ===========  =========
   launch register, clocked 38 ps after the mean        87.7
   ``INVx2`` across the partition                       70.5         26.5
   port buffer ``BUFx4`` at the pin, input edge 187 ps  110.9        18.5
   inside delay against the instance's mean             366.7
   inside share                                         349.9
   ===================================================  ===========  =========

2. Mends
========

Each mend acts where its cause lies:

- In the partition, a register file's buffer passes over clock gates when
  it looks for the nearest flip-flop (``flow/cts_port.tcl``). Every
  register file then stands within 11 ps of the flops' mean in the
  partition's estimate.
- The trunk's cells are held on the row and site nearest their spots, and
  the trunk's nets carry the taps' spacing rule.
- The crossbar output gates hang on a tap of their own beside the middle
  cell, with their own tree, and seven stages ahead of each gate, the last
  an SLVT ``BUFx2``, bring their registers to their planned offset.
- Each partition's clock pin hangs directly on its tap behind two
  ``BUFx2`` and a ``BUFx3``. The cells that the tree builder put ahead of
  the pins are taken out, because they clocked the pins 279 to 300 ps on
  the same tap time (T1). The scan chain ends keep two ``BUFx2``.
- The top puts a ``BUFx4f`` beside each row bus output that drives a load,
  as it does beside the crossbar pins, and none on an open output.

The layouts were built in a scratch folder from these changes, in steps,
each with the flat checks on the routed layouts. T1 hung each crossbar
gate's chain on the row tree's net whose estimated arrival landed it at
its offset, but the long wires to those nets came up to 52 ps faster
after routing, so T2 gave the gates a tree of their own. T3 added the
spacing rule on the trunk, after T2's south taps still came 4 ps after the
north ones.

.. table:: Trial layouts (flow's own timing at SS and FF, and the flat checks)

   ======  ==================================  =============  ===========  ==============  ===============  ==========
   Layout  Change                              Global route   Final        Budgets         Outside at SS    Flat setup
                                                                                            and FF
   ======  ==================================  =============  ===========  ==============  ===============  ==========
   T1      held trunk, gates hung on the row   -71.6 ps       +1.4, +10.1  3 over, -6.8    1,673 and 654    -9.3 ps
           trees by their estimate
   T2      crossbar tap, chains from the taps  -58.9 ps       +1.1, +10.1  1 over, -2.9    462 and 122      +2.2 ps
   T3      T2 with the trunk's spacing rule    -52.8 ps       +0.5, +10.0  0, +5.5         22 and 21        -1.9 ps
   T4      T3 with the spacing rule on every   -144.1 ps      stopped      n/a             n/a              n/a
           net of the tap trees
   T5      T3, hold repair keeping 20 ps of    -54.1 ps       -0.9, +10.0  0, +3.3         8 and 7          -2.8 ps
           setup
   ======  ==================================  =============  ===========  ==============  ===============  ==========

T4 overflowed global routing in the row 2 region (horizontal congestion
at y = 170 um) and was stopped there. T5 ended with 1,154 hold buffers
in the tile against 1,017 on T3, 216 of them on link inputs against 125,
and 0.9 ps short of setup in the flow. The layout of this
run is that of T3.

3. Reference register of the flat timing
========================================

The port delays of both levels count from the register whose clock edge
lies nearest the mean of all registers. The flat timing read its
constraints before its wires, so that register was picked on arrival
times without any wire. On T1 it was a spine register of the row stage
at 261.9 ps at FF, where the mean of the flat tile was 287.8 ps, and the
link inputs missed hold against it by up to 7.0 ps (4,128 ps in all).
The flow's own timing estimates the wires before it reads the
constraints for this reason (``flow/open.tcl``). ``checks/flat_timing.tcl`` now reads both
levels' SPEF first. Read this way, the layouts of 0ff5f4c miss setup at
SS by 5.9 ps on ``link7_rx_flit[251]`` into ``u_port7``, where run 13
read +6.5 ps.

The link inputs stay tight in the flat timing. On T3 the worst is
``link6_rx_flit[253]`` into ``u_port6/u_lane_buffer.link_rx_credit_lane[1]``
at -1.9 ps, the only endpoint that misses. The routed repair put a
``BUFx2`` of 38.4 ps on that input at the top, beside the port buffer's
40.9 ps, so the top takes about 80 ps where its share is 50 ps. Against
the partition's view the tile needs that buffer: its hold there is
+24.2 ps at FF with it and about +8.6 ps without, under the routed
repair's 10 ps margin. The tile's own timing counts the input from a scan
chain end, whose late edge at SS is 465.7 ps, where the flat timing
counts it from a register of ``u_port1`` at 480.2 ps.

4. Layout of this run
=====================

The layout of this run is built by the flow from commit 74d1f5c, whose
layout scripts are those of T3. The partition's flow ends at +14.9 ps of
setup at SS and +8.4 ps of hold at FF, with 7,751 um2 of cells; the tile's
global route reads -52.8 ps, and the routed repair ends at +0.5 ps of setup
at SS and +10.0 ps of hold at FF, with 115,928 um2, both against the
partition's views.

The project's own checks ran on this layout in the working folder with
both levels' SPEF (``make check-own``, ``report-reset-pulse``, the latency
tests, and ``make check-own-cases`` with the same settings).

.. table:: Own checks on the layout of run 14

   =============================  =======  ==================================================
   Check                          Result   Figure
   =============================  =======  ==================================================
   ``check-scan-shift``           pass     36 chains shift a pattern through
   ``check-four-state``           pass     no unknown control output, each reset alone
   ``check-slvt``                 pass     14.0% of the partition's cells and 12.1% of the
                                           top's placed
   ``check-port-budgets``         pass     every one of 9,730 pins within its inside share,
                                           least +5.5 ps at ``u_port7/xb_flit[231]``
   ``check-flat-timing``          fail     setup -1.9 ps at SS at one endpoint (section 3);
                                           hold +8.4 ps at FF
   ``check-clock-skew``           fail     22 spine registers outside at SS (389.2 to
                                           433.3 ps against 387.8 to 432.2 ps), 21 at FF;
                                           every other group within
   ``report-reset-pulse``         report   narrowing 115.6 ps at SS, 61.4 ps at FF
   latency tests                  pass     grant 5 cycles, row bus 3 cycles, on the RTL and
                                           the routed netlists
   =============================  =======  ==================================================

Every case of ``make check-own-cases`` was caught, the two flat timing
cases among them, so the flat timing still fails on a broken input with
its wires read first.

.. table:: Clock groups on the layout of run 14 (make check-clock-skew, ps)

   ===================  ====================  ======  ====================  ======
   Group                SS, edge and mean     Out     FF, edge and mean     Out
   ===================  ====================  ======  ====================  ======
   spine registers      389.2 - 433.3, 403.6  22      250.4 - 285.0, 263.8  21
   crossbar outputs     488.6 - 512.6, 498.8  0       298.4 - 320.5, 307.4  0
   scan chain ends      439.1 - 455.9, 445.5  0       279.1 - 293.7, 282.7  0
   partition registers  436.8 - 473.5, 450.4  0       273.0 - 303.9, 283.8  0
   register files       434.0 - 460.3, 447.5  0       274.1 - 290.0, 282.9  0
   ===================  ====================  ======  ====================  ======

The partitions' clock pins are clocked at 281.9 to 288.9 ps at SS. The
spine's late registers hang on leaves of the row 2 tree in the allocator.
On T2 those leaves' registers stood at 414 to 421 ps in the tree builder's
estimate and at up to 440 ps routed. T4 put the spacing rule on them and
overflowed global routing there.

5. Whole runs
=============

A clean checkout of 74d1f5c took the layouts of section 4. Its ``make``
ran both levels' synthesis once more, by date, with netlists byte for byte
those of the working folder, and found every placement and route stage up
to date. The sign-off command ran on each level with ``--record``, the
partition first, and the lock check compared the locked limits at both
levels.

Both levels are SIGNOFF PASS. The partition passed 27 checks in about
11 minutes.

.. table:: Partition sign-off of 74d1f5c

   ==========  ==========================================================
   Check       Figure
   ==========  ==========================================================
   slack       setup +23.1 ps at SS (``xb_grant_lane[2]`` to the launch
               lane), hold +8.5 ps at FF
   electrical  0 pins over, worst slew 247.1 ps against 320 ps
   clocks      port skew 19.8 ps at SS against 44.4 ps, clock slew
               37.2 ps against 60 ps
   power       61.69 mW at TT on the workload run (estimate)
   ir          0.47% (3.32 mV) on VDD and 0.52% (3.67 mV) on VSS against
               0.8% (estimate)
   mutants     29 of 30 (96.7%), control 18 of 20 (90%)
   coverage    100% of lines, 98.3% of branches
   bench       16 of 16 runs, uniform 67%, permutation 100%, row bus 3
               cycles
   ==========  ==========================================================

The tile passed 29 checks in 6,379 s (1.8 hours) with no other sign-off
on the machine; the command's largest process peaked at 19.3 GB. The four
timing audits ended at 6,362 s.

.. table:: Tile sign-off of 74d1f5c

   ==========  ==========================================================
   Check       Figure
   ==========  ==========================================================
   slack       setup +8.6 ps at SS from ``link6_rx_flit[253]`` to
               ``u_port6/link_rx_flit[253]``, timed by the partition's
               views; hold +9.7 ps at FF inside the allocator
   electrical  0 pins over, worst slew 276.9 ps at SS against 320 ps
   clocks      port skew 10.0 ps at SS against 44.4 ps (at
               ``u_spine.u_crossbar.out_valid[1]``); clock slew 40.6 ps
               against 60 ps
   audits      sdc, constrained and exceptions pass, with clocks above
   power       534.54 mW at TT on the workload run (estimate)
   ir          1.31% (9.17 mV) on VDD at a leaf of the row 2 tree and
               1.17% (8.22 mV) on VSS at a leaf of the crossbar tree,
               against 2.1% (estimate)
   mutants     27 of 30 (90%), control 17 of 20 (85%)
   coverage    100% of lines, 98.8% of branches
   drc         0 markers beyond the 16 rules that stock blocks break, on
               328 of 1,638 windows
   others      lock, size, structure, equiv, bench, crossings, design, rtl,
               gatesim, placement, parasitics, corners, grid, macros,
               lvs, routing (0 opens, 0 router violations), levels, goals
   ==========  ==========================================================

The tile's port skew fell from 34.1 ps on 0ff5f4c to 10.0 ps, since the
late chain end of the row 2 tree now stands level with the others.

6. Open
=======

The tile is not signed off, because two own checks fail on these
layouts (``signoff/pending``):

- ``clock_skew``: 22 spine registers outside their window at SS, by up to
  1.1 ps, and 21 at FF, by up to 0.8 ps. The attempts are those of
  section 2.
- ``flat_timing``: setup -1.9 ps at SS at one endpoint (section 3). T2
  passed at +2.2 ps, with 462 clock pins outside their windows and one
  pin over its budget.

The crossbar gates' tap and chains were sized on this layout's estimate
and reach their plan within 4.2 ps at SS; a layout whose gated trees
differ may need another stage count. The tile's power, IR drop and timing
audits were run by the sign-off only, as listed above; power at SS and FF
and in shift was not run.

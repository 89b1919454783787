..
   -------------------------------------------------------------------------
   06-tile-closure.rst
   Tile grid for its IR share, slew attempts and closure runs
   -------------------------------------------------------------------------

Run 06: tile closure by class
=============================

The lock was copied again at the start of this run (26fc017). The tile's
limits gained the outline goal of 157,196 um2, and the partition's limits
now add nothing to the register file's Liberty power
(``macro_mw.fakeregfile_128x64 = 0.0``). The misses of run 05 were then
taken class by class: the static drop at the top, the slew pins, the
timing audits, and the project's own checks across both levels.

Partition runs and the register file's power
---------------------------------------------

With the new lock the sign-off command stops its power check on the
partition, so neither the partition's power nor its drop is measured:

.. code-block:: text

   ERROR power        0 of 1 items passed, 2171 s
           error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 2171 s

The value 0.0 is the locked limit and cannot be changed here, so both
checks stand in ``signoff/pending`` under a ``tool:`` reason, and the top's
``levels`` check cannot pass while they do. The top counts each partition
at 61.792 mW (``macro_mw.xbar_port`` in ``signoff/bannock_xbar.toml``),
which is the 77.792 mW of the partition's run 7 less the 8 x 2.0 mW that
its limits then added. Its grid is unchanged in metal since run 7, where
the drop was 0.50% with that larger power.

.. table:: Partition whole runs on the new lock

   =====  =======  ================================  ==========  =========  =========================================
   Run    Commit   Layout                            Setup (ps)  Hold (ps)  Verdict
   =====  =======  ================================  ==========  =========  =========================================
   8      26fc017  run 7's GDS                       +1.2        +9.0       25 passed; power, ir not run; record
   9      85d00e1  rebuilt: split reset, chain 3 on  +28.0       +9.2       24 passed; crossings (entry left over
                   ring_clk, pins in 18 um shapes                           from chain 3's old budget); power, ir
   10     d4e563b  the same                          +28.0       +9.2       25 passed; power, ir not run
   =====  =======  ================================  ==========  =========  =========================================

Static drop at the top
----------------------

Run 05's grid (M7 0.544 um every 10.8 um, M8 and M9 1.6 um every 25 um a
rail) dropped 16.3% on VDD at the node that stands for ``u_port3``. The
router's own drop analysis, on that routed tile with each partition at
62 mW, showed where it went. The voltage of the fillers along the south
margin fell smoothly from 0.679 V at the spine to 0.629 V under the middle
of each partition, and the current through the V6 vias of ``u_port7``
entered almost all (57 of 89 mA) through the two M7 straps nearest the
partition's centre line. The analysis feeds a hardened block's current at
the middle of each supply pin shape, and each of the partition's 17 pins
per rail spanned the whole 143.6 um strap.

The grid was therefore designed in the plan (section 6) and judged before
routing, on the routed tile of run 05 with its grid rebuilt.

.. table:: Drop on the routed tile of run 05 with the grid rebuilt

   ==============================================  ===========  ==========  ================================
   Grid                                            VDD          VSS         Analysis
   ==============================================  ===========  ==========  ================================
   run 05 (partitions at 62 mW)                    13.0%        \-          router's drop analysis
   M8, M9 2.0 um every 6.25 um; M7 0.608 um every  2.15%        3.17%       router's drop analysis
   2.7 um over partitions; whole-strap pins
   the same, pins in 18 um shapes                  1.10%        1.17%       router's drop analysis
   the same                                        1.08%        1.08%       ``signoff run --only ir``
   M7 as run 05, M8 and M9 as above, pins in       0.71%        1.35%       router's drop analysis
   18 um shapes
   ==============================================  ===========  ==========  ================================

With whole-strap pins, and each bump fed at three points on each of the
three straps of its rail under the pad, VSS read 2.64%. Making the M7
straps and their vias ideal then took it to 1.62%, and making M8 and M9
ideal took it to 1.19%, so both the mesh and the feed to the pins needed
the change.

Timing and slew
---------------

The tile was routed again with the new grid. Its global routes read much
worse than run 05's, and the causes were found by changing one thing at a
time in scratch folders (a plus after the commit).

.. table:: Tile global routes, slow corner

   =====  ==========  ====================================================  =========  ===========  ===========
   Run    Commit      Change from the flow of run 05                        WNS (ps)   TNS (ps)     Edges over
   =====  ==========  ====================================================  =========  ===========  ===========
   T2     877e866+    none (new constraints and partition only)             -75.0      -1,281       84
   B      b43e005+    dense M7 over partitions, rows cut beside them        -192.9     -11,001      298
   A      b43e005     B with slew and cap margins of 20% and 120 um wires   -250.9     -8,543       226
   C      b43e005     A with a ``BUFx4f`` at each partition output          -157.4     -9,006       319
   T5     b43e005+    C with run 05's M8 and M9                             -203.8     -12,678      210
   F1     36916a2+    M8 and M9 new, M7 as run 05, margins and buffers      -168.9     -6,088       2,281
   F2     36916a2     F1 without the margins and buffers                    -148.4     -896         115
   F3     36916a2+    F2 with 150 um wires: 5,271 buffers in 4,636 nets     stopped    \-           \-
   =====  ==========  ====================================================  =========  ===========  ===========

The denser M7 over the partitions with the rows cut beside them cost
45 ps at global routing against F2, and every repair that put buffers into
the spine (slew margins, wire limits, buffers at the partition outputs)
crowded its tracks. C routed at -164.2 ps with a TNS of -10.8 ns, and its
ECO started with 45,291 router markers and was stopped. F2 routed at
-77.5 ps with 49 slew pins, and its ECO kept two of five rounds, as the
table below shows.

.. table:: F2's routed repair rounds, slow corner for setup, fast for hold

   ===============  ==========  ===========  =========
   Step             WNS (ps)    TNS (ps)     Hold (ps)
   ===============  ==========  ===========  =========
   Routed           -77.5       -562.6       -2.0
   Round 2, kept    +5.5        0.0          +0.1
   Round 5, kept    +4.9        0.0          +0.3
   ===============  ==========  ===========  =========

F2's settings are the flow's (36916a2). After its ECO the flow reports
setup +5.0 ps at SS and hold +0.3 ps at FF, with 0 router violations and
51 pins over the slew limit, worst 503.3 ps at ``rebuffer2356/A``.

Whole run of the tile
---------------------

The tile's whole sign-off (run 3) ran alone on the machine on F2's layout,
with ``patience = 3``. Its checks ended as below by the time the run was
stopped at the end of the session.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2142 s
   OPEN  electrical   7 of 13 items passed, 2139 s
           fail slew/func/SS: 45 pins over; worst rebuffer2356/A 0.4708 ns (at most 0.32)
   PASS  lvs          7 of 7 items passed, 2745 s
   PASS  drc          3 of 3 items passed, 8487 s
   FAIL  ir           2 of 4 items passed, 3544 s
           fail pending/drop/VDD: nothing fails under the pending row bannock_xbar:ir:drop/VDD: remove the row

.. table:: Tile whole runs

   ===========  ===========  ===============  ===============  ============  ===============================
   Run          Setup (ps)   Hold (ps)        IR VDD, VSS      Slew pins     Not judged
   ===========  ===========  ===============  ===============  ============  ===============================
   05 run 2     +9.3         +2.5             partitions at 0  10 (354.5)    sdc, exceptions, clocks,
                                                                             constrained (time-out)
   06 run 3     +27.7        +0.6             1.27%, 1.30%     45 (470.8)    sdc, exceptions, clocks,
                                                                             constrained, still running
   ===========  ===========  ===============  ===============  ============  ===============================

The drop of 8.87 mV on VDD and 9.10 mV on VSS is worst at
``rebuffer12995`` beside the spine's east edge, and lies close to the
plan's estimate of 8.7 mV. Lock, size, design, structure, bench, equiv,
coverage, crossings, rtl, gatesim, grid, placement, mutants, macros,
parasitics, corners and power passed as well.

The timing audit of func at SS, which takes the four audits' verdicts, runs
on one thread and searches the paths of each of the tile's 4,819 ports in
turn, before and after the exceptions. On this layout it covered 1,217
ports in its first 29 minutes, between 33 and 65 ports a minute, so its two
passes need about three hours against the 180 minutes that ``patience = 3``
gives. The partition's 1,622 ports took 14 minutes. The audits stay in
``signoff/pending`` with this cause. Why one port's search takes about a
second on the tile was not found in this session.

Own checks on the routed layouts
--------------------------------

``make check-own FLAT_STAGE=final`` with both levels' SPEF (e357cf2, 7 min):

.. code-block:: text

   check-scan-shift: PASS (89 s)
   check-four-state: PASS (4 s)
   check-slvt: PASS (9 s)
   port budgets: 9730 pins measured in 8 instances, 3222 untimed, 1410 over budget, 0 on the wrong clock, least margin -91.3 ps
   flat func  WC setup worst      6.0 ps  total        0.0 ps
   flat func  BC hold  worst     -0.6 ps  total       -1.0 ps
   WC clock skew: FAIL core_clk spine           2772 sinks  edge  394.5 to  488.7 ps  mean  424.5 ps  plan  410.0 +- 22.2 ps  1054 outside

The reset split of the plan (section 5.2) closed the raw reset path, which
now has 379.8 ps to spare flat (-49.1 ps in run 05), and the scan chain
ends timed on their own clocks removed the ``scan_in[15]`` miss. The worst
budget misses are the flit outputs, whose port buffers drive up to 59 fF of
the top's bus wire where the partition's view assumes 4 fF; the buffers
beside the partition pins that would cure it crowded the spine (run C
above). The clock groups miss their planned insertion by up to 79 ps at
the spine's registers.

Not run
-------

``make signoff`` from a clean checkout was not run in this session: the
flows of both levels, the two whole runs and the own checks were run one by
one on the build folder instead. The tile's run 3 was stopped before its
audits, routing, levels and record checks ended, so it wrote no
figures to ``runs/signoff.csv``. The tile's hand-off views were not built
again for F2's layout.

..
   -------------------------------------------------------------------------
   12-partition-grid.rst
   Whole runs of d841048 and aa6ede2 and the partition's M5 straps
   -------------------------------------------------------------------------

=======================================================================
Run 12: whole runs of d841048 and aa6ede2 and the partition's M5 straps
=======================================================================

This run judged main at d841048, which no whole run had judged since
29f29d7, with one whole sign-off from a clean checkout, and worked on the
own check of the partition's drop, which failed at 1.17% against 0.8%.
The trials S1 to S3, G1 and G2 were built by the flow from the RTL of
83bc533 at the frozen outline, each in a folder of its own, and were
judged with the flow's own timing, ``make check-partition-ir`` and, for
G1, the partition's sign-off checks named in section 3. Section 5 gives
the whole run of aa6ede2, which carries G2.

1. Whole run of d841048
=======================

``make signoff SIGNOFF_RUN_ARGS=--record`` ran on a clean clone of
d841048 with an empty build folder, from 06:33, and ended after 1 h 44 min
on a new machine of the same kind. The layouts it rebuilt give the flow's
figures of P6 in run 11 exactly: +17.4 ps setup and +9.8 ps hold in the
partition, +3.5 ps setup and +1.6 ps hold in the tile, 115,676 um2.

.. code-block:: text

   SIGNOFF OPEN xbar_port (not signed off): 24 passed; open: power, ir; not applicable: lock,
     frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN bannock_xbar (not signed off): 27 passed; open: levels; not applicable: lock,
     frozen, antenna, rebuilt, faults, record
   PASS  ir           2 of 2 items passed, 1634 s
   PASS  exceptions   3 of 3 items passed, 4756 s
   PASS  clocks       16 of 16 items passed, 4756 s
   PASS  constrained  19 of 19 items passed, 4757 s
   PASS  sdc          21 of 21 items passed, 4760 s

The partition passes every check but power and IR, which stop on the
locked register file limit as in runs 08, 10 and 11 (``tool:`` rows):
setup +20.8 ps at SS, hold +9.1 ps at FF, port skew 19.7 ps. The tile's
run is SIGNOFF OPEN with 27 checks passed and only the levels check open,
which the partition's ``tool:`` row holds. Its figures are below.

.. table:: Tile sign-off of d841048 (run 12) against 7a46eb0 (run 11)

   =============================  ==========================  ==========================
   Item                           Run 11 (7a46eb0)            Run 12 (d841048)
   =============================  ==========================  ==========================
   setup at SS                    +5.6 ps                     +13.4 ps
   hold at FF                     +1.8 ps                     +3.8 ps
   worst slew                     298.9 ps                    280.5 ps
   port skew, SS and TT           20.5 ps, 16.2 ps            16.4 ps, 13.3 ps
   static drop, VDD and VSS       1.53%, 1.23%                0.93%, 1.09%
   DRC (328 of 1,638 windows)     pass                        pass
   timing audits                  14,549 s                    4,760 s
   =============================  ==========================  ==========================

The worst drops stand at ``clkbuf_leaf_15_clock_tap_row2_clk`` (6.51 mV)
and at ``u_port7`` (7.6 mV), against the top's share of 14.7 mV.

The recipe's own checks gave scan shift, four-state, SLVT (13.8% of the
tile's placed cells), port budgets (least margin +2.6 ps) and flat timing
(+4.2 ps setup at SS, +3.9 ps hold at FF) PASS. Clock skew failed at SS
with 654 registers outside their plan (29 in the spine, 2 chain ends, 619
in the partitions, 4 register file pins) and none at FF, and the
partition's drop failed at 1.17% on VDD and 0.93% on VSS, the figures of
run 11. The grant latency is 5 cycles and the row bus 3 cycles on the RTL
and on the routed netlists, and both broken cases are caught.

The partition's power check was also run alone on main's rebuilt
partition with signoff 1.6d (``--only power``, 395 s) and stopped on the
same message, so the three ``tool:`` rows stand.

2. Partition drop: the root buffers
===================================

The worst pins of the check sit among the root buffers of the prefetch's
sixteen gated clocks. All sixteen clock gates and their ``BUFx24`` roots
stood within 8 by 7 um around (37, 55) um, because the slots' registers
are interleaved bit by bit and every tree has the same centroid. Each
root drew about 42 uW at TT (60 uA). Their current runs along the M1 and
M2 rails to the M5 straps every 5.4 um and up one V2 to V4 stack at each
crossing.

Three trials moved the roots apart after the tree was built, each to a
cell of its own in a grid at the straps' pitch:

- S1 moved the roots alone. The worst pin was then a root that stayed
  beside its gate on a shared rail.
- S2 also moved the gates. The worst pin moved to a register file clock
  buffer and a root at the end of a rail beside a register file, 1.24% on
  VSS.
- S3 moved the roots alone, off cells that hold a gate or a register file
  clock buffer and half a cell away from the register files.

.. table:: Partition drop of the trials (make check-partition-ir)

   ======  ==================================  ========  ========  ==========  ==========
   Trial   Change                              VDD       VSS       Setup (ps)  Hold (ps)
   ======  ==================================  ========  ========  ==========  ==========
   main    none                                1.171%    0.929%    +17.4       +9.8
   S1      roots apart                         0.809%    0.764%    +17.4       +9.6
   S2      gates and roots apart               0.832%    1.241%    +23.6       +9.9
   S3      roots apart, off gates and edges    0.805%    0.844%    +6.1        +9.7
   G1      M5 straps every 2.7 um              0.682%    0.742%    +14.1       +9.2
   G2      G1's straps from global routing     0.573%    0.637%    +21.6       +9.5
   ======  ==================================  ========  ========  ==========  ==========

Slack is the partition's flow figure at SS, hold at FF. None of the moves
met the share, and S2 and S3 clocked the prefetch's latest registers 14 ps
and 5 ps later, so moving cells was dropped. A first form of S2 moved the
gates before the tree, and the tree builder placed them back.

3. Partition drop: denser straps
================================

G1 halves the pitch of the M5 straps over the partition's logic from 5.4
to 2.7 um, which halves the rail segments and doubles the via stacks. The
check passes at 0.68% and 0.74%. The partition's sign-off checks were run
on G1 alone (``--only placement,grid,electrical,slack,clocks,lvs,drc,
routing,parasitics,corners``) and all ten pass, with setup +13.9 ps at SS
and hold +9.1 ps at FF.

The tile did not close on G1. The placer reads the straps as blocked M5,
so G1's placement and clock tree differ from main's: the tree builder
made four levels where it had made three, the partition's registers are
clocked 15 ps later (median 198.6 ps against 183.9 ps at SS), and the
clock-to-output of ``xb_flit`` rose by 19 ps. The tile's tree clocked the
partitions' pins 9 ps later as well, and the farthest crossbar paths lost
about 28 ps.

.. code-block:: text

   Startpoint: u_port1 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_spine.u_crossbar.g_output[7].flit_held[162]$_DFF_P_
                  83.5    0.0  306.7 ^ u_port1/core_clk (xbar_port)
        1    2.6   19.7  286.7  593.4 ^ u_port1/xb_flit[162] (xbar_port)
                               -66.2   slack (VIOLATED)

G2 therefore places the partition and builds its tree on the floorplan's
straps every 5.4 um, and draws the grid again with straps every 2.7 um at
the start of global routing (``flow/pdn_port_route.tcl``). Its placement
and tree are main's, its registers are clocked 2.3 ps later (median
186.2 ps), and both levels close in the flow.

.. table:: Flow figures of the tile on each partition (SS setup, FF hold)

   ========  ==============  ==============  ==============  ==========  ==========
   Layout    After repair    Global route    Final           Final hold  Area (um2)
   ========  ==============  ==============  ==============  ==========  ==========
   main      +30.9 ps        -60.3 ps        +3.5 ps         +1.6 ps     115,676
   G1        +1.5 ps         -89.7 ps        -66.2 ps        +9.6 ps     115,700
   G2        +28.2 ps        -57.3 ps        +1.2 ps         +10.0 ps    115,912
   ========  ==============  ==============  ==============  ==========  ==========

G2's partition routes with the same ten router markers beside the register
files' edges as main's, and its tile with none. G2 is on main as 608a5a9.

4. Not run
==========

The tile's sign-off checks were not run on G1, and no sign-off check was
run on G2 before its whole run (section 5). The clock skew of G2's tile
was first measured by that run; why its spine spreads wider than main's
did before G2 was not analysed, and no trial was made on it. The timing view notes of the machine's
page were read again: the flow already writes each corner's view of the
partition in a session of its own (``flow/views.tcl``).

5. Whole run of aa6ede2
=======================

``make signoff SIGNOFF_RUN_ARGS=--record`` ran on a clean clone of
aa6ede2, which holds G2 (608a5a9) and only records after it, with an
empty build folder on a new machine of the same kind, from 11:27, and
ended after 1 h 21 min (peak 19.5 GB). Its layouts give G2's flow figures
exactly: +21.6 ps setup and +9.5 ps hold in the partition, 7,757 um2;
+1.2 ps setup and +10.0 ps hold in the tile, 115,912 um2.

.. code-block:: text

   SIGNOFF OPEN xbar_port (not signed off): 24 passed; open: power, ir; not applicable: lock,
     frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN bannock_xbar (not signed off): 27 passed; open: levels; not applicable: lock,
     frozen, antenna, rebuilt, faults, record
   check-scan-shift: PASS (22 s)
   check-four-state: PASS (1 s)
   check-slvt: PASS (3 s)
   check-port-budgets: FAIL (22 s)
   check-flat-timing: PASS (74 s)
   check-clock-skew: FAIL (40 s)
   check-partition-ir: PASS (2 s)

The partition passes every check but power and IR, which stop on the
locked register file limit as before (``tool:`` rows): setup +38.5 ps at
SS, hold +9.4 ps at FF, port skew 20.1 ps. The tile's run is SIGNOFF OPEN
with 27 checks passed and only the levels check open.

.. table:: Tile sign-off of aa6ede2 (this section) against d841048 (section 1)

   =============================  ==========================  ==========================
   Item                           d841048                     aa6ede2
   =============================  ==========================  ==========================
   setup at SS                    +13.4 ps                    +2.1 ps
   hold at FF                     +3.8 ps                     +9.7 ps
   worst slew                     280.5 ps                    277.3 ps
   port skew, SS, TT and FF       16.4 ps, 13.3 ps, n/a       23.9 ps, 17.6 ps, 13.2 ps
   static drop, VDD and VSS       0.93%, 1.09%                1.44%, 1.23%
   power at TT                    532.9 mW                    533.8 mW
   DRC (328 of 1,638 windows)     pass                        pass
   timing audits                  4,760 s                     3,375 s
   =============================  ==========================  ==========================

The tile's worst drops stand at ``clkbuf_leaf_11_clock_tap_row2_clk``
(10.0 mV on VDD) and ``clkbuf_leaf_8_clock_tap_row2_clk`` (8.6 mV on
VSS), leaf buffers of the row 2 tap's tree, against the top's share of
14.7 mV. With the partition's own 0.57% and 0.64% the two levels stay
within 3% (estimate: the register files are counted at their Liberty
power, section 6.1 of the plan).

The own checks:

- Partition drop PASS: 0.573% on VDD (4.01 mV) and 0.637% on VSS
  (4.46 mV) against 0.8%, at 72.6 mW (estimate).
- Flat timing PASS: +1.9 ps setup at SS, from ``u_port0``'s ``xb_flit``
  register into a crossbar output register; +7.6 ps hold at FF.
- SLVT PASS: 15.3% of the tile's placed cells, 7.9% of the partition's.
- Port budgets FAIL: two pins over, ``row_inner_out_data[64]`` of
  ``u_port1`` (-2.9 ps) and of ``u_port5`` (-2.7 ps), on the partition's
  inside share of 349.9 ps. Section 1 gave +2.6 ps least margin; G2 clocks
  the partition's registers 2.3 ps later (section 3), which is about the
  margin lost. No fix was tried.
- Clock skew FAIL at both corners:

.. table:: Clock groups against their plan (make check-clock-skew, registers outside their window)

   ===================  ========  ============================  ====================  ======================  ============
   Group                Plan SS   d841048 at SS                 aa6ede2 at SS         aa6ede2 at FF           Plan FF
   ===================  ========  ============================  ====================  ======================  ============
   spine registers      410       382.9 to 429.7: 29            371.6 to 442.4: 813   237.2 to 285.6: 86      262
   crossbar outputs     503       484.3 to 512.1: 0             474.3 to 513.2: 256   295.9 to 322.2: 0       313
   scan chain ends      456       431.8 to 461.6: 2             423.2 to 463.2: 3     263.8 to 290.8: 2       288
   partition registers  456       432.9 to 482.1: 619           433.2 to 480.6: 475   267.7 to 310.6: 7       288
   register files       456       433.6 to 469.8: 4             435.6 to 467.9: 0     272.1 to 298.9: 0       288
   ===================  ========  ============================  ====================  ======================  ============

The d841048 column is run 11's P6 layout, which section 1 rebuilt
exactly. On aa6ede2 the partition group is narrower (47.4 ps against
49.2 ps) but still wider than its 44.4 ps window, and the spine group
spans 70.8 ps against 46.8 ps, from an allocator wait counter at
371.6 ps to an allocator owner register at 442.4 ps. ``ring_clk`` passes.
The grant latency is 5 cycles and the row bus 3 cycles on the RTL and on
the routed netlists, and both broken cases are caught.
